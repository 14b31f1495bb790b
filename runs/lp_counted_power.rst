Low-power re-spin, counted power
================================

The low-power revision must draw at most 0.85 times metal revision 1's
power at the released workload, both taken on one basis that puts every
kind of power at the typical Liberty's energies for the workload run's
activity. With the macro clock pins counted, sign-off's per-instance figures
give metal revision 1 83.74 mW and the revision 73.39 mW, and the layout
tool's give 75.71 and 67.57 mW (record "Phase energies of the workload
run"). Nearly all of the difference lies in the register clock pins, which
sign-off takes at about twice the layout tool's figure (11.21 against 5.42
mW in the revision, 16.73 against 8.74 mW in metal revision 1). This record
settles which of the two agrees with the Liberty.

Register clock pins by hand
---------------------------

Both released netlists hold three flop kinds: ``sg13g2_sdfrbpq_1`` (7,648
in the revision, 7,694 in metal revision 1), ``sg13g2_sdfrbpq_2`` (334 and
284) and ``sg13g2_dfrbp_1`` (92 and 96, all of them spare flops). One
register of each kind was worked from the typical Liberty. The clock pin's
transition is the timer's at the typical corner with the typical SPEF and
propagated clocks (``scripts/clock_pin_slew.tcl``, 0.044 ns rising and
0.036 ns falling on average over the revision's registers, 0.071 ns at
most). In ``func`` every edge comes with ``SCE`` low and ``RESET_B`` high,
so the energy of an edge is that of the group for the register's state.
The edges that load a change are counted from Q's toggles, and the others
are split between holding high and holding low by Q's high time. A state
with D unlike Q has no group of its own in ``sg13g2_sdfrbpq_1`` and takes
the group without a condition, as the timers do.

At 0.048 ns the Liberty gives 10.71 fJ rising and 10.71 fJ falling for a
register that holds high, and 10.46 and 10.35 fJ for one that holds low,
about 21.4 fJ a clock cycle, or 2.46 uW at one edge a cycle of 8.70 ns.
Figures in uW, from ``make power-clock-pins-lp`` and ``make
power-clock-pins-m1`` at commit a308f75 on the release 1.5 layouts (whole
workload run, seed 1, typical corner). The sign-off column is sign-off's
per-instance power less the layout tool's figure with the clock pin held
still, as in the power split. Edges are clock edges a cycle of 8.70 ns, fJ the
Liberty's energy of one clock cycle at the pin, and the last three columns
are in uW.

================  ========================  =========  =======  =======  =====  ======  ====  =====  ======  ========
Build             Register                  Kind       Rise ns  Fall ns  Edges  Q high  fJ    Hand   Layout  Sign-off
================  ========================  =========  =======  =======  =====  ======  ====  =====  ======  ========
revision          ``u_regs.acc_ack``        sdfrbpq_1  0.048    0.040    1.000  0.238   21.4  2.462  2.465   4.065
revision          ``u_align.chips_d2[12]``  sdfrbpq_2  0.048    0.038    1.000  0.488   21.6  2.483  2.642   4.660
revision          ``spare_g00_dfrbp_0``     dfrbp_1    0.002    0.002    0      0       21.7  0      0       0
metal revision 1  ``u_regs.acc_ack``        sdfrbpq_1  0.030    0.025    1.000  0.238   21.6  2.479  2.482   4.091
metal revision 1  ``u_align.i_ll[1]``       sdfrbpq_2  0.045    0.038    1.000  0.000   21.3  2.449  2.448   4.941
metal revision 1  ``spare_g00_dfrbp_0``     dfrbp_1    0.002    0.002    0      0       21.7  0      0       0
================  ========================  =========  =======  =======  =====  ======  ====  =====  ======  ========

The layout tool agrees with the Liberty to 0.2% where the register holds its
value. For ``u_align.chips_d2[12]``, which loads a change at 49% of its
edges, the tool is 6% above the hand figure. The tool weighs the states by
the pins' duties, while the hand figure takes the loading edges from Q's
toggles, and the two differ most for such a register (not traced further).
Sign-off reads 1.65 to 2.0 times the Liberty's energy for both working
kinds, in both builds. The spare flops have their clock pins tied low and
draw no clock pin power in either tool.

