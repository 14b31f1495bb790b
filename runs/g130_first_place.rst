130 MHz grade, first placement
==============================

The first placement of the 130 MHz grade ran at commit e30c8cc: metal
revision 1's RTL synthesized with ``clk`` at 7.69 ns (38,863 cells, 7,978
flops), the drive bus revision's pin table, scan flops and chains, clock
gates, 5% derates, 0.26 ns uncertainty and ideal clocks. Each timing budget
row of the plan was measured by ``scripts/budget_rows.tcl`` on the placed
database at the slow corner.

Synthesis at 7.69 ns first read no clock at all. The drive bus revision's
constraints source the base file from another folder, which synthesis may
not read, so the period and every port delay were dropped with a warning,
and the placed design missed by 5.09 ns in the update engine's divider.
Synthesis now reads the base constraints at the grade's period, and the
grade's sum includes the constraint file that synthesis reads.

The first placement with the clock then missed by 0.18 ns in one stage,
the canceller's 8 × 17 multiply from ``gm_q``:

.. code-block:: text

   0.63    0.63 ^ u_cancel.gm_q[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.59    1.22 v _35555_/Y (sg13g2_inv_1)
   0.48    1.70 ^ _56441_/Y (sg13g2_inv_1)
   ...
   0.19    7.24 v _58327_/Y (sg13g2_xnor2_1)
   0.00    7.24 v u_cancel.m2_lo[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.18   slack (VIOLATED)

Of its 7.24 ns, 1.7 ns went to the flop and the first two inverters of
``gm_q[0]``'s fanout, which nothing had driven or sized yet, because the
base flow repairs nets only after the clock tree. The logic after them took
5.5 ns. The grade's placement therefore drives and sizes its nets before
its timing report (``place_repair`` in the grade's settings). With that,
every stage meets 7.69 ns with the scan flop's setup and before any useful
skew, so no stage was cut in the RTL.

=============================  ==================  ==================
Row (worst setup slack, ns)    Nets not repaired   Nets repaired
=============================  ==================  ==================
``est`` read to ``u_cancel``   +0.183              +0.193
``est`` read to ``u_update``   +0.132              +0.178
firmware read data             +1.271              +1.526
``acc`` read to capture        +1.495              +1.495
register to ``est`` inputs     +5.125              +5.107
register to ``acc`` inputs     +5.011              +5.943
drive pin to register          +2.348              +2.348
probe register to pin          +2.459              +2.459
observation pin to register    +2.002              +2.002
into ``u_align``               +0.034              +0.230
into ``u_cancel``              −0.180              +0.211
into ``u_lane``                +0.538              +0.354
into ``u_hits``                +1.780              +1.984
into ``u_update``              +0.481              +0.276
into ``u_ctrl``                +0.686              +0.759
into ``u_regs``                +3.074              +3.122
into ``u_probe``               +1.532              +1.647
setup WNS                      −0.180              +0.178
utilization over the core      57.3%               57.8%
=============================  ==================  ==================

The unit rows give the worst path from any flop to that unit's flops. The
left column comes from a scratch run of the same commit with
``place_repair`` set to 0, and the right one from the grade's build. With
ideal clocks the ``est`` read rows hold only +0.13 to +0.19 ns, so the
clock tree's spread at the capture registers decides them (see "130 MHz
grade, useful skew").

No clock tree, hold repair or routing was part of these runs.
