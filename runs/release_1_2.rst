Release 1.2
===========

Release 1.2 is commit 1aab74d. A clean clone of it, beside the locked
limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

which rebuilt the three revisions from the RTL, ran the project's own
checks (scan shift through every chain, known outputs after reset, the
floorplan check with its broken inputs, the overflow guard, the checks of the
drive bus revision and of metal revision 1, the spare maps of all three with
their failing steps, the pin orders), signed off each revision with the
release bars and built the hand-off views with their LEF checks. It took 36
minutes.

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   PASS  record       17 of 17 items passed, 0 s     (each of the three)

The base and drive bus revisions came out with release 1.1's recorded
figures, and their final DEFs equal byte for byte (sha256) those built in
the working checkout from commit 3073750, whose flow is release 1.1's.
Metal revision 1 came out with the figures of its record run (record "Metal
revision 1"), the same final DEF as there, its spare map equal to
``doc/spares_m1.txt`` and its pin order to ``doc/pins_eco.txt``.

=============================  ============  ==================  ================
Figure                         Base          Drive bus revision  Metal revision 1
=============================  ============  ==================  ================
setup, slow corner (ns)        +0.924        +0.924              +0.924
hold, fast corner (ns)         +0.087        +0.087              +0.087
setup in shift, slow (ns)      +16.921       +16.921             +16.332
power at the workload (mW)     50.6          50.7                50.7
static IR drop                 0.043%        0.043%              0.043%
wire length (m)                3.745         3.765               3.791
synthesized cells              38,461        38,461              38,478
placed cells                   52,930        52,930              52,930
nets rerouted                                134                 95
=============================  ============  ==================  ================

The view check (``make view-check``) was run in the working checkout on
the same layouts, not in the release clone: every model of all three
revisions agrees with its block within 0.02 ns at every interface, corner
and mode, the resets in ``func`` aside as before. The kit's extra DRC rules
are left out by a release run of this size; they ran on metal revision 1's
layout in its record run and on the other two with ``make drc-extra`` for
release 1.1. The interface slack note was written from this run.
