128-bin derivative, first layout
================================

The derivative's flow first ran from synthesis to GDS at commit 7e24e00 with
the unit patches of the branch that held them at bc3528b, before the update
engine's patch was in. Its RTL was the low-power revision's with the new
memory wrappers, nine-bit lane, hit and canceller addresses, the registered
firmware read data and ``ID`` 0xDCA20100, and the low-power revision's
update engine. Synthesis gave 38,766 cells. The floorplan was the plan's
die of 3,133 by 2,089 um with the arrangement of three lane columns of two
pairs (block plan, "Floorplan of the 128-bin derivative"), with 58 um column
gaps and a 125 um west gap. ``make b128`` took 54 s.

At placement, with ideal clocks, the worst setup slack was +0.263 ns, in
the canceller's multiplier stages (``u_cancel.p1_lo[24]``), and the floorplan
check read 55.8% over the core with 0.26% more of spare cells. Global
routing ended without overflow, the router's checker found no violation
after detailed routing, the repair and fill, and no antenna violation was
left.

===========================  =========  =========  ============  =============
Stage                        Setup WNS  Hold WNS   Cells         Utilization
===========================  =========  =========  ============  =============
placement, ideal clocks      +0.263                 45,939        56.2%
clock tree and repair        +0.292     +0.100      53,021        57.4%
global routing and repair    +0.462     +0.100      53,587        57.5%
detailed routing             −0.462     +0.044      53,592        57.5%
routed repair, final         +0.350     +0.088      53,841        57.5%
===========================  =========  =========  ============  =============

Setup is the slow corner and hold the fast one, from the flow's own timer.
The routed repair changed 301 cells and routed 580 nets again. Sign-off's
slack and electrical checks then passed on the final layout in all three
modes:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 118 s
   PASS  slack        63 of 63 items passed, 118 s
   figures: period_ns=8.7 setup_slack_ns=0.40774 hold_slack_ns=0.091685

The worst setup ends at the slow corner in ``func`` were the estimate read
from ``u_est2`` to ``u_update.g_capture[2].word[31]`` (+0.408 ns), and the
worst hold end the hit memory's write enable (+0.092 ns at the fast corner).
The useful skew step had moved ``est0`` and ``est1`` 0.276 and 0.269 ns
earlier, but ``est2`` only 0.108 ns, although the net that it chose had
promised 0.35 ns by the arrival at its own loads. That net runs far from
``est2``'s clock pin, whose wire the estimate leaves out. The run record
"128-bin derivative, useful skew" takes this up.

Not run here: the bench, whose patch for the derivative was not yet in, and
every check of sign-off other than slack and electrical.
