Timing models of both modes
===========================

The view check of release 1.0 failed on the hold check arcs from
``scan_in``, which read up to 25 ps better in the timing models than in the
block (run record "Hand-off views of release 1.0"). That record put the
miss down to check arcs written without the block's derates. A test on the
release layout, rebuilt at fe8b577, showed that this was not the cause, and
the fix is in the scan stitching.

Cause
-----

The slow model of the base revision was written again in the session that
``make views`` uses, once as delivered and once with every derate set to
1.0, and each was timed by the view check against the same block figures.
As delivered:

.. code-block:: text

   interface        check  corner              block    model  model - block
   drive_in         hold   slow_1p08V_125C    +0.395   +0.393         -0.002
   ring_in          setup  slow_1p08V_125C   +15.902  +15.903         +0.000
   scan_in          hold   slow_1p08V_125C    +0.768   +0.793         +0.025
   probe_out        setup  slow_1p08V_125C    +2.638   +2.634         -0.004

With the derates set to 1.0:

.. code-block:: text

   interface        check  corner              block    model  model - block
   drive_in         hold   slow_1p08V_125C    +0.395   +0.498         +0.103
   ring_in          setup  slow_1p08V_125C   +15.902  +16.304         +0.402
   scan_in          hold   slow_1p08V_125C    +0.768   +0.912         +0.144
   probe_out        setup  slow_1p08V_125C    +2.638   +2.634         -0.004

The model writer therefore takes the session's derates into every setup and
hold check arc, over the clock path and the data path alike. Its delay arcs
(clock to output) are written without them: their tables were the same
number for number in both models and in a third with derates of 0.5 and
1.5. At the top the delivered constraints derate those arcs as cell delays,
and the output interfaces agree with the block within 5 ps. The top must
therefore apply the block's 5% derates on cells and wires, as the delivered
constraints do, and must not derate the models' check arcs again
(``-cell_check``).

The 25 ps came from the first net of ``scan_in[4]``. Its pin drove
``rebuffer5701`` in the front end over 0.144 pF of wire. The block times
the constraints' driving cell into that wire (0.174 ns). The model is
written without driving cells, so that the top times its own driver into
the pin, and the top then sees the wire only as the pin's capacitance
(0.144 ns for the same driver), while the arc holds the wire as it was timed
from an ideal input. Against the block's own clock and data paths the hold
check arc came out 53 ps too small, and the top's faster driver took back
30 ps of it.

Fix
---

``flow/scan_stitch.tcl`` now starts each chain at the free flop of its clock
nearest its ``scan_in`` pin and ends it at the free flop nearest its
``scan_out`` pin that is not a synchronizer's first stage. The rest of each
clock's serpentine is cut into balanced pieces as before, and each chain
jumps from its first flop to its piece and from the piece to its last flop,
flop to flop inside the block. The stage writes the flops and their
distances to ``reports/scan_ends.txt``. A variant that walked some pieces
the other way shortened two jumps, but its probe out read 0.5 ns less setup
slack than this layout's, and it was dropped.

The new chains move the placement, and with it the worst setup paths. In
sign-off the first stitching read +0.865 ns of setup at the slow corner and
+0.0963 ns of hold at the fast corner, under release 1.0's +0.908 and
+0.0968 ns, and the variant +0.764 ns of setup. The repair stage on the routed design
(``flow/repair.tcl``) therefore repairs setup up to 1.0 ns and hold up to
0.09 ns as its own timer reads them, which changed 685 cells and left
52,172 cells and 59.1% utilization.

Results
-------

All figures below are from ``make layout``, ``make eco``, ``make views``
and ``make view-check`` at commit e6fa02f, and from sign-off runs on its layout.

Each chain now starts and ends next to its pins. Wire lengths (x plus y)
from the pin to the flop in the placed base revision, before (rebuilt at
fe8b577) and after:

