128-bin derivative, sign-off
============================

The derivative's record run signed off its final layout with every check,
the kit's extra DRC rules included, and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/dcal_b128.toml --record --out build/signoff/dcal_b128

The layout is that of ``make b128`` at commit b15142a, with RTL frozen at
a02b3aa; the later commits up to 1740e3c rebuild it with the same final DEF
(sha256 3c32c52c...). The run took 51 minutes, 50 of them in DRC.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3037 s
   PASS  lvs          12 of 12 items passed, 899 s
   PASS  slack        63 of 63 items passed, 211 s
   PASS  power        4 of 4 items passed, 525 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dcal-b128: 30 passed; not applicable: frozen, levels, faults, record

==============================  ==========================================================
Figure                          Result
==============================  ==========================================================
setup, slow corner, ``func``    +0.656 ns, ``u_est1.u_macro/A_DOUT[46]`` to ``u_cancel.gp_q[14]``
hold, fast corner               +0.092 ns, ``u_lane1.wr_en_q`` to ``u_lane1.u_acc_q.u_macro/B_MEN``
shift and capture, slow         +16.27 ns setup, reset recovery +15.68 ns, removal +0.144 ns (fast)
port skew, ``clk``              0.207 ns (at most 0.5)
static drop                     VDD 0.042%, VSS 0.066% (at most 3%)
power                           35.30 mW over the 694,647 ns workload run
goals                           sample rate 100, update 1,310 cycles, die 6,577,254 um²
DRC                             862 rules of the kit's deck, no marker
RTL against the netlist         82 of 82 outputs, 8,115 of 8,584 registers proved
coverage, mutants               100% of lines and branches, 28 of 30 and 19 of 20 caught
==============================  ==========================================================

The setup path is the estimate read, as the plan's budget expected: the
1024x64 macro's clock to output, with the macros clocked 0.46 to 0.51 ns
before their capture registers on the final layout. Of the 8,584
registers, 469 rest on the check's 20,000 random cycles, not on a proof:
296 in the canceller's multiplier stages, 113 in the update engine, 54
among the alignment unit's squares and pair address, and 6 in the lanes
(``build/signoff/dcal_b128/rtl/points.txt``). The DRC density rules were not checked. The three surviving mutants
are listed in the record "128-bin derivative, first bench runs".