The settled basis is therefore the layout tool's per-instance power with
the macro clock pins counted, 75.71 mW for metal revision 1 and 67.57 mW for
the revision. Sign-off's register clock figure is listed in
``signoff/pending`` as ``register-clock-power``, a tool row, beside the
undercounted macro clock pins of ``lp-power-goal``.

Split on the counted basis
--------------------------

``make power-split-lp`` and ``make power-split-m1`` now also write
``counted.txt``, the layout tool's per-instance power of the whole run with
each macro's clock pins taken from the bench's edge counts at the typical
Liberty's energies, by kind, by unit and by clock source. Registers are
grouped by the clock gate or clock root that drives them through the tree,
and each group carries the tree cells between it and its source. Figures in
mW from those targets at commit a5f8916 on the release 1.5 layouts.
Metal revision 1's split was rerun from the bench up at that commit. The
revision's was rerun from the bench up at 288f47d, with a ``split.txt``
identical to the release run's, and its ``counted.txt`` was then written
from it at a5f8916.

=======================  ================  ==================
Kind                     Metal revision 1  Low-power revision
=======================  ================  ==================
lane accumulator macros  35.581            35.583
estimate macros          7.251             7.181
hit count macro          1.605             1.605
clock tree cells         9.694             6.027
register clock pins      8.735             5.422
register data            8.209             6.987
logic                    2.687             2.707
repair and port buffers  0.964             1.190
hold delay cells         0.921             0.736
clock gates              0.058             0.133
all                      75.705            67.571
=======================  ================  ==================

The revision's registers take 2,170 clock edges a cycle at 2.499 uW each.
Its largest clock sources, with their edges a cycle:

=================================  =====  ======  =====  =====  ========
Source                             Bits   Edges   Pins   Tree   Tree
                                                  mW     cells  mW
=================================  =====  ======  =====  =====  ========
``clk`` root                       440    440.0   1.091  185    1.759
``u_cancel.u_gate``                925    379.2   0.940  266    0.769
each lane's ``u_gate`` (six)       375    168.3   0.422  68 to  0.320 to
                                                         99     0.379
``u_align.u_square_gate``          202    82.7    0.208  87     0.264
``ring_clk`` root                  267    58.1    0.144  61     0.209
``u_align.u_pair_gate``            112    45.9    0.115  38     0.148
``u_align.u_drive_gate``           66     27.0    0.068  20     0.061
``u_update.u_engine_gate``         391    25.8    0.064  98     0.057
all 7,982 registers                       2169.8  5.422  2,749  5.666
=================================  =====  ======  =====  =====  ========

The 47 tree cells above the gates and at the macros take 0.361 mW. On the
``clk`` root, ``lane_bus`` (64 bits), ``u_probe``, the chip delay of
``u_align``, ``u_hits`` (115 bits) and the remaining registers of
``u_update``, ``u_ctrl`` and ``u_regs`` take an edge in every cycle. On
``ring_clk`` the copies of ``u_regs`` take one in every ring cycle.

Estimates
---------

The goal is at most 0.85 times metal revision 1 on this basis, so the
revision must shed 3.22 mW, and the measures are sized to cover 1.5 times
that, 4.83 mW. Each estimate comes from the revision's split. The gates
(``make power-estimates-lp``, ``scripts/gate_estimate.py``) take away the
edges that a gate would stop at 2.499 uW each, and the tree cells that
drive only the gated registers in the same share, less the new gates at
1.96 uW each (the mean of the layout's 68). A gate on the read data lets
through one load for each macro read that the registers carry (the lanes'
284 and the hit counter's 526 reads beside the 26,000 pair reads), a gate on
``u_hits`` is taken as open as often as a lane's gate (45% of cycles), and
the registers of ``u_ctrl`` and ``u_regs`` are taken to load at most once
for every toggle of their bits, one gate to each register group.

Forwarding replaces the data of 1,201 of every lane's and the hit
counter's 26,000 pair reads (4.6%). ``make power-forwarding`` counts them on
metal revision 1's RTL in the same workload run with a monitor bound to
every lane and to the hit counter (``tests/power/forward_reads.sv``), which
counts a pair read as replaced when the pair reaches the adder with
``take_sum`` or ``take_fwd`` set. A read of the lane macro takes 26.01 pJ
and of the hit count macro 14.19 pJ against nothing for an edge with the
port off, and a lane makes two reads for each pair.

============================================  ==========  =====================
Measure                                       Estimate    Basis
                                              (mW)
============================================  ==========  =====================
a) gate on ``lane_bus``                       0.218       64.0 to 1.7 edges a
                                                          cycle, 12 tree cells
a) gate on ``sel_d1`` to ``sel_d3``           0.020       9.0 to 0.2 edges
a) gate on ``hit_bus``                        0.037       16.0 to 0.1 edges
a) gate on ``u_hits``                         0.205       115 to 51.6 edges,
                                                          17 tree cells
