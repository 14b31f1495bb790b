130 MHz grade, useful skew
==========================

The ``est`` read path has 0.51 ns at 7.69 ns before setup and wire, so the
clock tree's spread at its capture registers decides it. The grade's first
clock tree at commit e30c8cc, built and repaired without skew, left it as
the only failing end:

.. code-block:: text

   slow setup WNS -0.003 ns, TNS -0.003 ns
   u_cancel.gm_q[9]$_DFF_P_/D (sg13g2_sdfrbpq_2)    8.89    8.90    0.00 (VIOLATED)

The three ``est`` macros sat on leaf nets with the capture registers'
latency (1.95 to 1.98 ns against a mean of 1.964 ns at the 256 capture
registers). ``grade/useful_skew.tcl`` now runs on the built tree ahead of
repair. It finds the macros by master and their clock pins by the tree's
clock nets, finds every register that their outputs reach (all 256 lie in
``u_cancel`` and ``u_update``, and the step stops otherwise), and moves each
clock pin up the tree, through buffers only and never past a clock gate or
the port's buffer, to the net whose arrival lies nearest 0.4 ns earlier and
that has a load to spare under the fanout limit of 8. The skew allowed is
what leaves each receiving end 1.05 times the skew plus 0.1 ns: setup into
the macros, which loses it, and hold at the capture registers, which loses
it too.

===================  ======================  ==================  ===================  =======
Clock pin            Net before, after       Arrival before      Arrival after        Earlier
===================  ======================  ==================  ===================  =======
``u_est0`` A_CLK     leaf_115, 7_4_0         1.951 ns            1.678 ns             0.274
``u_est1`` A_CLK     leaf_105, 7_3_0         1.950 ns            1.662 ns             0.288
``u_est2`` A_CLK     leaf_266, 7_10_0        1.978 ns            1.681 ns             0.297
===================  ======================  ==================  ===================  =======

The worst path on each side of the skewed pins, on the built tree with
placement parasitics, before repair:

==================  ===========  ===========  ==========================================================
Side                Before (ns)  After (ns)   Worst path after
==================  ===========  ===========  ==========================================================
setup into          +4.970       +4.841       ``u_update.est_we[1]`` to ``u_est1`` A_WEN
setup out           −0.003       +0.232       ``u_est0`` A_DOUT[41] to ``u_cancel.gm_q[9]``
hold into           −0.878       −0.623       ``u_update.est_wdata[189]`` to ``u_est2`` A_DIN[61]
hold out            +2.149       +2.084       ``u_est2`` A_DOUT[62] to ``u_update.g_capture[2].word[62]``
==================  ===========  ===========  ==========================================================

The skew allowed was 1.951 ns. The largest skew taken, 0.297 ns, needs
0.412 ns at the receiving ends, which kept 4.841 ns and 2.084 ns. Hold into
the macros is negative before any repair, as in every revision, and the
skew improves it by the same amount. The stage then repaired setup and hold
at both corners, with ``scan_en`` and ``test_mode`` free so that shift paths
get hold repair too.

============================  ============  ============
After the tree stage          No skew       Skew
============================  ============  ============
setup WNS, slow               −0.003        +0.232
hold WNS, fast                +0.100        +0.100
standard cells                52,434        52,377
============================  ============  ============

The next tap up was not taken, since its arrival lay further from the 0.4 ns
target. Later clock at the capture registers was not tried, because it
would take its time from the canceller's ``gm_sum`` multiply and from the
scan shift hold of each delayed flop.

Sign-off of the routed grade at the same commit read +0.279 ns of setup on
the same ``est`` read end and +0.095 ns of hold at the fast corner in
``func``, and the ``shift`` and ``capture`` modes passed (see "130 MHz grade,
closure").
