Metal revision 1 tests
======================

The model and testbench of metal revision 1 are the release 1.1 files with
``eco/metal1_bench.patch`` applied. The patch was written and run on the
release 1.1 RTL before the RTL patch was committed (commits 578a42c, then
a8a57ad), and was then given the case ``other reads``; the figures below are
from that final patch.
The model loads the scrambler with ``SEED`` bit 0 forced to 1, gives ``ID``
as 0xDCA10101, and keeps ``ERROR_SEEN`` cycle by cycle at the ring ports.
In each ``ring_clk`` cycle the bench sees on ``ring_out`` whether the node
placed an error response in the cycle before. It sets the bit for that
cycle, or clears it when a ``RING_LOST`` read was on ``ring_in`` the cycle
before that. Every ``RING_LOST`` read that the bench checks, in every run,
expects bit 16 as the model held it in cycle ``t + 1`` of the request. The
interface reference, section Metal revision 1, gives these cycles.

Two runs were added to the revision's design description, so it has twelve:

============  ===================  =============================================================
Run           Case names printed   Covers
============  ===================  =============================================================
``errors``    E2 register class,   one error of each class with nothing else in flight, then a
              E2 memory class      read that shows bit 16 and a read that shows it cleared
              E5                   error, read, second error, and a read in cycle ``t`` with a
                                   memory-class error placed in ``t + 1``: the read shows the
                                   second error and the bit stays set
              E5 read window       memory-class errors placed in cycles ``t - 1``, ``t`` and
                                   ``t + 1`` of a read, once from a clear and once from a set bit
              other reads          reads of other registers after an error leave the bit set
              refused RING_LOST    a write and ops 4 and 5 to ``RING_LOST`` set the bit
              ring_rst_n           the ring reset clears the bit
              ID                   ``ID`` reads 0xDCA10101
``seeds``     SEED 0, even seed    ``SEED`` 0 and a random even seed with every chip against the
                                   model; 0 gives the chips of 1, and the even seed those of the
                                   odd seed above it
============  ===================  =============================================================

The bench measures how many cycles after its request the node places a
memory-class error (two cycles) and sends the read that many slots later, less the
wanted offset. It then checks that the error arrived in the intended cycle.
A named case prints its first three mismatches, and only mismatches outside
named cases stop a run, so that a failing design still reaches every case.
The last line of a failing run names the cases that failed.

Patched bench on the release RTL
--------------------------------

The patched testbench was run on the release RTL (``rtl/``, unpatched)
through a temporary copy of the revision's sign-off configuration whose
design description names ``rtl/`` and the patched testbench:

.. code-block:: text

   signoff run <temporary configuration> --only design,bench --out build/signoff/unpatched

All twelve runs failed. Every run fails on the ``ID`` read at the end of
its start, because the model now expects 0xDCA10101. The runs that meet the
other two changes fail on them as well:

===============  ==========  =============================================================
Run              Mismatches  Last line, and the first mismatch other than ``ID``
===============  ==========  =============================================================
``errors``       23          ``BENCH FAIL in E2 register class, E2 memory class, other reads,
                             E5, E5 read window from a clear bit, E5 read window from a set
                             bit, refused RING_LOST, ID``
``seeds``        8           ``BENCH FAIL in SEED 0, even seed``
``access``       7           ``read data 0x00000000, expected 0x00010000`` for a
                             ``RING_LOST`` read after the error cases
``ring``         20          the same for the reads of ``RING_LOST`` after ops 4 to 7
``resets``       20          ``prb_data 0xffff, model 0x5555`` after a write of an even seed
other six        1 or 2      ``ID`` alone
===============  ==========  =============================================================

From the ``errors`` and ``seeds`` runs:

.. code-block:: text

   MISMATCH 10687300 ns, clk cycle 1228: E2 register class: after the error, RING_LOST: expected 0x10000, seen 0x0
   MISMATCH 11967300 ns, clk cycle 1375: E2 memory class: after the error, RING_LOST: expected 0x10000, seen 0x0
   MISMATCH 13887300 ns, clk cycle 1596: other reads: after reads of SEED, UPDATE_CYCLES, CAPTURE_COUNT and SCRATCH, RING_LOST: expected 0x10000, seen 0x0
   MISMATCH 24247300 ns, clk cycle 2787: ID: read value: expected 0xdca10101, seen 0xdca10100
   MISMATCH 11310000 ns, clk cycle 1299: SEED 0: prb_data 0x0000, model 0xaaaa
   seeds: SEED 0: 349 chips, scrambled 0, repeating every 8 cycles 1
   seeds: even seed: seeds 0x07516c and 0x07516d, 345 chips compared, 190 differ

The release RTL has no ``ERROR_SEEN`` and keeps the scrambler at 0 with
``SEED`` 0, so its chips repeat every 8 cycles. These are the reasons for the
change. Only the ``ring_rst_n`` case passes there, since bit 16 is always 0.

Patched copy
------------

``make metal-src`` built the patched copy from both patches, and

.. code-block:: text

   signoff run signoff/dcal_m1.toml --only design,bench,coverage,mutants --out build/signoff/m1_function

passed every check:

=================================  ===================  ====================
Figure                             Metal revision 1     Bar
=================================  ===================  ====================
bench runs passed                  12 of 12
lines covered                      99.49% (969 of 974)  90%
branches covered                   98.75% (396 of 401)  90%
mutants, all                       29 of 30             26 of 30
mutants, control                   19 of 20             14 of 20
bench time, ``rtl_simulation_s``   1.81 s               40 s
=================================  ===================  ====================

The CPU time of the twelve runs, one after another on one core, was 1.72
to 1.74 s, against 1.65 to 1.68 s for the ten runs of the release bench.
The two new runs take about 0.01 s each. The two survivors are those of
release 1.1: the test enable of ``u_regs.u_return_gate`` stuck at 1, and
``u_update.cycle`` without reset. No uncovered line or branch is in the
changed logic.

The drawn mutants include none in the changed lines, so nine mutations of
them were made by hand in copies of the patched RTL, each run through the
twelve runs with ``--only bench``:

==========================================================  ========================================================
Mutation                                                    Result
==========================================================  ========================================================
``ERROR_SEEN`` without reset                                caught by ring_rst_n
clear of ``ERROR_SEEN`` ahead of the set                    caught by E5 and the E5 read windows only
only register-class errors set the bit                      caught by E2 memory class, E5 and others
only memory-class errors set the bit                        caught by E2 register class, other reads, E5 and others
clear one cycle late                                        caught by every case of ``errors`` but ring_rst_n and ID
any register read clears the bit                            caught by other reads, ``access`` and ``ring``
scrambler loads ``SEED`` as written                         caught by SEED 0, even seed and ``resets``
``ID`` bit 0 at 0                                           caught by every run
refused read of ``RING_LOST`` clears the bit                survives
==========================================================  ========================================================

The survivor is not visible at the ports. A refused read is answered with
error, which sets the bit again one cycle after the clear, before any later
register request can be taken.

The release bench still passes on the release RTL
(``signoff run signoff/dcal.toml --only design,bench --out build/signoff/base_bench``,
10 of 10 runs). Gate-level simulation of the twelve runs on the resynthesized and the final
netlist is part of sign-off's gatesim check of ``dcal-m1`` (record "Metal
revision 1").
