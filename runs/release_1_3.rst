Release 1.3
===========

Release 1.3 is commit df37312. A clean clone of it, beside the locked
limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

which rebuilt the three revisions and the 130 MHz grade from the RTL, ran
the project's own checks (scan shift through every chain, known outputs
after reset, the floorplan check with its broken inputs, the overflow
guard, the checks of the drive bus revision, metal revision 1 and the
grade, the spare maps of all four with their failing steps, the pin
orders), signed off each build with the release bars, built the hand-off
views of all four with their LEF checks, and wrote the grade's clock report
and budget rows. It took 54 minutes.

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   PASS  record       17 of 17 items passed, 0 s     (each of the four)

The final DEFs of the base, drive bus and metal revision 1 equal byte for
byte those of release 1.2's flow, and all three came out with their
recorded figures. The grade's final DEF equals the one of its closure and
record runs at e30c8cc, so its recorded figures held too. The testbench is
the locked one, unchanged.

=============================  ============  ==================  ================  =============
Figure                         Base          Drive bus revision  Metal revision 1  130 MHz grade
=============================  ============  ==================  ================  =============
``clk`` period (ns)            8.70          8.70                8.70              7.69
setup, slow corner (ns)        +0.924        +0.924              +0.924            +0.279
hold, fast corner (ns)         +0.087        +0.087              +0.087            +0.087
setup in shift, slow (ns)      +16.921       +16.921             +16.332           +15.857
power at the workload (mW)     50.6          50.7                50.7              53.3
static IR drop                 0.043%        0.043%              0.043%            0.049%
wire length (m)                3.745         3.765               3.791             3.785
synthesized cells              38,461        38,461              38,478            38,847
placed cells                   52,930        52,930              52,930            53,206
=============================  ============  ==================  ================  =============

The project's own checks on the grade in this run:

.. code-block:: text

   chain 0 on clk: 1023 flops, 1855 bits checked      (chains 0 to 7, stitched and final netlists)
   checked 2317 clk and 504 ring_clk cycles, prb_en high in 1816, 100 responses of node 3
   # 92 groups, 552 spares and 184 ties; 52470 standard cells, the farthest 140.8 um from group g83
   build/views/g130/dcal.lef.new: size, 267 pins (86 supply shapes), obstructions and the antenna
     areas of 265 signal pins match build/g130/final/dcal.def

The grade's clock report (``make grade-clocks``) reads, on the final layout
with the views' parasitics and without derates:

============  ======  ============================  ========  ==========================
Clock         Corner  Arrival, earliest to latest   Skew      Estimate macros earlier by
============  ======  ============================  ========  ==========================
``clk``       slow    1.800 to 2.086 ns             0.286 ns  0.312 to 0.376 ns
``clk``       fast    0.740 to 0.884 ns             0.145 ns  0.134 to 0.148 ns
``ring_clk``  slow    1.406 to 1.513 ns             0.108 ns
``ring_clk``  fast    0.583 to 0.634 ns             0.051 ns
============  ======  ============================  ========  ==========================

The skew of ``clk`` leaves out the estimate macros, whose planned skew is
given apart against the registers that their outputs reach. On the final
layout it is larger than the 0.27 to 0.30 ns measured when the step ran on
the built tree, since repair and routing moved the capture registers'
arrival.

The view check (``make view-check``) then ran in the release clone on its
views, in 8 minutes: every model of all four builds agrees with its block
within 0.02 ns at every interface, corner and mode, the resets in ``func``
aside as before, and each comparison failed on the slow model timed as the
fast one (drive in hold by −0.468 to −0.642 ns).

The kit's extra DRC rules are left out by a release run of this size; they
ran on the grade in its closure run, on metal revision 1 in its record run
and on the other two with ``make drc-extra`` for release 1.1. The interface
slack note was written from this run.
