Release 1.8 runs
================

Release 1.8 is commit d4802b5, the RTL mends of every build with their
layouts (record "RTL mends, layouts"). A clean clone of it, beside the
locked limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

for 145 minutes (23:24 to 01:49 UTC), with only the layout pictures and the
interface slack note made beside it, in other folders. It rebuilt the three revisions, the 130 MHz grade, the low-power revision,
the 128-bin derivative and the compact revision from the RTL, and ran the
project's own checks (scan shift, known outputs after reset, the floorplan
check, the overflow guard, the checks of each revision, the spare maps, the
grade's resend edges, the low-power revision's lockstep with metal revision
1 and its gate proof, the compact revision's gate proof, the pin orders, the
views with their LEF checks, the clock reports, the grade's budget rows and
the derivative's checks). It ended on the two counted power checks:

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-b128: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-compact: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed      (each of the seven)
   pass the revision draws 62.042 mW against 0.85 x 74.571 = 63.385 mW (-1.343 mW, 83.2% of metal revision 1)
   FAIL the revision draws 63.411 mW against 1.00 x 62.042 = 62.042 mW (+1.369 mW, 102.2% of the re-spin)

The low-power revision's goal passed. The compact revision's counted power
check failed, as it is listed in ``signoff/pending`` as
``compact-power-check``, after its copy 1 mW over the re-spin's figure had
failed first, as it must. It is the last step, so ``make`` ended with exit
status 2 there and nothing was left undone.

The final DEFs of all seven builds equal those that main's build folder
made for the record runs (sha256 a53a5c38..., f56a50a4..., 9a48a512...,
fc2c8824..., cf5a1053..., 67c94c7c..., 1b8628be...), so the recorded
figures and the layout pictures are those of the release. Sign-off's
figures:

==================  ========  ========  ===========  ==========  ========  ========
Build               Setup     Hold      Worst port   IR drop     Power     Mutants
==================  ========  ========  ===========  ==========  ========  ========
``dcal``            +1.024    +0.090    +2.072       0.050%      49.42     29, 19
``dcal-eco``        +1.024    +0.090    +1.223       0.050%      49.51     29, 19
``dcal-m1``         +1.024    +0.090    +1.220       0.050%      49.53     29, 19
``dcal130``         +0.766    +0.055    +1.348       0.054%      52.11     29, 19
``dcal-lp``         +1.317    +0.093    +1.341       0.056%      33.83     29, 17
``dcal-b128``       +0.690    +0.076    +1.996       0.059%      34.62     28, 19
``dcal-compact``    +0.576    +0.052    +1.227       0.036%      35.21     29, 17
==================  ========  ========  ===========  ==========  ========  ========

Setup is ``clk``'s at the slow corner, hold the worst of every mode at the
fast corner (the grade's a removal from ``ring_rst_n`` in ``shift``), the
worst port the slowest of drive in, observation in and probe out in
``func`` (interface slack note, written by ``make slack-note`` from this
run's sign-off folders), IR drop the worse rail, power sign-off's in mW, and
mutants those caught of 30 in all and of 20 in the control logic. Every
build keeps the block's aim of +30 ps of hold. The compact revision's
floorplan check read 63.7% placed, 65.2% with the tree and 65.4% routed,
against a bound of 65.55%.

Earlier release run
-------------------

A release run of 6581579, which differs from d4802b5 only in the reasons of
``signoff/pending``, started at 22:49 UTC beside CI, three DRC runs with the
kit's extra rules and a power run of every build. The machine ran out of
memory during the base's sign-off, the kernel ended one of its processes,
and ``make`` stopped with ``Killed`` after the layouts and the project's
checks had passed. The other runs were stopped, and the release run of
d4802b5 ran alone. The DRC runs with the extra rules were lost with them and
were not run again.

CI
--

CI from a clean clone of 6581579 passed 28 steps in 27 minutes (1,626 s),
beside the first release run and the other runs.

Not run
-------

Not run on the layouts of release 1.8: the DRC density rules, the kit's
extra DRC rules (which sign-off leaves out of a release run of this size),
the view check of the timing models (``make view-check``), flat timing at the top, and dynamic IR drop.
