Lockstep of the low-power revision
==================================

The low-power revision must show metal revision 1's behaviour at every port,
cycle for cycle. ``make lockstep`` builds a ``dcal`` with the ports of the
block that holds both RTL sets side by side: metal revision 1's patched RTL
(``build/metal/src/rtl``) and the revision's (``LOCKSTEP_LP``, by default
``build/lp/src``). Every module that each set defines is renamed with the
prefix ``ref_`` or ``lp_`` (``tests/lockstep/prefix_modules.py``), and the
kit's cell and memory models stay shared. Both copies take the same inputs,
and the revision's copy drives the ports. The outputs of the ``clk`` domain
(``prb_en``, ``prb_data``) are compared at every rising edge of ``clk``, those
of the ring domain (``ring_out_valid``, ``ring_out_data``) at every rising
edge of ``ring_clk``, and ``scan_out`` at both. A difference prints one line
with the port, both values, the time and the cycle, and the run fails.
After 20 differences the run stops.

The run described here is that of commit 306e9e8. Its revision source was a
copy of ``build/metal/src``, because the revision's own units
(``lp/rtl/``) do not exist yet. It therefore compares metal revision 1 with
itself and shows that the lockstep runs, passes on equal designs and fails on
a planted difference. It says nothing yet about the revision.

Runs
----

The locked testbench (metal revision 1's patched copy in
``build/metal/src/tb``) is compiled with the lockstep in place of the
design. Each run that ``design.json`` lists is run, and ``errors`` and
``seeds`` with the seeds of metal revision 1's design description, since the
bench has them. A run passes when it exits cleanly, the bench prints
``BENCH PASS``, and the lockstep prints ``lockstep: pass`` with no difference
line.

The simulator failed eight of these runs on metal revision 1's RTL alone, on
the bench's own checks (document "Tools", section Simulation). Those eight run
in Verilator with the options that sign-off gives its bench run
(``--x-initial unique --x-assign unique``, ``+verilator+seed+1``) and a random
start of every register (``+verilator+rand+reset+2``). The kit's model of
``sg13g2_slgcp_1`` works there, so ``tests/power/clock_gate_model.sv`` is not
used. The other four ran and passed in the simulator.

The second bench, ``tests/lockstep/random_tb.sv``, resets both domains, then
drives random drive samples in bursts on one chain, random observations,
and ring flits at a changing density: reads of every listed register, writes
of the writable ones with values that start captures, probes and updates
(``CTRL`` mostly ``RUN`` and ``PROBE_EN``, with phases of ``HOLD`` in which
memory requests are served), memory reads and writes, ops 4 to 7, foreign
flits and passing responses. It asserts each reset alone or both together
at random times for 8 to 24 ``ring_clk`` periods, and never within 0.3 ns
of a clock edge, where the two copies could sample a changing pin on
different sides. ``clk`` runs at 8.70 ns and ``ring_clk`` at 40 ns, with
``test_mode`` and ``scan_en`` low. Each seed runs 40,000 ``clk`` cycles and
fails unless probes, captures, updates, ok answers to register and memory
requests and resets of both domains were all seen.

========================  ==========  ==========  ==============  ==============  ===========
Run                       Run in      clk cycles  clk edges       ``ring_clk``    Differences
                                                  compared        edges compared
========================  ==========  ==========  ==============  ==============  ===========
``workload``              Verilator   63,490      63,416          13,793          0
``forward``               Verilator   25,090      25,016          5,441           0
``cap``                   Verilator   89,320      89,246          19,411          0
``amplitude``             Verilator   39,467      39,394          8,568           0
``ewls``                  Verilator   57,844      57,771          12,565          0
``settings``              Verilator   53,430      53,357          11,605          0
``access``                Verilator   23,347      23,274          5,062           0
``ring``                  simulator   21,122      21,049          4,578           0
``resets``                Verilator   84,106      84,033          18,277          0
``sweep``                 simulator   29,370      29,297          6,372           0
``errors``                simulator   3,187       3,113           677             0
``seeds``                 simulator   3,559       3,485           758             0
random, seed 1            simulator   40,000      40,179          8,738           0
random, seed 2            simulator   40,000      40,182          8,739           0
random, seed 3            simulator   40,000      40,179          8,738           0
random, seed 4            simulator   40,000      40,180          8,738           0
========================  ==========  ==========  ==============  ==============  ===========

