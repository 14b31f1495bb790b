Release 1.1
===========

Release 1.1 is commit 8aa602e. It joins three pieces of work on release
1.0: scan capture as a third mode (record "Scan capture mode"), spare cells
in the base layout (record "Spare cells"), and scan chains that start and
end at their pins with timing models of every mode (record "Timing models
of both modes").

Joining them
------------

The chains and the repair margins came with a hold margin of 0.09 ns in the
repair stage on the routed design, and the spares with a floorplan check
that counts them apart. Together, the routed drive bus revision failed
that check:

.. code-block:: text

   FAIL  utilization over the core 59.2% within 3 of 56%, and 0.25% more of spare cells

The repair had inserted 1,525 hold buffers to lift endpoints that were
between the flow's +0.068 ns and the margin. With the margin back at
release 1.0's 0.05 ns it inserted 193, and the revision read 58.9%. The
setup margin of 1.0 ns stayed, at a cost of 66 resized cells. Fast-corner
hold in sign-off is then +0.087 ns, under release 1.0's +0.097 ns and
nearly three times the block's aim of +30 ps.

=====================================  ===========  ===========
Flow's reading after the repair        Margin 0.09  Margin 0.05
=====================================  ===========  ===========
hold buffers inserted                  1,525        193
standard cells                         54,262       52,930
hold, fast corner                      +0.112 ns    +0.078 ns
setup, slow corner                     +0.901 ns    +0.901 ns
utilization, routed revision (check)   59.2%, FAIL  58.9%
=====================================  ===========  ===========

Record and release runs
-----------------------

The recorded figures were renewed first by ``--record`` runs of both
revisions on the joined layout of ca4813c (SIGNOFF PASS for both), since
the wire length had grown 2.4% and sign-off refuses to record in a release
run. Outside a release, those runs' DRC check also ran the kit's extra
rules (862 rules in all) on both final layouts, with no marker.

Then ``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of
8aa602e beside the locked limits, with an empty home folder. It took
22 minutes: layout of both revisions, the project's own checks (scan shift,
known outputs, the floorplan check and its broken inputs, the global
routing stop, the pin orders, the revision's own checks, the spare maps and
the spare map's broken input), both sign-offs and the views.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  crossings    11 of 11 items passed, 90 s
   PASS  slack        63 of 63 items passed, 122 s
   PASS  drc          3 of 3 items passed, 532 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 175 s
           note: pins: frozen.except allows 67 changes
           note: placement: frozen.except allows 67 changes
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults

In the same clone, ``make eco-equivalence`` proved the revision's routed
netlist equal to the RTL (EQUIVALENT), and ``make view-check`` passed in
all three modes of both revisions. The check's figures below come from
its later version, run on the views of the working checkout's layout, whose
DEFs are byte for byte those of the release run. ``make drc-extra`` then ran sign-off's
DRC check alone, outside a release, on both final layouts (section below).

==============================  ===================  ===================  ===================
Figure                          Release 1.0          1.1, base            1.1, revision
==============================  ===================  ===================  ===================
setup slack, slow, ``func``     +0.908 ns            +0.924 ns            +0.924 ns
hold slack, fast, every mode    +0.097 ns            +0.087 ns            +0.087 ns
setup slack, slow, ``shift``    +16.13 ns            +16.92 ns            +16.92 ns
``capture``                     not timed            +16.92 ns, +0.087    +16.92 ns, +0.087
drive in, probe out (setup)     +3.605, +2.639 ns    +3.433, +2.564 ns    +2.283, +1.714 ns
power at the workload           49.2 mW              50.6 mW              50.7 mW
static IR drop                  0.04%                0.04%                0.04%
placed cells                    51,899               52,930               52,930 (67 moved)
spare and tie cells             none                 576 and 192          same places
wire length                     3.657 m              3.745 m              3.765 m
coverage, lines and branches    99.5%, 98.7%         99.5%, 98.7%         99.5%, 98.7%
mutants, all and control        29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
DRC, LVS (kit decks)            clean                clean                clean
==============================  ===================  ===================  ===================

Timing models
-------------

The view check compared each model with the block at every interface,
corner and mode. Its first run on this layout passed, but a look at the
resets, which it did not judge, showed why they differ: ``ring_rst_n``'s
worst block path in ``shift`` is the maximum delay into the main domain's
copy of the ring reset (+17.636 ns), which a model cannot hold, while its
recovery into the ring registers reads +17.937 ns in the block and
+17.944 ns in the model. The check now leaves paths under a maximum delay
out on both sides and judges the resets in ``shift`` and ``capture``. In
``func`` every reset path of the block is under one, so the resets stay
unjudged there. Largest differences, model minus block, in ns:

==========  ==================  ==================  ==================
Revision    ``func``            ``shift``           ``capture``
==========  ==================  ==================  ==================
base        -0.018, at most     -0.018, at most     -0.018, at most
            +0.013 better       +0.012 better       +0.012 better
revision    -0.018, at most     -0.018, at most     -0.018, at most
            +0.013 better       +0.013 better       +0.013 better
==========  ==================  ==================  ==================

The resets in ``shift`` and ``capture`` agree within 16 ps. The step that
feeds the slow model in as the fast one still fails in every mode:

.. code-block:: text

   FAIL drive_in hold at fast_1p32V_m40C in capture: model differs from block by -0.642 ns

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves out the kit's extra rules.
``make drc-extra`` runs sign-off's DRC check alone, outside a release, on
the final layout of each revision side by side, and fails if the report
says that they were left out. In the release clone of 8aa602e it took
26 minutes, and found nothing in either revision:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1552 s      (dcal)
   PASS  drc          3 of 3 items passed, 1563 s      (dcal-eco)
   ran 862 KLayout rules, against 590 in the release run

Nothing needed fixing, so no layout changed. The target's guard was seen
to fail on the release run's own report, whose DRC check notes that the
extra rules were not run (exit 1).

What was not run
----------------

The DRC density rules and the stricter antenna deck. No fix was made with
the spare cells, and no capture pulse was simulated.
