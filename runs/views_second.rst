Hand-off views of release 1.0
=============================

``make signoff SIGNOFF_FLAGS=--release`` built every view of both revisions
from a clean checkout of commit fd005e2, after both sign-offs passed, and
``make views`` checked each LEF against its DEF and saw the check fail on the
copy with ``clk`` moved. ``make view-check`` was then run in the same
checkout, and failed on one interface in both revisions:

.. code-block:: text

   interface        check  corner              block    model  model - block
   drive_in         hold   slow_1p08V_125C    +0.413   +0.410         -0.002
   drive_in         setup  slow_1p08V_125C    +2.290   +2.292         +0.002
   observation_in   setup  slow_1p08V_125C    +2.424   +2.426         +0.002
   probe_out        setup  slow_1p08V_125C    +1.788   +1.784         -0.004
   ring_in          setup  slow_1p08V_125C   +15.902  +15.903         +0.000
   scan_in          hold   slow_1p08V_125C    +0.768   +0.793         +0.025
   scan_in          hold   typ_1p20V_25C      +0.397   +0.415         +0.019
   scan_in          hold   fast_1p32V_m40C    +0.215   +0.229         +0.013
   FAIL scan_in hold at slow_1p08V_125C: model differs from block by +0.025 ns

(The lines above are the drive bus revision's; the base revision's
``scan_in`` lines are the same.) Every other interface agrees within 5 ps
at every corner, and the resets are listed but not judged, as in the first
views.

The ``scan_in`` pins lie on the north edge between x = 2,244 and 2,550 um,
and the first flop of chain 4 lies in the front end, so the hold path of
``scan_in[4]`` is 0.65 ns at the slow corner, most of it one buffer driving
a long wire (``rebuffer5701``, 0.515 ns). The block times that path with its
5% early derate. The model turns it into a hold check arc of the port, and
a check arc takes no derate at the top, so the model reads about 5% of the
path better than the block. On the earlier layout the first views read
``scan_in`` hold at +0.466 ns in the block and +0.464 ns in the model at
the slow corner, so the worst ``scan_in`` hold path was short there. Why
the repair stage or the moved lane columns left a long one is not known.

The miss stands in ``signoff/pending`` under ``view-check``. The block's
own hold slack on these paths is +0.768 ns (slow) and +0.215 ns (fast), so
the top loses nothing real, but a top that times the block from its models
must not trust the ``scan_in`` hold arcs to better than 5% of the path. Not
checked: a model written with the derates held in its check arcs, which the
layout tool's model writer does not offer.
