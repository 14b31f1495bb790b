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

Later commits change documents, records, the interface slack note (written
from this run) and the layout picture. None of them changes a build. CI from
a clean clone of c48175a with an empty home folder: 23 passed, 0 failed, in
12 minutes.

Since release 1.4
-----------------

Release 1.4 is commit 9f8ab2b. Release 1.5 adds the 128-bin derivative
(block plan, sections "128-bin derivative" and "Floorplan of the 128-bin
derivative"; interface reference, section "128-bin derivative"), which a
transmitter whose amplifiers need finer AM-PM curves takes. It is not a
drop-in part.

- Its RTL is the low-power revision's with the unit patches of
  ``b128/rtl/``, which ``make b128-src`` applies to a copy, so that it reads
  as a diff. It has 128 bins, ``ID`` 0xDCA20100, twelve
  RM_IHPSG13_2P_512x32_c2_bm_bist, one RM_IHPSG13_2P_512x16_c2_bm_bist and
  three RM_IHPSG13_1P_1024x64_c2_bm_bist, nine-bit lane and hit addresses,
  and the firmware address map with the new word fields. The estimate sweep
  takes 1,024 cycles, after which the ports open at edge 1,029, and the
  settings clear takes 512 cycles over every two-port word. Memory reads take
  one more cycle. The update engine has three pipelined multipliers and one
  divider at one bin every 10 cycles, 1,310 cycles a chain against the limit
  of 1,500.
- The RTL was frozen at a02b3aa with 43,086 synthesized cells. The plan
  expected 41,000 and now gives the measured count. The outline of 3,141 by
  2,094 um was fixed from its stitched scan netlist of 0.878 mm² at 56% over
  the core (6,577,254 um² against the cap of 6,625,000).
- Its floorplan follows the data flow: three lane columns of two pairs under
  an update band with ``est2`` and the hit memory, ``est0`` and ``est1`` on
  the west edge facing the canceller, and capped gaps for the lane read bus
  and the residual broadcast. The channels' track demand is measured at
  global routing (``make b128-channels``).
- The grade's useful skew step, now timed by trial on the built tree, clocks
  its estimate macros 0.46 to 0.51 ns early at the slow corner. It closes
  with +0.656 ns of setup and +0.092 ns of hold.
- It is judged by a copy of the locked testbench with ``b128/bench.patch``
  after metal revision 1's bench patch. Every released run runs at 128 bins,
  the workload reads all 512 hit-count words, and new parts cover the top
  bins and the clamp, the new address bits and their errors, the end of the
  sweep, a settings write after captures on chains 2 and 3, an update with
  every bin hit, and forwarding across the top address bit. All twelve runs
  pass in Verilator and in the four-state simulator (``make
  b128-fourstate``), with 100% line and branch coverage.
- It has its own checks, spare map, views, clock report and stricter antenna
  deck, its rows in the interface slack note, and integration notes.

The review of release 1.4 (design review, cases F1 to F5) led to these
changes, none of which touches a released build:

- The four-state simulator's eight failing runs of the locked testbench come
  from the bench, not the RTL (record "Four-state simulator mismatch on
  metal revision 1"). ``make bench-fourstate`` runs both released revisions
  with and without the fix.
- The low-power revision's gate proof now also plants a fault on the first
  estimate macro's address gate, which the proof shows not equivalent in
  22 s with its counterexample. The drop counter's fault stays undecided and
  is listed.
- The power split's phases add up to the whole run within 0.01% once the
  macro clock edges are counted by the bench (record "Phase energies of the
  workload run"). The whole-run power of metal revision 1 is then 83.74 mW
  and of the low-power revision 73.39 mW, against sign-off's 50.67 and
  40.32 mW, so the low-power revision's goal of 43.0 mW stands open.
- The low-power revision's 13 uncovered branches are listed in the record
  "Coverage gap of the low-power revision". The derivative's bench covers
  them on its RTL.
- The README's two-column tables have two-column separator rows.
- The ring node of every released build returns the kept high half of an
  estimate word, not zero, with an error or busy answer to a read of that
  half, where the interface reference gives zero for an answer without read
  data. The derivative's node answers with zero, and the released builds
  stay as they are.

Targets and results
-------------------

The RTL was frozen at be8eca4. Metal revision 1 and the grade change it by
``eco/metal1_rtl.patch``, the low-power revision replaces five of metal
revision 1's units by those of ``lp/rtl/``, and the 128-bin derivative
patches the low-power revision's by ``b128/rtl/*.patch``, frozen at a02b3aa.
Every figure below comes from the release run of 96415e2, and the interface
figures from the interface slack note, written from that run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base revision
     - Drive bus revision
     - Metal revision 1
     - 130 MHz grade
     - Low-power revision
     - 128-bin derivative
   * - main clock, slow corner, 5% OCV, 0.26 ns uncertainty
     - 8.70 ns (grade 7.69 ns)
     - setup slack +0.924 ns (typical +3.191, fast +3.527)
     - setup slack +0.924 ns (typical +2.682, fast +3.226)
     - setup slack +0.924 ns (typical +2.682, fast +3.226)
     - setup slack +0.279 ns at 7.69 ns (typical +2.040, fast +2.416)
     - setup slack +0.821 ns (typical +2.742, fast +3.263)
     - setup slack +0.656 ns (typical +2.550, fast +3.168)
   * - hold, 50 ps uncertainty, every mode and corner
     - ≥ 0 (block aim +30 ps at the fast corner)
     - +0.087 ns fast, +0.151 typical, +0.215 slow
     - +0.087 ns fast, +0.151 typical, +0.215 slow
     - +0.087 ns fast, +0.151 typical, +0.215 slow
     - +0.087 ns fast (a removal in ``shift``; hold alone +0.095), +0.143 typical, +0.226 slow
     - +0.098 ns fast, +0.158 typical, +0.228 slow
     - +0.092 ns fast, +0.148 typical, +0.227 slow
   * - ring clock
     - 40 ns
     - met in every mode
     - met in every mode
     - met in every mode, the new paths with +20.0 ns or more of setup and +0.388 ns or more of hold
     - met in every mode
     - met in every mode
     - met in every mode
   * - scan shift and capture
     - 40 ns, both clocks
     - setup slack +16.92 ns slow, hold +0.087 ns fast, capture reset recovery +17.67 ns, removal +0.181 ns
     - same
     - setup slack +16.33 ns slow, hold +0.087 ns fast
     - setup slack +15.86 ns slow, hold +0.087 ns fast
     - setup slack +18.01 ns slow, hold +0.098 ns fast, capture reset recovery +17.23 ns, removal +0.129 ns
     - setup slack +16.27 ns slow, hold +0.092 ns fast, capture reset recovery +15.68 ns, removal +0.144 ns
   * - port budgets
     - drive in and probe out 3.5 ns (later revisions, grade and low-power revision 4.35 ns), observation in 4.35 ns, ring 16 ns
     - setup slack (slow) drive in +3.433, observation in +2.575, probe out +2.564, ring in +16.92 ns; hold (fast) +0.142 ns or more; port skew 0.086 ns
     - drive in +2.283 ns and probe out +1.714 ns of setup at 4.35 ns (slow), hold +0.208 and +0.190 ns (fast), port skew 0.086 ns
     - drive in +2.283, probe out +1.714, observation in +2.575, ring in +16.33 ns (slow); hold +0.142 ns or more (fast); port skew 0.086 ns
     - drive in +1.355, probe out +2.311, observation in +1.299, ring in +15.86 ns at 7.69 ns (slow); hold +0.136 ns or more (fast); port skew 0.092 ns
     - drive in +1.862, probe out +2.108, observation in +1.804, ring in +18.01 ns (slow); hold +0.138 ns or more (fast); port skew 0.072 ns
     - drive in +1.490, probe out +3.180, observation in +1.610, ring in +16.27 ns (slow); hold +0.118 ns or more (fast); port skew 0.218 ns
   * - useful skew
     - only with 1.05 times the skew plus 0.1 ns left at each receiving end
     - none
     - none
     - none
     - the three estimate macros 0.27 to 0.30 ns earlier on the built tree, where the receiving ends kept +4.841 and +2.084 ns against the 0.412 ns needed; 0.31 to 0.38 ns on the final layout (slow); ``clk`` skew elsewhere 0.286 ns slow, 0.145 ns fast
     - none; ``clk`` skew 0.250 ns slow
     - the three estimate macros 0.30 to 0.44 ns earlier on the built tree and 0.46 to 0.51 ns on the final layout (slow), 0.17 to 0.23 ns (fast); ``clk`` skew elsewhere 0.376 ns slow, 0.123 ns fast
   * - starting utilization
     - 56%
     - 56.2% after scan insertion, 56.8% placed, 58.9% routed, and 0.25% of spare cells
     - same cells, 67 moved
     - same cells in the same places
     - 57.8% placed, 59.3% routed
     - 56.2% after scan insertion, 57.3% placed, 59.4% routed
     - 56.1% after scan insertion, 56.7% placed, 58.1% routed, and 0.25% of spare cells
   * - outline, fixed at RTL freeze
     - 3:2 rectangle
     - 2,619 by 1,746 um, 4,572,774 um² (limit 4,573,000)
     - same
     - same
     - same, with ports, pins and pin order frozen to metal revision 1's
     - same, with ports, pins and pin order frozen to metal revision 1's
     - 3,141 by 2,094 um, 6,577,254 um² (limit 6,625,000), fixed at its freeze ``a02b3aa``; its own pin positions in metal revision 1's order
   * - layers
     - Metal1 to TopMetal1, TopMetal2 free
     - no wire on TopMetal2
     - same
     - same; Metal5 and TopMetal1 unchanged
     - no wire on TopMetal2
     - no wire on TopMetal2
     - no wire on TopMetal2
   * - static IR drop
     - 3% per rail
     - 0.04%
     - 0.04%
     - 0.04%
     - 0.05%
     - 0.05%
     - 0.07%
   * - throughput
     - one pair per cycle
     - ``sample_rate_pct`` 100
     - same RTL
     - ``sample_rate_pct`` 100
     - ``sample_rate_pct`` 100
     - ``sample_rate_pct`` 100
     - ``sample_rate_pct`` 100, all 512 hit-count words read back
   * - update of one chain
     - ≤ 1,500 cycles
     - 1,048 cycles
     - same RTL
     - 1,048 cycles
     - 1,048 cycles (8.1 us)
     - 1,048 cycles
     - 1,310 cycles (11.4 us)
   * - power at the workload, typical corner, whole run
     - low-power revision at most 43.0 mW
     - 50.6 mW
     - 50.7 mW
     - 50.7 mW
     - 53.3 mW
     - 40.3 mW over 552,367 ns
     - 35.3 mW over 694,647 ns, 24.52 uJ (74.2 mW, 51.57 uJ with the macro clock pins counted); no goal
   * - DRC, LVS, antennas
     - clean, no waiver
     - clean, and the kit's extra rules clean
     - clean, and the kit's extra rules clean
     - clean, the kit's extra rules clean (record run), and no marker of the stricter antenna deck
     - clean, and the kit's extra rules clean (closure run)
     - clean, the kit's extra rules clean (record run), and no marker of the stricter antenna deck
     - clean, the kit's extra rules clean (record run), and no marker of the stricter antenna deck
   * - global routing
     - no overflow before detailed routing
     - 0 tracks
     - incremental, 0
     - changed nets only, in a scratch session, 0 violations
     - 0 tracks
     - 0 tracks
     - 0 tracks, after the column gaps were widened (46 before)
   * - size
     - about 31,000 cells (estimate)
     - 38,461 synthesized, 52,930 placed with scan, tree, repair and 768 spare and tie cells
     - same
     - 38,478 synthesized from the patched RTL; 52,930 placed, 35 of the spares in use
     - 38,847 synthesized at 7.69 ns; 53,206 placed with 736 spare and tie cells
     - 38,573 synthesized; 53,340 placed with 736 spare and tie cells, 68 clock gates
     - 43,086 synthesized (plan 41,000); 59,589 placed with 1,096 spare and tie cells
   * - ECO limits
     - RTL, clock tree, macros and other pins unchanged, at most 600 cells added or moved
     -
     - 0 cells added or resized, the 67 drive port buffers moved with their pins, clock tree, macros, spares and every other pin unchanged (frozen check passed), routed netlist proved equal to the RTL (``make eco-equivalence``)
     - metal and via layers only: 0 cells added, removed, resized or moved, base layers, pins, outline, clock tree but the spare flop's clock, Metal5 and TopMetal1 unchanged, 95 nets rerouted (frozen check passed); equal to the resynthesized patched RTL and to the patched RTL (sign-off)
     - a new layout, not an ECO; equal to its synthesis and to metal revision 1's RTL (sign-off)
     - a new layout, not an ECO; equal to its synthesis and RTL (sign-off), in lockstep with metal revision 1 and proved equal to it where registers are kept
     - a new layout, not an ECO; equal to its synthesis and RTL (sign-off)

Power
-----

Sign-off takes each macro clock pin's states at the product of its enable
pins' duties, which counts a lane macro's reads at about a fifth of their
edges. With the macro clock edges counted by the bench (records "Phase
energies of the workload run" and "128-bin derivative, power"), metal
revision 1 draws 83.74 mW, the low-power revision 73.39 mW and the
derivative 74.24 mW, of which the macros' clock pins take 24.0, 24.0 and
33.0 uJ. The derivative's run is 694.6 us against 552.4 us, since it reads
back 512 hit-count words, so its energy is given beside its power. The
grade's workload run is only 6% shorter than metal revision 1's, since its
register traffic runs on the 40 ns ``ring_clk``, so its power rises by 5%
and not by the clock's 13%.

Energy of each phase of the workload in uJ, from the layout tool with the
macro clock pins counted:

.. list-table::
   :header-rows: 1

   * - Phase
     - Metal revision 1
     - Low-power revision
     - 128-bin derivative
   * - captures
     - 34.69 (225.3 us)
     - 32.24 (225.3 us)
     - 40.32 (234.2 us)
   * - read-back
     - 2.05 (186.8 us)
     - 0.97 (186.8 us)
     - 1.69 (309.9 us)
   * - updates
     - 5.09 (140.3 us)
     - 4.11 (140.3 us)
     - 5.87 (150.5 us)
   * - whole run
     - 41.82
     - 37.32
     - 47.88

Sign-off's power by kind in mW, from its per-instance figures:

.. list-table::
   :header-rows: 1

   * - Kind
     - Metal revision 1
     - Low-power revision
     - 128-bin derivative
   * - register clock pins
     - 16.73
     - 11.21
     - 10.15
   * - clock tree cells
     - 9.70
     - 6.03
     - 5.78
   * - register data
     - 8.21
     - 6.99
     - 5.91
   * - macros
     - 11.37
     - 11.30
     - 9.27
   * - logic
     - 2.72
     - 2.74
     - 2.22
   * - repair and port buffers
     - 0.96
     - 1.19
     - 1.29
   * - hold delay cells
     - 0.92
     - 0.74
     - 0.55
   * - clock gates
     - 0.06
     - 0.14
     - 0.14
   * - all
     - 50.67
     - 40.32
     - 35.30
   * - with the macro clock pins counted
     - 83.74
     - 73.39
     - 74.24

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Deliverable
     - Where
   * - GDS, netlists with and without supplies, LEF, SPEF at three corners, Liberty of each mode at three corners, SDC by mode
     - ``make views`` builds them into ``build/views/base/``, ``build/views/eco/``, ``build/views/m1/``, ``build/views/g130/`` and ``build/views/lp/``; ``make b128-views`` into ``build/views/b128/``
   * - pin order of each build
     - ``doc/pins_base.txt``, and ``doc/pins_eco.txt``, which metal revision 1, the grade and the low-power revision keep, and ``doc/pins_b128.txt`` (generated by ``scripts/pin_order.py``)
   * - spare cell map of each build
     - ``doc/spares_base.txt``, ``doc/spares_eco.txt``, ``doc/spares_m1.txt``, ``doc/spares_g130.txt``, ``doc/spares_lp.txt``, ``doc/spares_b128.txt`` (generated by ``scripts/spare_map.py``)
   * - ECO scripts
     - drive bus revision: ``eco/drive_bus.tcl``, ``eco/dcal_func.sdc``, ``eco/settings.tcl``; metal revision 1: ``eco/metal1*.tcl``, ``eco/metal1_rtl.patch``, ``eco/metal1_bench.patch``
   * - the grade's settings and useful skew step
     - ``grade/settings.tcl``, ``grade/useful_skew.tcl``, ``grade/dcal130.json``
   * - the low-power revision's units, settings and power split
     - ``lp/rtl/``, ``lp/settings.tcl``, ``lp/dcal_lp.json``; ``power.mk``, ``scripts/power_report.tcl``, ``scripts/power_split.py``
   * - the derivative's unit and bench patches, settings, floorplan and checks
     - ``b128/rtl/*.patch``, ``b128/bench.patch``, ``b128/settings.tcl``, ``b128/post_tree.tcl``, ``b128/dcal_b128.json``; ``b128.mk``, ``b128_checks.mk``, ``scripts/channel_demand.tcl``
   * - interface slack note and integration notes
     - ``doc/interface_slack.rst`` (generated by ``make slack-note``), ``doc/integration.rst``

Metal revision 1 leaves every unit at least 25 free spare gates and 5 free
flops within 150 um. The registers have 101 and 24, the ring node 51 and 14
and the probe generator 27 and 6. In the grade, the low-power revision and
the derivative every spare is free.

Build times
-----------

``make layout`` builds the routed base and its GDS in about two minutes,
``make metal`` metal revision 1 from the drive bus revision in under a
minute, ``make grade`` the grade in about a minute, ``make lp`` the
low-power revision in under two minutes and ``make b128`` the derivative in
about two minutes. ``make power-split-m1``, ``make power-split-lp`` and
``make power-split-b128`` take 12 to 15 minutes each. Outside a release
sign-off's DRC also runs the kit's extra rules and takes longer (51 minutes
for the derivative's record run). ``make drc-extra`` took 26 minutes for
release 1.1.

Status at release 1.5
---------------------

Closed at this release: the specification and interface reference (with the
main reset's release to the clock edge, the clock gates' running cycles,
metal revision 1, the 130 MHz grade, the low-power revision and the 128-bin
derivative), the reference model and self-checking testbench, the full RTL,
constraints for ``func``, ``shift`` and ``capture``, synthesis, floorplan,
power grid, scan (eight chains, each starting and ending at its pins),
placement with spare cells, clock tree, global routing without overflow,
detailed routing, a repair stage on the routed design, GDS, the drive bus
revision, metal revision 1 on the spare cells, the 130 MHz grade with its
useful skew, the low-power revision with its power split, the 128-bin
derivative with its own floorplan, update engine, bench patch and useful
skew, and the hand-off views of all six builds (``make views``, ``make
b128-views``).

All six builds have SIGNOFF PASS with the release bars from a clean
checkout, and the project's own checks pass on each: scan shift through
every chain, known outputs after reset, the floorplan check, pin order,
spare map, LEF check with antenna areas and timing models, for the grade
also its clock report, budget rows and resend edges, for the low-power
revision its clock report, lockstep with metal revision 1 and gate proof,
and for the derivative its clock report, its runs in the four-state
simulator and the stricter antenna deck. The exception is the
low-power revision's power goal, which its own check holds open, so five
builds are signed off and the low-power revision is signed off on every
target but its power. Open at this release:

- The low-power revision's goal of 43.0 mW is met only by sign-off's figure
  of 40.32 mW. With the macro clock edges counted its workload draws
  73.39 mW, and the macros alone take 44.4 mW of it, so no measure on the
  registers and clock tree can reach the goal. ``make lp-power-goal`` stands
  in for sign-off's figure and fails, and the row ``lp-power-goal`` in
  ``signoff/pending`` gives the reason with ``tool:``.
- Mutants that survive without a difference at the ports: two in release
  1.1's RTL and in metal revision 1's, which the grade and the low-power
  revision share, and in the derivative the same two and the hit memory's
  write clock inverted.
- Sign-off proves 7,563 of the low-power revision's 7,988 registers' next
  states and 8,115 of the derivative's 8,584. The low-power revision's gate
  proof leaves its drop counter fault undecided.
- Runs in Verilator from a random start fail in the low-power revision and
  the derivative (record "Four-state simulator mismatch on metal
  revision 1").
- In ``func`` the timing models' reset recovery arcs are not compared, and
  the top must apply the resets' exceptions itself (integration notes).
- Metal revision 1's spare flop is on no scan chain.
- The DRC density rules were not run, and the kit's extra DRC rules ran in
  the record runs of the grade, the low-power revision and the derivative,
  not in the release run.
- In the grade a ``nand3_1`` stage of the firmware read data path still
  spends 1.38 ns on a long wire. The path keeps +0.853 ns.
- The layout tool counts a register's clock pin at about half of sign-off's
  figure for the same activity (record "Power split of metal revision 1").
- In the low-power revision and the derivative 440 or more registers are
  still clocked in every cycle (``lane_bus``, the hit counter's read path,
  the probe's state and output, the chip history).
- The released ring node returns the kept high half with an error or busy
  answer to a read of that half. It is fixed in the derivative only.