=====  ==================  ==================  ==================  ==================
Chain  First flop, before  First flop, after   Last flop, before   Last flop, after
=====  ==================  ==================  ==================  ==================
0      3,720 um            178 um              3,125 um            295 um
1      3,070 um            183 um              1,278 um            323 um
2      1,107 um            173 um              3,082 um            262 um
3      2,920 um            194 um              2,570 um            280 um
4      2,456 um            132 um              1,519 um            243 um
5      1,636 um            122 um              2,133 um            215 um
6      1,949 um            156 um              2,487 um            273 um
7      1,101 um            187 um              217 um              217 um
=====  ==================  ==================  ==================  ==================

The entry path of each ``scan_in`` pin, from the input delay to the first
flop's scan input, with the driving cell of the constraints, as the block
times it for hold (ns):

.. code-block:: text

   pin          slow before  slow after  fast before  fast after
   scan_in[0]        1.452       0.604        0.521       0.258
   scan_in[1]        0.900       0.617        0.357       0.263
   scan_in[2]        0.991       0.602        0.341       0.258
   scan_in[3]        0.766       0.627        0.288       0.266
   scan_in[4]        0.655       0.590        0.243       0.253
   scan_in[5]        1.129       0.584        0.394       0.251
   scan_in[6]        1.075       0.594        0.373       0.255
   scan_in[7]        0.660       0.335        0.230       0.137

The paths are about as long as before, but now of cells rather than wire.
Hold repair sized each port buffer up to a delay cell, because a register
next to its pin would miss hold by the spread that the derates put on the
clock tree. The
path of ``scan_in[4]`` at the slow corner after:

.. code-block:: text

      Cap      Slew     Delay      Time   Description
                       0.0000    1.6796 ^ input external delay
   0.0036    0.0336    0.0044    1.6840 ^ scan_in[4] (in)
   0.0134    0.1162    0.5849    2.2688 ^ scan_in_4_buffer/X (sg13g2_dlygate4sd3_1)
             0.1162    0.0007    2.2696 ^ u_ctrl.stat_updates[15]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)

Its first net holds 0.0036 pF, against 0.144 pF before.

Worst difference of model from block over every judged interface, in ns.
Before is the layout rebuilt at fe8b577, whose ``shift`` models were
written by the new rules from its databases; the drive bus revision's
``func`` figures before are those of the release run, which the record
"Hand-off views of release 1.0" lists:

==========  =====  =======  =============================  =============================
Revision    Mode   Corner   Before                         After
==========  =====  =======  =============================  =============================
base        func   slow     +0.025 (``scan_in`` hold)      -0.006 (``drive_in`` hold)
base        func   typical  +0.019 (``scan_in`` hold)      -0.006 (``drive_in`` hold)
base        func   fast     +0.013 (``scan_in`` hold)      -0.004 (``drive_in`` hold)
base        shift  slow     +0.025 (``scan_in`` hold)      -0.007 (``scan_out`` setup)
base        shift  typical  +0.019 (``scan_in`` hold)      -0.006 (``drive_in`` hold)
base        shift  fast     +0.013 (``scan_in`` hold)      -0.004 (``drive_in`` hold)
revision    func   slow     +0.025 (``scan_in`` hold)      -0.007 (``scan_out`` setup)
revision    func   typical  +0.019 (``scan_in`` hold)      -0.006 (``drive_in`` hold)
revision    func   fast     +0.013 (``scan_in`` hold)      -0.004 (``drive_in`` hold)
revision    shift  slow     +0.025 (``scan_in`` hold)      -0.007 (``scan_out`` setup)
revision    shift  typical  +0.019 (``scan_in`` hold)      -0.006 (``drive_in`` hold)
revision    shift  fast     +0.013 (``scan_in`` hold)      -0.004 (``drive_in`` hold)
==========  =====  =======  =============================  =============================

The ``scan_in`` hold lines of the base revision in ``shift``, before and
after:

