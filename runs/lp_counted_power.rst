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
