128-bin derivative, outline and gaps
====================================

The update engine's patch (three pipelined multipliers, 10 cycles a bin)
took synthesis from 38,766 to 43,120 cells, 13,382 of them in
``u_update``. At commit 7a45582, on the plan's die of 3,133 by 2,089 um with
58 um column gaps, global routing of that RTL then stopped on overflow:

.. code-block:: text

   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1468.8, 820.8) (1497.6, 849.6) um: 116% of what detailed routing can fill
   ERROR: global routing leaves overflow in the first route, see build/b128/reports/grt_congestion.rpt

Cause
-----

Every edge of the congestion report is vertical, on Metal2, in the west
column gap (x 1,627 to 1,663, y 785 to 850), beside the Q macros of lanes 3
and 4 and below the mouth of the second row's lane channel. The nets that
cross them are the read data of lane 0 on their way to the update engine
and repair buffers on the same nets:

.. code-block:: text

   srcs: net:net12516 net:net12520 net:net12524 net:net12532 net:net6784 ... net:u_lane0.read_i\[16\] net:u_lane0.read_q\[31\]
   comment: capacity:8 usage:10 congestion:2

The update engine lies west of the die's centre, under ``est2``, so the lane
read bus of the first row takes the west column gap, and the east one stays
light. Routed with congestion allowed, the same tree gave these track
shares at the cuts beside the second row (``make b128-channels``):

=================================  ==================  ==================
Cut                                58 um column gaps   80 and 64.5 um
=================================  ==================  ==================
west column gap, Metal2, y 744     64 of 78, 82%       81 of 108, 75%
west column gap, all, y 744        162 of 223, 73%     189 of 309, 61%
east column gap, all, y 744        68 of 223, 30%      46 of 249, 18%
west column gap, all, y 1,108      115 of 223, 52%     140 of 309, 45%
west gap beside ``est0``, y 1,209  217 of 485, 45%     217 of 446, 49%
=================================  ==================  ==================

Fix
---

The outline was fixed from the stitched scan netlist of the full RTL, as
the plan asks at RTL freeze: 0.878 mm² of cells give a 3:2 die of 3,140.6 by
2,093.7 um, rounded up to 3,141 by 2,094 um. The 144.5 um left beside the
lane macros went to the column gaps, 80 um in the west and 64.49 um in the
east, with the east column on the core's east edge, and the west gap
narrowed from 125.4 to 115.4 um, which its share of 45% allowed. ``est2``
and the hit memory moved up to the new top row. Both changes went into one
run, so the outline's share of the gain is not known apart. The RTL of the
runs after it is the unit patches of main at 4b04ba6 with the update
engine's patch at 3cacd90.

Results
-------

At commit f49c4de global routing ended without overflow in its first route
and after both repair rounds, the router's checker found no violation after
detailed routing, the repair and fill, and no antenna violation was left.

==================================  ===================  ===================
Figure                              7a45582, 3,133 um    f49c4de, 3,141 um
==================================  ===================  ===================
die                                 3,133 by 2,089 um    3,141 by 2,094 um
utilization, placed (check)         not run              56.7%
setup WNS, placement                +0.172 ns            +0.086 ns
setup WNS after the tree            +0.280 ns            +0.567 ns
overflow, first route               46 tracks, 33 edges  0
setup WNS, final (flow)             not reached          +0.609 ns
hold WNS, final (flow)              not reached          +0.081 ns
standard cells, final               not reached          59,620
utilization, final (check)          not reached          58.1%
==================================  ===================  ===================

The two runs also differ in the useful skew step (run record "128-bin
derivative, useful skew"). Sign-off on the final layout of f49c4de:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 116 s
   PASS  slack        63 of 63 items passed, 117 s
   figures: period_ns=8.7 setup_slack_ns=0.65038 hold_slack_ns=0.091116

   PASS  structure    6 of 6 items passed, 44 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  macros       15 of 15 items passed, 154 s
   PASS  clocks       24 of 24 items passed, 350 s
   PASS  routing      6 of 6 items passed, 364 s
   figures: die_area_um2=6.5773e+06 core_area_um2=6.3528e+06 cell_area_um2=1.0284e+06 wire_length_um=4.3214e+06

The worst setup end is the estimate read from ``u_est1`` to
``u_cancel.gp_i[4]`` (+0.650 ns, ``func``, slow), and the worst hold end a
lane macro's write enable (``u_lane1.wr_en_q``, +0.091 ns, fast, in every
mode). Sign-off gives ``clk`` a skew of 0.396 ns and a port skew of
0.233 ns. Not run: the bench and the checks that need it (power, drop,
gate simulation), equivalence, the kit's DRC and LVS decks, and the
rebuilt check.