The edges compared are those after both resets had been released once,
73 or 74 fewer than the bench's own count of ``clk`` cycles. The random runs
count their traffic cycles alone, and their compared edges include the
settling time at the end.

========  ===========  ============  =====  =======  ===========================  ==========================
Seed      Resets,      Resets,       Pairs  Updates  Register answers ok, retry,  Memory answers ok, busy,
          main         ring          taken           error                        error
========  ===========  ============  =====  =======  ===========================  ==========================
1         6            2             1,333  13       1,030, 58, 30                21, 415, 102
2         5            6             558    14       899, 54, 20                  47, 346, 91
3         4            4             1,747  18       929, 34, 18                  31, 367, 80
4         4            7             1,133  17       930, 53, 35                  25, 376, 94
========  ===========  ============  =====  =======  ===========================  ==========================

The whole target took 22 to 29 s of wall time in six runs on this machine
(89 s of CPU in the last, 24 s of wall time), at most four jobs at once. Most of it is the two
Verilator builds, of the lockstep and of the planted copy, which run side by
side. Each run of the locked testbench took at most 1.2 s of Verilator's own
wall time, the runs of the testbench in the simulator 0.2 to 0.5 s each, and
each seed of random traffic 1.0 to 1.5 s, timed alone.

Planted difference
------------------

A copy of the revision's RTL has one line of ``dcal_probe.sv`` changed, so
that the Q sign of branch 6 (``prb_data[13]``) is inverted while the probes
run. The target must see it fail with ``LOCKSTEP prb_data differs at``
under random traffic (seed 1, simulator) and under the ``workload`` run
(Verilator), and it did:

.. code-block:: text

   LOCKSTEP prb_data differs at 4841.550 ns, clk cycle 557: metal revision 1 0x0, low-power revision 0x2000
   LOCKSTEP prb_data differs at 15847.050 ns, clk cycle 1822: metal revision 1 0x0, low-power revision 0x2000

The inverted bit differs in every cycle in which the probes run, so each run
fails with its first probe chips. The target also stops when the sed of the plant matches no line of the
revision's ``dcal_probe.sv``, so a rewritten probe generator needs a new
plant.

Three further changes were tried by hand, outside the target. With the delay
line's tap off by one (``line[delay + 4'd1]`` in ``dcal_align.sv``) as
``LOCKSTEP_LP``, ``make lockstep`` failed on all four seeds of random traffic,
through reads of ``DROPS`` (the first at ``ring_clk`` cycle 167 of seed 4,
the last at cycle 2679 of seed 2), and on the eight runs of the locked
testbench with captures. The ``ring``, ``sweep``, ``errors`` and ``seeds``
runs passed with it, since they present no pairs. ``ID`` changed to
0xDCA10102 failed the random traffic at ``ring_clk`` cycle 263 of seed 1 and
116 of seed 2. A lockstep that also compares before the resets take effect
reported ``ring_out_valid`` and ``ring_out_data`` different at the first
``ring_clk`` edge of the ``errors`` run in Verilator with a random start.
Before both releases a domain is therefore compared only from the edge after
one at which its reset pin was low.

The random traffic also ran in Verilator by hand, on seeds 1 and 2 with a
random start, with no difference. Verilator ends a run with status 0 even
when the lockstep reports an error from its final block, so the target
judges its runs by the pass lines as well as the status.

Not covered
-----------

* The revision itself, which does not exist yet. The run must be repeated
  once ``lp/rtl/`` and its assembled source are in place.
* Scan: ``test_mode`` and ``scan_en`` stay low, and ``scan_out`` is 0 in the
  RTL, so no chain is compared.
* Netlists: only the RTL runs, with the kit's models for the clock gate and
  the memories. Gated clocks are compared in zero-delay simulation only.
* Correctness of the random traffic, which has no model. It shows only that
  both copies agree.
* Differences that no port shows, such as a clock gate that runs more often
  than needed. Power is not judged here.
* The eight runs that run in Verilator were not run in the simulator, which
  fails them on metal revision 1 alone.
