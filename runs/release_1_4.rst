Release 1.4
===========

Release 1.4 is commit 9f8ab2b. A clean clone of it, beside the locked
limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

which rebuilt the three revisions, the 130 MHz grade and the low-power
revision from the RTL, ran the project's own checks (scan shift through
every chain, known outputs after reset, the floorplan check with its broken
inputs, the overflow guard, the checks of the drive bus revision, metal
revision 1, the grade and the low-power revision, the spare maps of all five
with their failing steps, the grade's resend edges, the low-power revision's
lockstep with metal revision 1 and its gate proof, the pin orders), signed
off each build with the release bars, built the hand-off views of all five
with their LEF checks, and wrote the clock reports of the grade and the
low-power revision and the grade's budget rows. It took 68 minutes.

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-lp: 32 passed; not applicable: levels, faults
   PASS  record       17 of 17 items passed, 0 s     (each of the five)

The final DEFs of the base, drive bus revision, metal revision 1 and grade
equal release 1.3's byte for byte (acc1ce58..., 286fe77f..., 07eb51d0...,
19e6bda3...), and the low-power revision's equals that of its record run at
3deb363 (610eb64e...), so all five came out with their recorded figures.
The testbench is the locked one, unchanged.

=============================  ======  ==================  ================  =============  ==================
Figure                         Base    Drive bus revision  Metal revision 1  130 MHz grade  Low-power revision
=============================  ======  ==================  ================  =============  ==================
``clk`` period (ns)            8.70    8.70                8.70              7.69           8.70
setup, slow corner (ns)        +0.924  +0.924              +0.924            +0.279         +0.821
hold, fast corner (ns)         +0.087  +0.087              +0.087            +0.087         +0.098
setup in shift, slow (ns)      +16.92  +16.92              +16.33            +15.86         +18.01
power at the workload (mW)     50.6    50.7                50.7              53.3           40.3
static IR drop                 0.043%  0.043%              0.043%            0.049%         0.049%
wire length (m)                3.745   3.765               3.791             3.785          4.037
synthesized cells              38,461  38,461              38,478            38,847         38,573
=============================  ======  ==================  ================  =============  ==================

The project's own checks on the low-power revision in this run:

.. code-block:: text

   chain 0 on clk: 1024 flops, 1856 bits checked      (chains 0 to 7, stitched and final netlists)
   checked 2317 clk and 504 ring_clk cycles, prb_en high in 1816, 100 responses of node 3
   # 92 groups, 552 spares and 184 ties; 52593 standard cells, the farthest 141.2 um from group g31
   lockstep: twelve runs of the testbench and four random seeds without a difference;
     the planted copy: LOCKSTEP prb_data differs at 4841.550 ns, clk cycle 557
   gate proof: Verdict: EQUIVALENT (exit 0); planted enable fault: Verdict: INCONCLUSIVE (exit 2)

Its clock report (``make lp-clocks``), on the final layout with the views'
parasitics and without derates, gives ``clk`` at 1.784 to 2.030 ns (skew
0.250 ns) slow and 0.759 to 0.880 ns (0.122 ns) fast, and ``ring_clk`` at
1.280 to 1.390 ns slow. No macro is clocked apart. The grade's resend edges
equalled the interface reference's at both clocks.

The view check (``make view-check``) then ran in the release clone on its
views, in 8 minutes: every model of all five builds agrees with its block
within 0.02 ns at every interface, corner and mode, the resets in ``func``
aside as before.

The stricter antenna deck (``make antenna-strict``) ran outside the release
on the GDS of the base revision, the grade and the low-power revision as
built at this commit: no marker in 31 rules on any of them.

Not run in this release: the DRC density rules, the kit's extra DRC rules
(which sign-off leaves out at this size in a release; they passed on the
grade's and the low-power revision's record runs), flat timing at the top,
and dynamic IR drop.
