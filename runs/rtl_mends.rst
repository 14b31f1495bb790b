RTL mends, layouts
==================

Three defects were mended in the RTL that every build takes (commit
ef14d51): a capture outlived a ``MAX_LENGTH`` lowered below its length, a
ring reset during a register write's crossing wrote ``CTRL`` = 0 in the main
domain, and the released ring nodes returned a kept high half in error and
busy answers. Every build was then laid out again from its RTL by
``make layout eco metal grade lp b128 compact``, at 8 threads, with the
flow of release 1.7 at first. The base, the drive bus revision and the
derivative came through unchanged in their scripts. Metal revision 1's spare
choice, the compact part's global route, and the floorplan check of the
grade, the low-power revision and the compact part failed, and each was
traced and mended as below. For comparison the grade, the low-power
revision and the compact part of commit a14e3e6, before the mends, were
laid out again on the same machine.

The testbench's new parts (``lowered_length``, ``kept_refusals``,
``ring_reset_write``) failed on the RTL of a14e3e6 in every build that had
the defect, with these lines:

.. code-block:: text

   MISMATCH 804047300 ns, clk cycle 92419: capture of chain 0 still open 203 clk cycles after MAX_LENGTH 1000 was answered at length 2000
   prb_en fell 3 clk cycles into a ring reset 64.0 ns after the node took a write of DELAY
   response data 0x6a5c3e91 where 0 is expected, request 3278e89b00000000

and pass on the mended RTL (``signoff run --only design,bench``: bench 14 of
14 for the base, 16 of 16 for metal revision 1, the low-power revision and
the derivative). In the grade ``ring_reset_write`` passed before the mend,
because at 7.69 ns the main side takes a write before the first ``ring_clk``
edge of the reset (verification reference, section "Limits of the checks").

Metal revision 1
----------------

The spare choice took ``spare_g80_inv_0``, whose output pin lies under the
Metal2 of the ring clock leaf ``clknet_leaf_11_ring_clk`` for its whole
height (wire at x = 2,299.58 to 2,299.78 um, pin at 2,299.575 to
2,299.805 um). The changed nets are routed with every other net held, so the
router found no access point:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_g80_inv_0/Y (sg13g2_inv_1).

The choice now sets aside every spare with a pin that another net's Metal1
or Metal2 covers, within a Metal2 spacing, for the pin's whole height. A
first form that set aside a spare for any wire over any pin took 75 spares
out and left eight slew misses on the longer changed nets. The taken form
sets aside 60, and the ECO places 35 spares, changes 97 nets with no router
violation, and clocks ``ERROR_SEEN`` on ``spare_g88_dfrbp_0`` from
``clknet_leaf_10_ring_clk``, which the frozen table now names.

Compact part, global route
--------------------------

The first route overflowed by one track in four global cells, three across
the middle lane channel of column A (at x = 965 and 1,562 um) and one at the
corner of the west gap and the strip under ``est0``'s pins. The lane
channel got the cap of 45% that the top lane channel of column A already
had:

=====================  ========  ==================  ==================
Cap on the channel     Overflow  Wire, global route  Cells over 100%
=====================  ========  ==================  ==================
none                   4         5.630 m             4.3% of the die
45%, taken             0         5.665 m             2.9%
50%                    0         5.707 m             4.2%
=====================  ========  ==================  ==================

Floorplan check
---------------

The grade, the low-power revision and the compact part then failed the
floorplan check on their final layouts, utilization over the core with the
spare cells apart:

==================  ===============  ===============  ===============
Layout              Grade            Low-power        Compact
==================  ===============  ===============  ===============
bound               59.000%          59.000%          65.550%
a14e3e6             58.901%          58.899%          65.528%
mended RTL          59.007%          59.019%          65.733%
taken               58.790%          58.562%          65.376%
==================  ===============  ===============  ===============

The placed layouts differed little from a14e3e6's (57.46% against 57.41%
in the grade, 57.02% against 57.07% in the low-power revision, 63.68%
against 63.66% in the compact part). The growth came from the clock tree.
The flow's skew limit of 0.15 ns lies below what the tree builder keeps back
for cells, legalizing and routing (229 ps in the grade, 368 ps in the
low-power revision, 350 ps in the compact part), so it balanced each tree to
the limit. On the new placements it did so with large buffers alone, where
a14e3e6's low-power tree was mostly inverters:

