Low-power revision, first layout
================================

The low-power revision's flow ran for the first time at commit 9ebbb31,
before any unit of its own was in ``lp/rtl``. Its RTL was therefore metal
revision 1's patched RTL unchanged, laid out afresh at 8.70 ns by ``make lp
THREADS=4`` with the drive bus revision's pin table and constraints and
release 1.1's spare plan. Synthesis to GDS took 87 s. The figures below are
the floor that the revision's own units must take down to the locked 43.0 mW.

The flow's final report:

.. code-block:: text

   slow setup WNS 0.888 ns, TNS 0.000 ns
   fast hold WNS 0.086 ns, TNS 0.000 ns
   slew, capacitance and fanout violations 0 0 0
   standard cells 53299, area 940973 um2, utilization over the core 59.4%

At first placement, with ideal clocks and before any net repair, the worst
setup slack was +0.049 ns, into ``u_align.pair_addr[0]``, and utilization
was 57.3%. The repair after the clock tree took it to +0.871 ns, so the
revision needs neither net repair at placement nor useful skew at 8.70 ns.
Global routing ended without overflow and the router's checker found no
violation.

Sign-off ran the checks lock, design, frozen, placement, macros, routing,
slack, clocks, electrical and power with ``-j 4`` in 456 s. All passed, and
the frozen check held the ports, pins, pin order and outline to metal
revision 1's final layout. The lock check had nothing to compare in this
run. It passed in CI from a clean clone of the same commit, with the
design and bench checks (bench 16 of 16, ``sample_rate_pct`` 100, one
update in 1,048 cycles).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 103 s
   PASS  slack        63 of 63 items passed, 273 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  clocks       24 of 24 items passed, 455 s
   figures: ... power_mw=50.287 period_ns=8.7 setup_slack_ns=0.94393 hold_slack_ns=0.091749
   SIGNOFF PARTIAL dcal-lp (not signed off): 9 passed; not applicable: lock; ...

=================================  ====================  ====================
Figure                             Metal revision 1      Low-power revision
=================================  ====================  ====================
``clk`` period                     8.70 ns               8.70 ns
setup, ``func`` slow               +0.924 ns             +0.944 ns
hold, worst mode and corner        +0.087 ns             +0.092 ns
synthesized cells                  38,478                38,494
standard cells placed              52,930                53,299
cell area                          0.941 mm²             0.941 mm²
utilization over the core          59.4%                 59.4%
wire length                        3.791 m               3.792 m
power at the workload, typical     50.67 mW              50.29 mW
of which macros                    11.4 mW               11.37 mW
of which the clock                 9.7 mW                9.23 mW
=================================  ====================  ====================

The metal revision 1 column is release 1.2's sign-off. Of the revision's
50.29 mW, registers take 25.05 mW, combinational cells 4.64 mW and leakage
0.015 mW, over the whole 552 us workload run (27.8 uJ). The fresh layout
saves 0.38 mW, nearly all of it in the clock tree, and stays 7.3 mW above
the goal.

The revision's own checks passed: scan shift through all eight chains of
the stitched and final netlists, known outputs on the synthesized and final
netlists, the floorplan check on the placed and final layouts
(``make lp-checks``), the spare map with 94 groups (``make spare-map-lp``),
equivalence of the synthesized and placed netlists with the revision's RTL
(``make lp-equivalence``), the views with the LEF check and the pin order of
``doc/pins_eco.txt`` (``make lp-views``), and the model check in every mode,
within 0.016 ns of the block. Each broken copy failed as it must. The clock
report (``make lp-clocks``) first stopped because the revision's settings
named no tree buffer pattern, which they now do. It gives ``clk`` a skew of
0.212 ns at the slow corner and 0.102 ns at the fast, with no macros clocked
apart. The stricter antenna deck (``make lp-antenna-strict``, 14 minutes)
found no marker in 31 rules on the revision's GDS.

A later run of the rebuilt and crossings checks passed, with the pin order
and spare map held to ``doc/pins_eco.txt`` and ``doc/spares_lp.txt`` and
every crossing found under the register names of metal revision 1's RTL.
CI's early run passed the constraint checks on the placed layout.

Not run: the goals, so the power bar of 43.0 mW was not judged here, gate
simulation, the RTL, equivalence and structure checks of sign-off, the grid
and IR drop, DRC, LVS and the record. The revision has no row in
``runs/signoff.csv`` yet. Every figure above will move once the revision's
own units replace metal revision 1's.
