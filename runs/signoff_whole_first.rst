First whole sign-off with the testbench
=======================================

Once the testbench passed on the RTL, the base revision was signed off
whole, from the layout of ``make layout`` at commit 3135d79 (RTL frozen at
be8eca4), with ``signoff run signoff/dcal.toml --out build/signoff/dcal
--record``. It took 31 minutes on the machine's 15 cores, most of it in DRC
with the kit's extra rules, and gave the verdict SIGNOFF PASS.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_update_cycles=1048 synth_cells=38461 die_area_um2=4.5728e+06
            core_area_um2=4.3861e+06 cell_area_um2=9.2418e+05 wire_length_um=3.7573e+06 power_mw=50.512
            period_ns=8.7 setup_slack_ns=0.89272 hold_slack_ns=0.009678
   SIGNOFF PASS dcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power of the workload run is 50.5 mW (internal 40.7, switching 9.8,
clock 9.6, macros 11.4, leakage 0.015), at the typical corner without glitch
power. The static drop, with the supplies fed over the 43 TopMetal1 pin
shapes of each rail, is 0.76 mV on VDD (0.06%) and 0.03% on VSS. The check
feeds every pin shape ideally, so the figure leaves out the drop in the
top's grid, which shares the 3% of the specification.

The mutant check of this run left five survivors (26 of 30 and 19 of 20
caught). Two were then killed by new checks in the ``resets`` run (a
configuration acknowledge answered before the main domain took the value,
and capture counts that survive ``rst_n``), which gave 28 of 30 and 19 of 20
at commit 393da8f. The other three change nothing that the specification
defines at the ports.

Fast-corner hold has only 10 ps of slack in both modes. It passes, but the
next layout should keep a larger routed hold margin.
