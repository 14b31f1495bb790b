130 MHz grade, closure
======================

The grade's first complete layout at commit e30c8cc went from synthesis to
GDS in one pass (``make grade``, under a minute of layout at 8 threads):
placement with its nets repaired, the clock tree with the useful skew at the
``est`` macros, global routing without overflow, detailed routing, the
routed repair on extracted wires at both corners, fill and GDS. Its whole
sign-off (``signoff run signoff/dcal130.toml``, 35 minutes with the kit's
extra DRC rules) passed every check but the record, which had no row yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 245 s
   PASS  slack        63 of 63 items passed, 156 s
   PASS  rtl          7 of 7 items passed, 537 s
   PASS  lvs          12 of 12 items passed, 742 s
   PASS  drc          3 of 3 items passed, 2110 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dcal130: run once with --record, and commit it
   SIGNOFF FAIL dcal130 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The routed repair left one violation of the router's own checker, a loose
patch of zero size on TopMetal1 on ``u_lane5.read_i[13]``, after six
rounds. The repair stage now routes again the nets that the checker names
and checks once more, which cleared it. The base settings never reach that
step, and the three released revisions rebuild byte for byte.

======================================  =================  ======================
Figure                                  Metal revision 1   130 MHz grade
======================================  =================  ======================
``clk`` period                          8.70 ns            7.69 ns
setup, ``func`` slow                    +0.924 ns          +0.279 ns
hold, worst mode and corner             +0.087 ns          +0.087 ns (``shift``)
hold, ``func`` fast                     not listed here    +0.095 ns
firmware read data path                 +0.924 ns          +0.853 ns
standard cells placed                   not listed here    53,206
cell area                               0.941 mm²          0.939 mm²
utilization over the core               59.4%              59.3%
wire length                             3.791 m            3.785 m
power at the workload                   50.67 mW           53.33 mW
static IR drop                          not listed here    0.05%
clock latency and skew, ``clk`` slow    not listed here    1.878 ns, 0.291 ns
router and deck violations              0                  0
======================================  =================  ======================

The metal revision 1 column is release 1.2's sign-off. Power rises by 5%
and not by the clock's 13%, because the workload run is only 6% shorter
(517 against 552 us): its register traffic runs on ``ring_clk``, which
stays at 40 ns. The energy of the run is about the same (27.6 against
28.0 uJ).

The firmware read data path, from ``u_ctrl.read_wait`` to
``u_ctrl.mem_rdata``, would have read about −0.09 ns at 7.69 ns in release
1.2's layout. There its select reached the 64 bits through nine buffers in
series, which synthesis had built before placement, 2.5 ns in all. In the
grade, whose nets are driven and sized at placement, the same select passes
two buffers (0.9 ns). The long wire after the first mux stage, a
``nand3_1`` that takes 1.38 ns, remains. The RTL is metal revision 1's, so
the capture cycle is unchanged, and sign-off's ``rtl`` and ``equiv`` checks
compare the grade's netlist with that RTL and with the grade's synthesis.

Not run in this sign-off: the DRC density rules, the stricter antenna
deck, flat timing at the top and dynamic IR drop. The clock power
estimate rests on a run without cell delays.
