Global routing without overflow
===============================

Global routing of the base revision at commit ae95f7f ended 43 tracks over
the router's adjusted capacity on 40 gcell edges after its first route, and
25 tracks on 24 edges after the incremental repair rounds. Detailed routing
cleared them, but the flow is meant to start detailed routing with no
overflow, and its stop on overflow reacted only to an error of the router, so
it never tripped. Each idea below was judged at global route on the same
netlist, with 4 threads.

Where and why
-------------

The congestion report of that run lists 22 edges after the repair rounds.
Thirteen lie in the gap between ``est0`` and lane 2's Q macro (x 828 to 921,
y 892 to 993), where the gap is walled by macros on both sides, and seven in
or beside the gap between the lane columns. The nets that cross them were
traced to the units that they join (``other`` is a repair buffer):

.. code-block:: text

   Vertical (835.2, 986.4) - (842.4, 993.6) capacity:22 usage:23 :: other+u_update 12 other+u_align 2 u_align 2 ...
   Vertical (842.4, 892.8) - (849.6, 900.0) capacity:18 usage:19 :: other+u_update 13 other 3 u_align+u_cancel 2 ...
   Vertical (878.4, 972.0) - (885.6, 979.2) capacity:8 usage:10  :: other+u_update 4 other 3 other+u_lane2 2 u_lane2 1
   Vertical (914.4, 986.4) - (921.6, 993.6) capacity:22 usage:23 :: other 8 other+u_lane2 8 other+u_update 5 ...
   Vertical (1288.8, 698.4) - (1296.0, 705.6) capacity:11 usage:12 :: u_lane1 5 other+u_lane1 4 other 2 ...
   Horizontal (1620.0, 691.2) - (1627.2, 698.4) capacity:19 usage:20 :: other 7 other+u_lane2 6 other+u_update 3 ...

   Layer      Resource  Demand  Usage   Max H / Max V / Total
   Metal2     422287    90640   21.46%  0 / 2 / 18
   Metal3     478574    133804  27.96%  2 / 0 / 3
   Metal4     556364    115508  20.76%  0 / 1 / 10
   Metal5     1018327   157986  15.51%  1 / 0 / 1
   TopMetal1  71529     21486   30.04%  0 / 1 / 11

The gap beside ``est0`` is the only way on Metal2 to Metal4 between the
canceller channel and the front end. It carries the update engine's links to
``est0`` and ``est1`` (write data, addresses and read data), the front end's
drive and bins on their way to the canceller, and the residual on its way to
lane 2, all vertical. Over the macros only TopMetal1 runs vertically, and the
router held back 15% of it although no pin lies above Metal2. The rest of
the overflow sits at the lane macros' pin edges.

Tries
-----

=====================================================  ==================  ===============================
Layout                                                 Overflow (tracks)   Result
=====================================================  ==================  ===============================
as at ae95f7f (gap 99 um, upper layers held 0.15)      43, then 25         kept in the pending list
lane columns 40 um east (gap 139 um)                   9, then 5           hot edges move to the pin edges
lane columns 30 and 60 um east                         8, then 5           same
gap 139 um, 12 um strips at 25% before each pin edge   16                  worse: cells pushed into the gaps
gap 139 um, lane pin edges 0.8 um above a gcell line   13                  worse
gap 99 um, no capacity held back above Metal3          72                  the gap alone overflows
gap 139 um, no capacity held back above Metal3         0, 0 and 0          taken
=====================================================  ==================  ===============================

The remaining edges after widening the gap lay at the lane macros' pin edges
and over the lane macros, where a vertical net has only TopMetal1 and the
held-back share left one track a gcell. The adjustment exists to leave the
detailed router room for pin access, and every pin of the cells and macros is
reached on Metal2 and through Metal3, so Metal4, Metal5 and TopMetal1 now
hold nothing back. Without ``-keep_to_tracks`` the router then routed upper
layers off their tracks in one try (GRT-9013), so the stage forbids that.
Neither change alone removed the overflow: the wider gap left 9 tracks, and
the adjustment alone left 72 in the 99 um gap.

Fix and check
-------------

Both lane columns moved 40 um east (x 964 and 1,766), the east strip narrowed
from 170 to 130 um, and Metal4 to TopMetal1 hold no capacity back. The global
route stage deletes its congestion report before routing and stops on any
entry in it, after the first route, after the timing repair and after the
antenna repair. ``make grt-guard`` routes the built tree again with the old
adjustments and requires the stop:

.. code-block:: text

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   ERROR: global routing leaves overflow in the first route, see build/flow/guards/grt/reports/grt_congestion.rpt

==============================  ==============  ================
Global route stage              ae95f7f         95c0c42
==============================  ==============  ================
overflow, first route           43 tracks       0
overflow, after repairs         25 tracks       0
slow setup WNS (estimate)       +0.912 ns       +0.998 ns
fast hold WNS (estimate)        +0.100 ns       +0.098 ns
Metal2 to TopMetal1 usage       20.4%           17.0%
placed utilization              57.0%           57.0%
==============================  ==============  ================

Detailed routing then ended with 0 violations and 0 antenna violations. Not
checked: how the changed adjustment moves detailed routing's run time, which
stays under a minute at this size.
