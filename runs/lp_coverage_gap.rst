Coverage gap of the low-power revision
======================================

Release 1.4's sign-off of the low-power revision covered 99.50% of the RTL's
lines and 96.81% of its branches (395 of 408), against 99.49% and 98.75%
(396 of 401) for metal revision 1, from the same locked testbench. The
coverage reports of that run (``coverage/uncovered.txt`` of ``dcal-lp`` and
``dcal-m1``) list 13 branches for the low-power revision and 5 for metal
revision 1. The 5 are among the 13, so the revision adds 8.

The 8 new branches are the arms of a register's enable in which the enable
is false. The revision gave these registers clock gates that open only when
the enable is true, so with ``scan_en`` low the register is never clocked in
that arm. Metal revision 1 clocks the same registers in every cycle, and the
arm is taken whenever the enable is low. The two saturating counters reach
the arm otherwise only at 2^32 - 1 counts. Every gate takes ``scan_en`` on
its test enable, so the arms are reached in scan shift.

Lines are those of the low-power revision's copy (``build/lp/src/rtl``).

==========================  ==========  ===================================================  ===============================================
Line                        Arm         Code                                                 Derivative's bench
==========================  ==========  ===================================================  ===============================================
``dcal_ctrl.sv:180``        else        ``end else if (extend) begin`` (capture length)      ``shift``
``dcal_ctrl.sv:291``        else        ``if (apply) begin`` (settings in force)             ``shift``
``dcal_ctrl.sv:347``        else        ``end else if (drop && stat_drops != ...)``          ``shift``
``dcal_ctrl.sv:355``        else        ``end else if (cap_skip && stat_cap_skips != ...)``  ``shift``
``dcal_ctrl.sv:363``        else        ``end else if (update_end) begin`` (``UPDATES``)     ``shift``
``dcal_ctrl.sv:442``        else        ``if (mem_req) begin`` (memory request fields)       ``shift``
``dcal_ctrl.sv:457``        else        ``end else if (est_wait && fw_done) begin``          ``shift``
``dcal_regs.sv:595``        else        ``end else if (cfg_arrived) begin`` (main side)      ``shift``
``dcal_ctrl.sv:214``        elsif       ``end else if (due_opened) begin``                   ``full_update``, one-pair capture
``dcal_ctrl.sv:264``        cond_else   ``state <= apply ? CLEAR : IDLE;`` in ``DRAIN``      ``full_update``, ``HOLD`` in the drain
``dcal_regs.sv:349``        cond_then   ``(write_main & blocked) ? RETRY : OK``              ``sweep_end``, writes in reset and resend
``dcal_reset_sync.sv:19``   cond_then   ``test_mode ? rst_in_n : stage[1]``                  ``sweep_end``, main reset in capture mode
``dcal_ring.sv:223``        if          ``end else if (word_written & high_hit) begin``      ``address``, write of a kept high half's word
==========================  ==========  ===================================================  ===============================================

The last five are also uncovered in metal revision 1. They need an update
made due by a capture that ends with its first pair (``MAX_LENGTH`` = 1), a
``HOLD`` that reaches the main domain during the 16-cycle drain before an
update, a main-domain register write while the main domain is in reset or
takes the resend, ``test_mode`` high, and a write of the word whose high
half the node keeps. The ``HOLD`` case sends the write at eight offsets
from 0 to 21 cycles after the last pair of the capture, because its arrival
in the main domain varies with the phase of ``ring_clk``. The update that
``HOLD`` holds back runs when it falls, on the same sums, so the model needs
no change.

The ``shift`` part raises ``test_mode`` and ``scan_en`` for 300 cycles, with
the outputs unchecked, then resets both domains at the minimum length and
runs an update. In the RTL only the gated registers see the shift, and in a
netlist the chains take random data, which the reset clears.

Results
-------

==============================================  =========  ========  =========================================
Design and bench                                Lines      Branches  Run
==============================================  =========  ========  =========================================
low-power revision, locked testbench            99.50%     96.81%    sign-off of ``dcal-lp``, release 1.4
metal revision 1, locked testbench              99.49%     98.75%    sign-off of ``dcal-m1``, release 1.4
low-power revision, derivative's bench with     100%       100%      ``--only bench,coverage``, bench at
the constants set back to 64 bins                                    82928a5
derivative's RTL at 3cacd90, derivative's       100%       100%      ``--only coverage``, bench at 1451fe9
bench
==============================================  =========  ========  =========================================

The run on the low-power revision's RTL left out the check of zero data in
error and busy answers to a kept high half, which that RTL fails (record
"128-bin derivative, first bench runs"). Both runs used temporary copies of
the sign-off configuration with the design description pointed at the
sources under test, and with no coverage exclusion.