a) gates on ``u_ctrl`` and ``u_regs``         0.252       92.6 to 0.7 edges, 37
registers that change under an enable                     tree cells, 50 gates
b) no macro read where forwarding replaces    0.709       1,201 pair reads in
it                                                        each lane (two
                                                          macros) and in the
                                                          hit counter
c) hold delay cells off the ports             at most     0.736 mW in all, of
                                              0.249       which 0.487 at the
                                                          ports
c) repair buffers off the ports               at most     1.190 mW in all, of
                                              1.108       which 0.082 at the
                                                          ports
d) clock tree built for power                 1.5         placeholder for the
                                                          tree trial
sum                                           4.30        at most, with (c) in
                                                          full
============================================  ==========  =====================

The hold cells at the ports meet the interfaces' hold budgets and stay.
The rows of (c) are bounds, since which of the other hold cells and repair
buffers could go needs a layout trial. Even with every one of them gone the
sum falls short of 4.83 mW, so the further causes below are named from the
split, largest first:

=========================================  =====  ===========================
Cause                                      mW     From the split
=========================================  =====  ===========================
the six lanes' gated registers and tree    4.62   168.3 of 375 edges a cycle
                                                  each (45%), the forwarding
                                                  and delayed sums clocked
                                                  with every other register
register data of the lanes, ``u_align``    6.24   lanes 3.58, ``u_align``
and ``u_cancel``                                  1.81, ``u_cancel`` 0.84
``u_cancel``'s gated registers and tree    1.71   379.2 of 925 edges a cycle
the ``clk`` root's tree and remaining      2.0    185 tree cells at 1.759 mW
always-clocked registers                          for 440 registers, of which
                                                  181 (0.447 mW of clock
                                                  pins) stay after (a)
tree above the gates and at the macros     0.361  47 cells
=========================================  =====  ===========================

The goal check
--------------

``make lp-power-goal`` takes both builds' ``counted.txt`` from one make run
and passes when the revision draws at most ``PW_GOAL_RATIO`` (0.85) times
metal revision 1. Both files must carry the same basis line (the workload
run and seed, ``func``, the typical Liberty and the functional constraints
with their drivers and loads), or the check fails. Before the real figures
it must pass a copy of the revision's file with the figure set to 1.000 mW
and fail a copy without the figure's line. On the release 1.5 layouts, at
commit aca4a50:

.. code-block:: text

   pass the revision draws 1.000 mW against 0.85 x 75.705 = 64.349 mW (-63.349 mW, 1.3% of metal revision 1)
   FAIL build/power/lp/counted_cut.txt: 0 counted whole-run figures and 1 basis lines, one of each expected
   FAIL the revision draws 67.571 mW against 0.85 x 75.705 = 64.349 mW (+3.222 mW, 89.3% of metal revision 1)

The goal therefore fails by 3.22 mW and stays open in ``signoff/pending``
as ``lp-power-goal``, a tool row while sign-off's power check is unchanged.

Not checked
-----------

The revision's phases were not rerun after its split, and metal revision
1's and the revision's phase figures stand as in the record "Phase energies
of the workload run". Only one register of each kind was worked by hand.
The estimates of (a) and (b) were not tried in RTL or layout, the bounds of
(c) need a layout trial, and (d) waits for the tree trial. The slow and
fast corners were not split.
