128-bin derivative, own checks and views
========================================

The derivative's own checks are the low-power revision's, run on its own
build folder with its settings and macros (``b128_checks.mk``). They ran on
a copy of the routed layout of commit 5f70809, and again on a layout
rebuilt from the same synthesized netlist with the tree step of commit
2f8e5c9, by the stages' make call on three threads where ``make b128`` uses
eight. Its final DEF is the same, byte for byte, as the one that ``make
b128`` built from that commit on eight threads. Both layouts have the same
placed DEF, stitched netlist and spares. Every target was run once on each.

========================  ==============================================================  ==========
Target                    What it holds                                                   Run time
========================  ==============================================================  ==========
``b128-checks``           scan shift, known outputs after reset, floorplan check          20 s
``spare-map-b128``        spare map, ``doc/spares_b128.txt``                              10 s
``b128-views``            GDS, netlists, LEF, SPEF, SDC and Liberty, and the pin order    76 s
``view-check``            the derivative's models against the block, three modes          134 s
``b128-clocks``           insertion delay and skew per clock, estimate macros apart       6 s
``b128-antenna-strict``   the stricter antenna deck on the GDS, after its probe layout    19 min
========================  ==============================================================  ==========

The run times are those of the first layout. Each check failed on its
broken input with the expected line (here from the rebuilt layout):

.. code-block:: text

   FAIL chain 2: scan_out is x after 1171 shifts on clk, so the chain is open or longer than that
   FAIL chain 3: scan_out differs from scan_in 1108 shifts earlier in 333 of 1951 bits
   9282.90 ns: prb_data is 000000000000xxxx
   FAIL  die [0.0, 0.0, 2619.0, 1746.0] is [0.0, 0.0, 3141.0, 2094.0]
   FAIL _61135_ lies 154.1 um from the nearest spare group g124, over the reach of 150 um
   FAIL pin clk: LEF shapes [('Metal2', 1000, 1745280, 1200, 1746000)] differ from the DEF's [...]
   FAIL pin clk: no ANTENNAGATEAREA, the cells on its net give 1.4508 um2
   > clk                  input     north Metal2            1.000
   FAIL drive_in hold at fast_1p32V_m40C in func: model differs from block by -0.641 ns
   ERROR: clk has no clock tree: 7756 of 7756 register clock pins hang on no tree buffer (sg13g2_buf_*)
   FAIL expected 14 markers, found 7

The broken inputs are stitched netlists with chain 2 cut and chain 3 fed
from ``scan_in[4]``, the RTL with the probe scrambler never loaded, the
low-power revision's final DEF, the final DEF without spare group g22 (in
the canceller channel), a LEF with clk moved and one without antenna
areas, a DEF with clk moved, the slow model timed as the fast one, the
placed database, and the probe layout under the kit's own antenna deck.
The spare group removed is the one that the other revisions' maps remove.

Results
-------

==========================================  ==========================  ==========================
Figure                                      Layout of 5f70809           Rebuilt after 2f8e5c9
==========================================  ==========================  ==========================
setup and hold, the flow's final report     +0.609 and +0.081 ns        +0.617 and +0.086 ns
standard cells in the spare map's count     58,524                      58,493
chains on ``clk``                           7 of 1,108 flops            7 of 1,108 flops
chain on ``ring_clk``                       822 flops                   822 flops
outputs known after reset                   synthesized and final       synthesized and final
floorplan, placed and final utilization     56.7%, 58.1%                56.7%, 58.1%
spares                                      137 groups, 822 and 274     137 groups, 822 and 274
                                            ties, farthest 143.3 um     ties, farthest 143.3 um
LEF check                                   267 pins, antenna areas     267 pins, antenna areas
                                            of 265 signal pins          of 265 signal pins
pin order against ``doc/pins_b128.txt``     equal                       equal
models against the block, worst             0.008 ns                    0.008 ns
slow model as the fast one                  fails by 0.652 ns           fails by 0.641 ns
``clk`` skew, slow and fast                 report stops                0.376 and 0.123 ns
``ring_clk`` skew, slow and fast            report stops                0.075 and 0.037 ns
estimate macros earlier, slow               report stops                0.464 to 0.509 ns
estimate macros earlier, fast               report stops                0.174 to 0.228 ns
stricter antenna deck                       no marker in 31 rules       no marker in 31 rules
==========================================  ==========================  ==========================

The models agree with the block in ``func``, ``shift`` and ``capture`` at
every corner. The resets in ``func`` are left out, as for the released
builds, because their paths run under ``set_max_delay`` and have no
counterpart in a model. Utilization in the clock report is 58.5%, since it
counts the spares as cells, where the floorplan check counts them apart
(0.25% of the core).

Clock report on the first layout
--------------------------------

On the layout of commit 5f70809 the clock report stopped on the final
database:

.. code-block:: text

   ERROR: clk has no clock tree: 2 of 7756 register clock pins hang on no tree buffer (sg13g2_buf_*)

The tree builder had left ``u_update.u_flag_gate`` driving
``u_update.keep_out`` and ``u_update.zero_out`` straight from its output.
Sign-off's clocks check passed on the same layout (24 of 24 items), because
it does not ask for a buffer behind a clock gate. Commit 2f8e5c9 puts a tree
buffer behind every clock gate that drives registers directly, and the
report passes on the layout rebuilt with it. The estimate macros are then
clocked 0.46 to 0.51 ns ahead of the registers that their outputs reach at
the slow corner, against the planned 0.35 ns and the 0.30 to 0.44 ns that
the useful skew step reported on the built tree with placement parasitics.

Not run
-------

The view check of the five released builds was not rerun, since their
views are unchanged, and ``make signoff`` was not run as a whole. The
checks' make calls were given ``-o build/b128/src/applied.txt``, so that
the copy of the sources that the layout was built from stayed in place. A
later ``make b128-src`` from the committed patches gave the same RTL but for
one comment in ``dcal_update.sv``, and ``make b128-checks`` passed on it
without the option.
