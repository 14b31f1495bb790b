128-bin derivative, clock report
================================

The derivative's clock report (``make b128-clocks``) times the final
database on parasitics that OpenROAD extracts from the final DEF with
sign-off's rules, as for the hand-off views, and gives the estimate macros
apart from the registers that their outputs reach. On the layout of commit
f49c4de it stopped:

.. code-block:: text

   ERROR: clk has no clock tree: 2 of 7756 register clock pins hang on no tree buffer (sg13g2_buf_*)

Cause and fix
-------------

The two pins are ``u_update.keep_out`` and ``u_update.zero_out``, the only
registers behind the update engine's clock gate ``u_update.u_flag_gate``.
The tree builder gives a gate of so few registers no buffer, so both hang on
the gate's output. Sign-off's clocks check passed on that layout, but the
report counts them as registers off the tree. The derivative's tree step
(``b128/post_tree.tcl``, from commit 2f8e5c9) now runs the useful skew step
and then puts one ``sg13g2_buf_4`` behind every clock gate that reaches
registers straight from its output. It found that one gate. The report must
still stop on the placed database, which has no tree, and does.

Results
-------

=============================  ============  ============
Final layout                   f49c4de       2f8e5c9
=============================  ============  ============
clock report                   stops         passes
setup WNS, flow, slow          +0.609 ns     +0.617 ns
hold WNS, flow, fast           +0.081 ns     +0.086 ns
sign-off setup, ``func`` slow  +0.650 ns     +0.656 ns
sign-off hold, worst           +0.091 ns     +0.092 ns
sign-off ``clk`` skew          0.396 ns      0.376 ns
sign-off port skew             0.233 ns      0.218 ns
standard cells                 59,620        59,589
=============================  ============  ============

The useful skew step chose the same nets in both. The report of 2f8e5c9,
without derates:

.. code-block:: text

   clock      registers  earliest      mean    latest      skew
   clk             7756     1.757     1.901     2.132     0.376      (slow)
   clk             7756     0.739     0.801     0.863     0.123      (fast)

   pin                                arrival registers      mean   earlier
   u_est0.u_macro/A_CLK                 1.390        96     1.899     0.509
   u_est1.u_macro/A_CLK                 1.451        96     1.929     0.478
   u_est2.u_macro/A_CLK                 1.497        64     1.961     0.464

On the routed layout at the slow corner the estimate macros read 0.46 to
0.51 ns before the mean of their capture registers, more than the 0.30 to
0.44 ns that the step took against their own arrivals on the built tree.
The step judges the rule of 1.05 times the skew plus 0.1 ns at each
receiving end on the built tree. Timed again by the flow on the final
layout with extracted wires, setup into the macros keeps +5.456 ns and hold
out of them +2.291 ns, against the 0.636 ns that a skew of 0.509 ns asks,
and sign-off's slack check passed in every mode at every corner.

Every load of the estimate macros' read data is one of the 256 capture
flops, with no gate before it. They lie 19.1 um on average and at most
34.2 um (``u_cancel.gm_i[7]``) from their pins, measured from pin to pin in
x plus y.

Sign-off of the final layout
----------------------------

``make b128`` rebuilt the layout of 2f8e5c9 in ``build/b128`` with the same
final DEF, byte for byte, and sign-off ran every check that needs no
testbench on it, in separate runs:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  macros       15 of 15 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   28 of 28 items passed, 109 s
   PASS  corners      15 of 15 items passed, 110 s
   PASS  slack        63 of 63 items passed, 110 s
   PASS  clocks       24 of 24 items passed, 206 s
   PASS  routing      6 of 6 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  crossings    11 of 11 items passed, 71 s
   PASS  exceptions   3 of 3 items passed, 320 s
   PASS  constrained  26 of 26 items passed, 321 s
   PASS  sdc          30 of 30 items passed, 321 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 231 s
   PASS  lvs          12 of 12 items passed, 785 s
   PASS  drc          3 of 3 items passed, 2872 s

The DRC run took the kit's deck with its extra rules. The rebuilt check
held ``doc/pins_b128.txt`` and ``doc/spares_b128.txt`` to the maps written
from the final DEF. ``make b128-checks`` passed on the same layout: scan
shift through all eight chains (1,108 flops on each ``clk`` chain, 822 on
chain 7 on ``ring_clk``) of the stitched and final netlists, known outputs
on the synthesized and final netlists, and the floorplan check on the
placed and final layouts, and each broken copy failed.

With the derivative's testbench patch as main held it at b5f2344, the bench,
power, drop and goal checks passed on the same layout too:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 16 s
   PASS  power        4 of 4 items passed, 173 s
   PASS  ir           2 of 2 items passed, 341 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_update_cycles=1310 die_area_um2=6.5773e+06 power_mw=35.304

The workload run lasts 694,647 ns and takes 24,524 nJ, of which the clock
tree's cells draw 5.92 mW and the macros 9.27 mW, and the static drop is
0.066% (0.796 mV). Gate simulation passed as well (24 of 24 items, 216 s).
Lock, frozen, levels and faults have nothing to judge here. The record
check fails, since only a whole run gives it figures and
``runs/signoff.csv`` has no row of the derivative yet. Coverage and mutants
were not run.

