128-bin derivative, useful skew
===============================

The 1024x64 estimate macro reads 0.86 ns later than the 512x64, so the
estimate read leaves 0.63 ns for wire, setup and skew, and the derivative
runs the grade's useful skew step (``grade/useful_skew.tcl``) on the built
tree from its first layout on, with the target at 0.35 ns. The step walks
each macro's clock pin up the tree through buffers to the net with a load
to spare whose arrival lies nearest the target, and takes skew only where
each receiving end keeps 1.05 times it plus 0.1 ns.

Cause
-----

In the first layout at commit 7e24e00 (run record "128-bin derivative,
first layout") the step gave ``est2`` 0.108 ns, and ``est2`` to
``u_update.g_capture[2]`` was sign-off's worst setup end at +0.408 ns. The
chosen net's arrival is read at its own loads, and that net ran far from
the macro's clock pin. Timed on every candidate in turn, the pin read:

.. code-block:: text

   u_est2.u_macro/A_CLK on clknet_8_6_0_clk: earlier by 0.108 ns
   u_est2.u_macro/A_CLK on clknet_leaf_26_clk: earlier by 0.423 ns
   u_est2.u_macro/A_CLK on clknet_leaf_18_clk: earlier by 0.622 ns

Fix
---

With ``skew_by_trial`` set (``b128/settings.tcl``), each pin is connected to
every candidate net, timed with placement parasitics, and keeps the net
whose timed skew lies nearest the target. The first version, at commit
7a45582, took the skew from the arrival at the start of each pin's turn.
On the full RTL it then moved ``est1`` 0.092 ns later than before the step,
because ``est0``, moved first, hung on the trunk net above ``est1``'s subtree
and slowed it by 0.37 ns. From commit 4e22456 a candidate is judged by the
worst error of this macro and of those moved before it, each against its
arrival before the step. Without ``skew_by_trial`` the step chooses as
before, and the grade's clock tree stage rebuilt with the same DEF byte for
byte and the same skew report.

Results
-------

===============================  =================  =================  =================  =================
Run                              est0 earlier (ns)  est1 earlier (ns)  est2 earlier (ns)  Setup after tree
===============================  =================  =================  =================  =================
estimate, 7e24e00                0.276              0.269              0.108              +0.292
trial, 7a45582                   0.236              0.427              0.423              +0.462
trial on the full RTL, 7a45582   0.361              −0.092             0.385              +0.109
worst error, f49c4de             0.444              0.366              0.302              +0.567
===============================  =================  =================  =================  =================

The first two rows are the RTL without the update engine's patch, the last
two the full RTL on the fixed outline. Setup after the tree is the flow's
worst slack at the slow corner after the tree stage's repair. The worst path
on each side of the skewed pins in the last run, on the built tree with
placement parasitics, before repair:

==================  ===========  ===========  ==============================================================
Side                Before (ns)  After (ns)   Worst path after
==================  ===========  ===========  ==============================================================
setup into          +5.321       +5.260       ``u_update.est_we[1]`` to ``u_est1`` A_WEN
setup out           +0.176       +0.460       ``u_est1`` A_DOUT[12] to ``u_cancel.gp_i[4]``
hold into           −0.825       −0.532       ``u_update.g_pins[2].data[35]`` to ``u_est2`` A_DIN[35]
hold out            +2.430       +2.275       ``u_est0`` A_DOUT[0] to ``u_update.g_capture[0].word[0]``
==================  ===========  ===========  ==============================================================

The largest skew, 0.444 ns at ``est0``, needs 0.566 ns at the receiving
ends, which keep 5.260 and 2.275 ns. It lies above the plan's 0.4 ns
because the nets next to it on ``est0``'s path gave 0.161 and 0.600 ns. Once
``est0``'s error of 0.094 ns sets the worst error, ``est1`` and ``est2`` take
the first candidate that keeps it. Here those were also the nearest to the
target. From commit df7c0c1 on, such a tie goes to the candidate with the
smaller error at the macro itself, which chose the same nets here. Sign-off's slack check of the final layout of the
last run passed in ``func``, ``shift`` and ``capture`` at every corner:

=================================  =====================  =====================
Sign-off                           7e24e00 (estimate)     f49c4de (worst error)
=================================  =====================  =====================
setup, ``func`` slow               +0.408 ns              +0.650 ns
worst setup end                    ``est2`` to            ``est1`` to
                                   ``u_update``           ``u_cancel.gp_i[4]``
hold, worst mode and corner        +0.092 ns              +0.091 ns
=================================  =====================  =====================

Not checked: the clock report of the derivative, which gives the estimate
macros' skew apart, since the derivative has no views yet to take its
parasitics from.
