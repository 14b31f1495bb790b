First whole sign-off of the routed design
=========================================

The routed base database of commit 8663014 (flow from ``make layout``) was
signed off with every group but function, because the testbench was not
ready: ``signoff run signoff/dcal.toml --only logic,timing,layout,decks,project``.
It took 32 minutes, most of it in DRC with the kit's extra rules.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR goals        0 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: synth_cells=38461 die_area_um2=4.5728e+06 core_area_um2=4.3861e+06 cell_area_um2=9.2418e+05
            wire_length_um=3.7573e+06 period_ns=8.7 setup_slack_ns=0.89272 hold_slack_ns=0.009678

Equivalence, the RTL comparison (425 of 28,750 points on random cycles),
crossings, structure, placement, grid, macros, sdc, constrained and
exceptions passed as well. Power and IR drop need the workload run of the
testbench on the final netlist. Its build was stopped, because the testbench
of that day produced C++ that took over 25 minutes to compile, so both
checks failed unrun. The goals need the testbench's figures, and the record
needs a recorded run.

=============================  ==========================
Figure                         Value
=============================  ==========================
setup slack, func slow         +0.893 ns
setup slack, func typ / fast   +2.985 / +3.393 ns
hold slack, slow / typ / fast  +0.208 / +0.086 / +0.010 ns
clock latency, skew            1.763 ns, 0.211 ns
port skew                      0.105 ns
clock slew (typical)           58.6 ps
utilization                    59.0%
router violations, DRC         0, 0
wire on TopMetal2              0 um
=============================  ==========================

Fast-corner hold is only 10 ps above zero, less than the flow's own
estimate of 31 ps. The next layout should carry a larger routed hold
margin.