.. code-block:: text

   interface        check  mode   corner              block    model  model - block
   scan_in          hold   shift  slow_1p08V_125C    +0.768   +0.793         +0.025
   scan_in          hold   shift  typ_1p20V_25C      +0.397   +0.415         +0.019
   scan_in          hold   shift  fast_1p32V_m40C    +0.215   +0.229         +0.013

   scan_in          hold   shift  slow_1p08V_125C    +0.396   +0.394         -0.002
   scan_in          hold   shift  typ_1p20V_25C      +0.209   +0.207         -0.002
   scan_in          hold   shift  fast_1p32V_m40C    +0.122   +0.120         -0.002

The ``func`` lines are the same. Every mode has its own failing step, since
the models of each mode are written from their own constraints: the slow
model in place of the fast one failed in both modes of both revisions, for
example

.. code-block:: text

   FAIL drive_in hold at fast_1p32V_m40C in shift: model differs from block by -0.595 ns

Sign-off's slack checks (``signoff run ... --only slack``, with
``electrical`` as well on the final layout), in ns, against the release
run:

===============================  ============  ================  ===========  ===============
Figure                           Release base  Release revision  Final base   Final revision
===============================  ============  ================  ===========  ===============
setup, slow corner, ``func``     +0.908        +0.908            +0.956       +0.956
hold, fast corner, both modes    +0.0968       +0.0968           +0.1134      +0.1134
setup, slow corner, ``shift``    +16.13        +16.13            +16.38       +16.38
probe out setup, slow corner     +2.639        +1.789            +2.326       +1.477
drive in setup, slow corner      +3.605        +2.327            +3.586       +2.360
electrical                       PASS          PASS              PASS         PASS
===============================  ============  ================  ===========  ===============

The worst setup path is now an estimate macro's read into the update
engine (``u_est2.u_macro`` to ``u_update.g_capture[2].word[6]``), and the
worst hold path a lane's read address into its accumulator macro. Probe out
lost 0.31 ns in both revisions and still meets its budget. Its worst flop,
``u_probe.prb_data[1]``, lies about 2 mm from its pin in both layouts, and
the new one drives that wire from a smaller flop (sg13g2_sdfrbpq_1, where
release 1.0 had sg13g2_sdfrbpq_2) through two inverters. The routed repair
changed 685 cells, and the base revision has 52,172 cells (289 more than before the
margins) at 59.1% utilization. The project's own checks passed on the final
layout: ``make scan-sim`` (all eight chains, and the two broken copies
failed), ``make check-floorplan``, ``make grt-guard``, ``make pin-order``,
``make eco-checks`` and ``make views`` with its LEF check.

Whole sign-off
--------------

A whole sign-off of the base revision (``signoff run signoff/dcal.toml``)
on the final layout passed 28 checks, DRC and LVS among them, and failed
two:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 292 s
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] capture matches no mode
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 3.7337e+06, recorded as 3.6569e+06 (within 7.31e+04)
   SIGNOFF FAIL dcal (not signed off): 28 passed; failed: sdc, record; not applicable: lock, frozen, levels, faults

The ``sdc`` failure comes from the locked limits, which bind a ``capture``
mode whose constraints are not yet in the repository. The wire length grew
by 2.1%, over the record's 2%. Power read 49.76 mW against the recorded
49.2 mW.

What was not checked
--------------------

The drive bus revision had no whole sign-off, only its slack and electrical
checks, and neither revision is signed off again. The recorded figures
(``runs/signoff.csv``) and the interface slack note were not renewed, so the
record check fails on the wire length until a record run renews it. Where
the 77 mm of added wire lies was not traced. ``make xprop-sim`` was not run
again, since synthesis did not change. No model of ``capture`` was written,
since its constraints are not yet in the repository. The explanation of the
25 ps rests on one path, that of ``scan_in[4]``, and was not tried on a
block with a long port wire elsewhere.