==================  ===============  ===============  ===============
Tree cell area      Grade            Low-power        Compact
==================  ===============  ===============  ===============
a14e3e6             34,027 um²       25,879 um²       35,889 um²
mended RTL          40,724 um²       33,906 um²       40,946 um²
taken               30,551 um²       22,183 um²       30,181 um²
==================  ===============  ===============  ===============

The builder reports the limit at which it has room for skew on purpose
(CTS-0911: about 271 ps in the grade, 515 ps in the low-power revision and
470 ps in the compact part). The grade now takes 0.3 ns, and the low-power
revision 0.5 ns, which the compact part inherits. The derivative keeps the
flow's 0.15 ns and its released tree. With the builder's skew, hold repair
also needed fewer cells: 11,159 um² fewer in the low-power revision and
8,221 um² fewer in the compact part.

These were tried and not taken, each on the mended RTL:

==========================================  ==================  ==========================
Change                                      Final utilization   Why not
==========================================  ==================  ==========================
hold margin 0.05 ns on the tree, grade      59.018%             over; hold cells were not
                                                                the growth
hold margin 0.05 ns on the tree, low-power  59.014%             over
low-power tree of inverters alone           59.403%             11,075 um² more hold cells
low-power skew limit 0.25 ns                not reached         overflow after the global
                                                                route's timing repair
low-power skew limit 0.3 ns                 59.105%             13,345 um² more repair
                                                                buffers
low-power tree without sg13g2_buf_8         58.902%             passes with 0.10 points
compact skew limit 0.3 ns                   65.323%             setup 0.193 ns in the flow,
                                                                against 0.427 ns at 0.5 ns
==========================================  ==================  ==========================

The grade's synthesized netlist has 352 more cells than a14e3e6's
(39,215 against 38,863), though unit by unit the mended RTL synthesizes to
48 fewer (39,328 against 39,376; the control unit +27, the register unit
+65). The difference comes from synthesizing the flat design, not from the
mends, and the tree alone moved the check by more.

Clock pin slew
--------------

The first sign-off of the low-power revision's new layout (record run,
``--only`` the timing, power and layout checks) failed on the clock pins:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 150.66 ps (at most 150), u_regs.copy_rho_main[6]$_DFFE_PP0P_/CLK; 8 of 7989 pins over

The pin is driven by the ring clock leaf buffer ``clkbuf_leaf_45_ring_clk``,
an ``sg13g2_buf_1`` that the post-tree step left as it was, since the pin
read under its bound of 0.26 ns at the slow corner on placement wires. The
bound is now 0.25 ns: the step sizes up eight leaf buffers, not five, and the
layout reads 58.577% in the floorplan check. The compact part runs the same
step with the same bound and sized up four.

Macro clock slew in the compact part
------------------------------------

The compact part's first record run on its new layout failed on two macro
clock pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lane1.u_acc_q.u_macro/A_CLK 0.7566 ns (at most 0.5952)

On the shallower tree that the 0.5 ns limit gives, the step that clocks the
macros earlier hung nine of the 16 macros on the output net of their lane's
clock gate, an ``sg13g2_slgcp_1``. For this macro the net ran about 425 um,
up to TopMetal1 and back, and the pins read 0.12 ns on placement wires,
where the timing of the step is judged. The step now takes only nets driven
by tree buffers and inverters. The mean skew taken fell from 0.538 to
0.365 ns over the 16 macros, one macro keeps its own nets, and the layout
reads 65.434% in the floorplan check.

Flow figures
------------

Setup and hold slack as the flow's timer reads them on the final layouts,
in ns:

==================  ========  ========
Build               Setup     Hold
==================  ========  ========
base                +0.949    +0.084
grade               +0.712    +0.088
low-power           +0.995    +0.068
compact             +0.247    +0.060
==================  ========  ========

Sign-off's figures of every build are in the record "Release 1.8 runs".
