Mutant survivors of the testbench
=================================

The mutant check of the second whole sign-off left three survivors: the test
enable of the clock gate ``u_regs.u_return_gate`` stuck at 1, the reset
synchronizer ``u_rst_core`` bypassed by its ``test_mode`` select stuck at 1,
and the update engine's cycle counter ``u_update.cycle`` without reset. The
bypass now fails the testbench. The other two change nothing that the
design shows at its ports. The figures come from
``signoff run signoff/dcal.toml --only design,bench,coverage,mutants`` on
commit f7f4e01, against the same run on ae95f7f.

=====================================  ====================  ====================
Figure                                 ae95f7f               f7f4e01
=====================================  ====================  ====================
mutants, all                           28 of 30              29 of 30
mutants, control                       19 of 20              19 of 20
lines covered                          99.38% (961 of 967)   99.48% (962 of 967)
branches covered                       98.24% (390 of 397)   98.74% (392 of 397)
bench time of the ten runs             2.10 s                2.91 s
clock gates forced open that fail      12 of 31              14 of 31
=====================================  ====================  ====================

The bench time is the sign-off's ``rtl_simulation_s`` on a shared machine.
The CPU time of the ten runs, measured twice on one core, was 1.62 to 1.80 s
before and after, so the new checks cost little of the 40 s.

Reset synchronizer bypassed
---------------------------

With the bypass the main domain leaves reset at the release of ``rst_n``
instead of two ``clk`` edges later, so the sweep ends, the ports open and
``prb_en`` rises two cycles early. The testbench accepted any opening after
500 cycles. The interface reference now gives the edges under Release of the
main reset: the ports take their first sample at edge 517, and ``prb_en``
rises at edge 517 when ``PROBE_EN`` has arrived by then.

The sweep run releases ``rst_n`` 1 ns after a falling edge with ``HOLD`` and
``PROBE_EN`` set and ``DELAY`` at 0, presents valid pairs for edges 513 to
520, and expects ``DROPS`` to read 4 and ``prb_en`` to rise at edge 517.
Both depend on ``clk`` alone here: every pair is dropped under ``HOLD``
whatever the resend has delivered, and at the nominal ``ring_clk``
``PROBE_EN`` arrives near edge 16. The resets run checks the rise of
``prb_en`` after its release in mid-traffic as well. Every other release
must keep ``prb_en`` at 0 through edge 515, one cycle of slack for a release
that falls on a clock edge. The mutant's sweep run, from
``mutants/runs/13.log``:

.. code-block:: text

   MISMATCH 60491100 ns, clk cycle 6952: prb_en is 1 in reset or in the sweep
   MISMATCH 62118000 ns, clk cycle 7139: prb_en rose -1 cycles after the ports opened, not 1
   MISMATCH 62847300 ns, clk cycle 7223: read data 0x00000006, expected 0x00000004, request 3092001000000000
   BENCH FAIL

The edges and the resend figures of the reference were read from a
simulation of the sweep run with probes inside the design, at the nominal
clocks. The first capture at edge 529 was seen there with ``RUN`` set, and
no run of the testbench checks it.

Cycle counter without reset
---------------------------

``u_update.cycle`` is loaded with 0 in the cycle in which ``start`` is
seen, which is the only way ``busy`` rises, and a main reset clears
``busy``. Every use of the counter is qualified by ``busy``: ``done``, the
stage valids, the lane, hit and clear enables, the estimate macro enables
and the enables of the engine's clock gates. The registers that it feeds
without that qualifier (the read and clear addresses and the lane select)
matter only under a read or clear enable of the engine, which is 0 while it
is idle, and the select only when the lane bus is read, which the engine
does only while it runs and a firmware read does with a select of its own.
The value left by a reset is therefore never used before the next start
replaces it, so no port can differ. The check's proof did not finish in its
minute, and the mutant stays a survivor.

Return gate test enable stuck at 1
----------------------------------

The gate clocks ``acc_rdata``, the ring-domain copy of a memory answer, in
the cycle in which the answer's acknowledge arrives with the main domain out
of reset. Stuck open, the register copies the main domain's ``ret_rdata`` in
every ``ring_clk`` cycle. The ring node reads ``acc_rdata`` only from that
cycle until the response is placed (the low and high half of a read, and the
kept high half, which is loaded from it right after). In that window
``ret_rdata`` cannot change, because the main domain loads it only when a
memory request is done, and the memory class takes no new request until the
response is placed. A main reset answers retry with zero data, and a ring
reset drops the response. The extra loads thus copy the value that the
register holds anyway when it is read, and the stand-still of this clock is
not observable at the ports. It shows only as 64 flops clocked in every
``ring_clk`` cycle instead of once per memory answer. The access run checks
the read data of memory responses, one of them held back by a full ring,
and passes on the mutant.

Clock gates forced open
-----------------------

To see what the testbench finds of the other gates, each of the 31 clock
gates was forced open in turn, in a copy of the RTL whose gate wrapper ties
the test enable to 1 for one instance, and the ten runs were repeated with
the testbench of each commit:

==================================================================  ===========  ===========
Gates forced open                                                   ae95f7f      f7f4e01
==================================================================  ===========  ===========
configuration data, register read data, request fields (2),         fail         fail
memory answer in the main domain, bin operands (5), reciprocal
kept low half, kept high half                                       pass         fail
update engine start values                                          pass         fail
status copy                                                         fail         pass
delay line, canceller, lanes (6), update pipeline, estimate read    pass         pass
data (3), memory request (2), memory answer in the ring domain,
status snapshot
==================================================================  ===========  ===========

The kept halves and the start values hold a value that a later response
uses, and no run had used it. The access run now reads other words between
the two halves of a write and after the low half of a read, and the ewls
run writes ``LAMBDA`` during an update. Each fails on its gate:

.. code-block:: text

   kept low half:   MISMATCH 157687300 ns, clk cycle 18124: status 3 for request 33e3d03d2468ace0 (allowed 0001)
   kept high half:  MISMATCH 197287300 ns, clk cycle 22676: read data 0x44160090, expected 0x00000000, request 3256d00500000000
   start values:    MISMATCH 136087300 ns, clk cycle 15642: read data 0x44000db7, expected 0x64000d87, request 324cd10e00000000

The status copy's failure on ae95f7f came from the testbench: a main reset
asserted in the time step of a falling ``clk`` edge let the probe check see
the cycle before the assertion. The check now skips that edge, and the
copy, which only follows the snapshot sooner when forced open, passes.

The forced-open runs show what the runs see and prove nothing for the gates
that pass. The gate-level runs of the sign-off were not repeated, and no
``ring_clk`` period other than the nominal 40 ns was run, so the reference's
rules for a slower ring clock come from reading the RTL.
