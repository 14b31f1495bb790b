Release 1.5
===========

Release 1.5 is commit 96415e2. A clean clone of it, beside the locked
limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

which rebuilt the three revisions, the 130 MHz grade, the low-power revision
and the 128-bin derivative from the RTL, ran the project's own checks (scan
shift through every chain, known outputs after reset, the floorplan check
with its broken inputs, the overflow guard, the checks of the drive bus
revision, metal revision 1, the grade, the low-power revision and the
derivative, the spare maps of all six with their failing steps, the grade's
resend edges, the low-power revision's lockstep with metal revision 1 and
its gate proof, the derivative's runs in the four-state simulator, the pin
orders), signed off each build with the release bars, built the hand-off
views of all six with their LEF checks, and wrote the clock reports of the
grade, the low-power revision and the derivative and the grade's budget
rows. The six sign-offs had passed after 88 minutes; the whole run took 96
minutes and ended on the low-power revision's power goal with the macro
clock pins counted, which fails as listed in ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-b128: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed, 0 s     (each of the six)
   pass power_mw with the macro clock pins counted: 42.000 mW against a max of 43.0 (sign-off's figure 40.323 mW)
   FAIL power_mw with the macro clock pins counted: 73.389 mW against a max of 43.0 (sign-off's figure 40.323 mW)

The first of the last two lines is the goal script on a copy with the figure
under the goal, which must pass; the second is the low-power revision's own
figure. The final DEFs of the five released builds equal those of the
release 1.4 clone byte for byte (sha256 0722d187..., 0b39379e...,
02bd44b4..., 52370d01..., 41e7b8ac...), and the derivative's equals that of
its record run (3c32c52c...). The testbench is the locked one, unchanged.

=============================  ======  =========  ==========  =======  =========  ==========
Figure                         Base    Drive bus  Metal       130 MHz  Low-power  128-bin
                                                  revision 1  grade    revision   derivative
=============================  ======  =========  ==========  =======  =========  ==========
``clk`` period (ns)            8.70    8.70       8.70        7.69     8.70       8.70
setup, slow corner (ns)        +0.924  +0.924     +0.924      +0.279   +0.821     +0.656
hold, fast corner (ns)         +0.087  +0.087     +0.087      +0.087   +0.098     +0.092
power at the workload (mW)     50.6    50.7       50.7        53.3     40.3       35.3
static IR drop                 0.043%  0.043%     0.043%      0.049%   0.049%     0.066%
wire length (m)                3.745   3.765      3.791       3.785    4.037      4.323
synthesized cells              38,461  38,461     38,478      38,847   38,573     43,086
=============================  ======  =========  ==========  =======  =========  ==========

The project's own checks on the derivative in this run:

.. code-block:: text

   chain 0 on clk: 1108 flops, 1951 bits checked      (chains 0 to 6 on clk, chain 7 of 822 on ring_clk)
   b128 workload: pass ... b128 seeds: pass            (all twelve runs in the four-state simulator)
   # 137 groups, 822 spares and 274 ties; 58493 standard cells, the farthest 143.3 um from group g39

The view check (``make view-check``) then ran in the release clone on its
views, in 10 minutes: every model of all six builds agrees with its block
within 0.02 ns at every interface, corner and mode, the resets in ``func``
aside as before.

Not run in this release: the DRC density rules, the kit's extra DRC rules
(which sign-off leaves out at this size in a release; they passed on the
record runs of the grade, the low-power revision and the derivative), flat
timing at the top, and dynamic IR drop.
