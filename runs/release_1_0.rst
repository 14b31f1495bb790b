Release 1.0
===========

Release 1.0 is commit 5d0eb7e, which adds the records and notes of this
page's first run to fd005e2. The recorded figures were renewed first by
``--record`` runs of their own on the same layout, because sign-off refuses
to record in a release run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Then ``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of
fd005e2 with an empty home folder. It synthesized and laid out both
revisions from nothing, ran the project's own checks (scan shift through
every chain, known outputs, the floorplan check and its broken inputs, the
global routing stop, the pin orders, the revision's own checks), both
sign-offs with the release bars, and the hand-off views, in 25 minutes:

.. code-block:: text

   N/A   lock         (no locked files were held then, so nothing was compared)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  slack        42 of 42 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 160 s
   PASS  lvs          12 of 12 items passed, 619 s
   PASS  drc          3 of 3 items passed, 623 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  frozen       6 of 6 items passed, 218 s
           note: pins: frozen.except allows 67 changes
           note: placement: frozen.except allows 67 changes
   PASS  lvs          12 of 12 items passed, 646 s
   PASS  drc          3 of 3 items passed, 650 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal-eco: 31 passed; not applicable: lock, levels, faults

The clone lay outside the project's parent folder, so the lock check had
no locked files to compare and was not applicable. The same limits passed
it in the working checkout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s      (dcal)
   PASS  lock         1 of 1 items passed, 0 s      (dcal-eco)

``make eco-equivalence`` in the same clone proved the revision's routed
netlist equal to the RTL (verdict EQUIVALENT). ``make worst-paths`` and
``make view-check`` ran there afterwards; the view check failed on the
``scan_in`` hold arcs (record "Hand-off views of release 1.0"), which is
the one open item.

==============================  ===================  ===================
Figure                          dcal                 dcal-eco
==============================  ===================  ===================
setup slack, slow, ``func``     +0.908 ns            +0.908 ns
hold slack, fast, both modes    +0.097 ns            +0.097 ns
drive in, probe out (setup)     +3.605, +2.639 ns    +2.327, +1.789 ns
power at the workload           49.2 mW              49.3 mW
static IR drop                  0.04%                0.04%
placed cells                    51,899               51,899 (67 moved)
wire length                     3.657 m              3.678 m
coverage, lines and branches    99.5%, 98.7%         99.5%, 98.7%
mutants, all and control        29 of 30, 19 of 20   29 of 30, 19 of 20
DRC, LVS (kit decks)            clean                clean
==============================  ===================  ===================

Not run: the kit's DRC density rules and the stricter antenna deck.

Second run, with the lock
-------------------------

The first clone lay outside the project's parent folder, so its lock check
was not applicable. ``make signoff SIGNOFF_FLAGS=--release`` was run again
from a clean clone of 5d0eb7e beside the locked limits, after the
``view-check`` row had entered ``signoff/pending``. It took 25 minutes, and
every figure of both reports equals the first run's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 207 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults

CI from a clean clone of 5d0eb7e with an empty home folder: 5 passed,
0 failed, in 3 minutes 26 s.
