Scan capture mode
=================

Scan capture (``test_mode`` = 1, ``scan_en`` = 0, both clocks from the
tester at 40 ns) was timed in no mode until now, although the locked limits
bind it to the 40 ns clocks and the 16 ns port budgets of shift, with an
sg13g2_buf_4 driver and 20 fF load. A third mode, ``capture``, was added to
the sign-off configurations of both revisions, with constraints of its own
arranged as those of shift. They differ from shift only in the scan enable,
held at 0, so that every flop loads its functional input and every clock
gate follows its enable.

With ``test_mode`` at 1 the resets bypass their synchronizers. The tester
moves each reset on the edges of its own clock, so both stay plain inputs
with the 16 ns budget, and recovery and removal are timed from the pin to
every flop that it clears. The crossings between ``clk`` and ``ring_clk``
keep the bounds that all three modes read.

Reset crossings
---------------

Without an entry for the test modes, the crossings check failed in capture
on the two paths by which a reset pin, through the bypass, reaches the
other domain's copy of it:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 39 s
           fail unlisted/capture: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
           u_regs.u_ring_reset_sync.stage[0] (clk), rst_n (clk) to u_regs.u_main_reset_sync.stage[0] (ring_clk).

A reset entry that names only the pins fails as well, because the raw reset
now clears every flop of its domain directly:

.. code-block:: text

   fail reset/rst_n#2: in mode capture, rst_n to u_align.drv_valid_r: stage 1 of 2 (u_align.drv_valid_r)
   must feed one flip-flop of its own clock and nothing else, ...

Each pin therefore has an entry of the reset scheme for ``shift`` and
``capture`` whose ``to`` names the two-stage copy in the other domain.
Sign-off verifies those entries in capture, so the scheme ``other``, which
is taken on its reason alone, was not needed. The clears inside each
domain are timed as recovery and removal, not listed as crossings.

Results
-------

The mode was first timed by ``signoff run ... --only
slack,clocks,electrical,sdc,constrained,exceptions,crossings`` on the
layouts that ``make layout`` and ``make eco`` rebuilt at commit d2e5251,
whose base DEF is byte for byte the one from before the change. Every group
passed in both revisions. After the recorded figures were renewed, whole
sign-offs of both revisions with the release bars at commit a2a5c12 gave
the same figures:

.. code-block:: text

   SIGNOFF PASS dcal: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dcal-eco: 31 passed; not applicable: lock, levels, faults

The capture items of the base revision:

.. code-block:: text

   recovery/capture/slow_1p08V_125C  17.117 ns, rst_n to u_update.fw_stage[0]$_DFF_PP0_/RESET_B
   setup/capture/slow_1p08V_125C     16.128 ns, ring_in_data[60] to u_ring.ring_out_data[12]$_DFF_PP0_/D
   output_setup/capture/slow_1p08V_125C  21.14 ns, u_update.weight_q[2]$_DFF_P_/Q to scan_out[4]
   removal/capture/fast_1p32V_m40C   0.1996 ns, rst_n to u_rst_core.stage[1]$_DFF_PN0_/RESET_B
   hold/capture/fast_1p32V_m40C      0.096773 ns, u_lane2.sum_i[19]$_DFF_P_/Q to u_lane2.u_acc_i.u_macro/B_DIN[19]
   output_hold/capture/fast_1p32V_m40C  0.16398 ns, u_ring.ring_out_data[41]$_DFF_PP0_/Q to ring_out_data[41]

=======================================  ==============  ==================
Capture figure                           Base revision   Drive bus revision
=======================================  ==============  ==================
setup, slow                              +16.128 ns      +16.128 ns
worst register to register setup, slow   +30.543 ns      +30.543 ns
recovery, slow                           +17.117 ns      +17.116 ns
hold, fast                               +0.097 ns       +0.097 ns
removal, fast                            +0.200 ns       +0.200 ns
=======================================  ==============  ==================

The register to register figure is the worst endpoint of sign-off's slack
table whose worst path starts at a register (a ring domain path at 40 ns).
The worst setup is the ring input budget, as in shift. Hold at the fast
corner is +67 ps over the block's aim of +30 ps, so no repair was needed.
``make worst-paths`` on the whole sign-offs lists the same ten hold ends at
the fast corner in capture as in ``func``, in both revisions. Nine are lane
registers driving their accumulator macro through delay cells, and one is
the update engine's write data into ``est2``. The first two, with the
timer's own reading second:

.. code-block:: text

   +0.097 (+0.088 here)  u_lane2.sum_i[19]$_DFF_P_ -> u_lane2.u_acc_i.u_macro
           through hold18018 (sg13g2_dlygate4sd2_1), hold18019 (sg13g2_dlygate4sd3_1)
   +0.099 (+0.091 here)  u_lane0.sum_q[17]$_DFF_P_ -> u_lane0.u_acc_q.u_macro
           through hold17992 (sg13g2_dlygate4sd2_1), hold17993 (sg13g2_dlygate4sd3_1)

The data paths of capture are those of ``func`` at a longer period, and the
flow already repairs hold with ``scan_en`` and ``test_mode`` live, which
covers the removal checks through the bypass.

Adding the mode moved three recorded figures, which were renewed by
``--record`` runs of the timing groups before the whole sign-offs:

=====================  ======  ======
Figure (both)          Before  After
=====================  ======  ======
timed_endpoints        35,754  53,631
excepted_endpoints     1,646   2,466
exceptions             18      20
=====================  ======  ======

Not checked
-----------

The crossings check does not search ``shift`` ("mode shift only shifts scan
chains, and was not searched"), so the test-mode entries are verified in
capture only. Capture is timed at the tester's 40 ns, not at the functional
clock. No simulation applies a capture pulse (``make scan-sim`` only
shifts), no pattern set was generated, and no hand-off view holds the
capture constraints. The whole sign-offs ran in the working checkout, not
in a clean one, and the project's own checks that ``make signoff`` runs
(scan shift, known outputs, floorplan, global routing stop, the revision's
checks and the views) were not run again, because no layout changed. The
pin orders were rebuilt for the ``rebuilt`` check.
