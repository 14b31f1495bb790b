Release 1.6 runs
================

Release 1.6 is commit d026696. A clean clone of it, beside the locked
limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

for 111 minutes, beside other runs on the same machine. It rebuilt the
three revisions, the 130 MHz grade, the low-power revision's re-spin and
the 128-bin derivative from the RTL, and ran the project's own checks (scan
shift, known outputs after reset, the floorplan check, the overflow guard,
the checks of each revision, the spare maps, the grade's resend edges, the
low-power revision's lockstep with metal revision 1 and its gate proof, the
pin orders, the views of all six builds with their LEF checks, the clock
reports, the grade's budget rows and the derivative's checks). All six
builds passed sign-off with the release bars, and the run ended on the
counted power goal:

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-b128: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed      (each of the six)
   pass the revision draws 62.886 mW against 0.85 x 75.705 = 64.349 mW (-1.463 mW, 83.1% of metal revision 1)

The final DEFs of the base revision, the drive bus revision, metal revision
1, the grade and the derivative equal those of the release 1.5 clone byte
for byte (sha256 0722d187..., 0b39379e..., 02bd44b4..., 52370d01...,
3c32c52c...), and the low-power revision's equals that of its record run
(54e4a975...). ``make view-check`` in the same clone then passed the
timing models of all six builds in all three modes and corners, the
re-spin's within 0.005 ns of the routed block and the others within 0.018
ns. ``make slack-note`` in the clone wrote the interface slack note. CI
from a clean clone of cae48f0, the release commit with the re-spin's
picture redrawn, passed 23 steps in 16 minutes beside the release run.

The re-spin's record runs were made on the same layout in a clone of main
with its own build folder. A ``--record`` run of every check but mutants,
gate simulation, RTL, DRC and LVS wrote its figures to
``runs/signoff.csv`` (setup +1.005 ns, hold +0.100 ns, 34.692 mW, 4.013 m
of wire). A run of every check outside a release, so that DRC also ran the
kit's extra rules, gave ``SIGNOFF PASS dcal-lp: 31 passed; not applicable:
lock, levels, faults``, where ``lock`` had no lock beside that clone to
compare. DRC ran the deck's 862 rules with no marker in 2,209 s, LVS
passed in 715 s, and the mutant check caught 29 of 30 in all and 17 of 20
in the control logic, with survivors 1, 99, 100 and 105 as before. The
stricter antenna deck found no marker in its 31 rules (``make
lp-antenna-strict``).

Not run in the release run: the DRC density rules, the kit's extra DRC
rules (which sign-off leaves out at this size in a release; they passed in
the record runs of the re-spin, the grade and the derivative, whose layouts
are the released ones), flat timing at the top, and dynamic IR drop.

Earlier release runs
--------------------

Five earlier release runs of 1.6 did not give the release.

- **9b2fee3.** Stopped by hand once the re-spin's record run showed that
  the recorded figures were still those of release 1.5's layout, which the
  release's record check would fail. They were renewed at c775d36.
- **c775d36.** Stopped at the revision's clock report. The tree built for a
  0.6 ns slew has 1,999 inverters in pairs below its clock gates, 5,239
  register clock pins hang on leaf inverters, and the report took any pin
  not on a tree buffer for a pin without a tree. The report now takes
  inverters as tree cells too (c0d2104), and still stops on the placed
  database without a tree.
- **3fcdaeb, 104 minutes.** Five builds passed and the derivative failed
  (``SIGNOFF FAIL dcal-b128 (not signed off): 28 passed; failed: clocks,
  rebuilt, record``). Its final DEF differed from release 1.5's (4c573db5...
  against 3c32c52c...) from the tree on. The derivative's settings source
  the low-power revision's, so the re-spin's tree options
  (``cts_power_options`` with a 0.6 ns leaf slew, and ``tree_slew_bound``)
  reached the derivative's tree. Eight register clock pins then had a slow
  edge of up to 162 ps at the typical corner (sign-off allows 150), setup
  fell to +0.405 ns, and the spare map and recorded figures no longer
  matched. The derivative's settings now take both options out after
  sourcing the revision's (9238b5b), and ``make b128`` gives release 1.5's
  DEF again.
- **937b2c1.** Stopped by hand after 7 minutes, in the grade's layout, to
  take in the lockstep's checks of the re-spin's unit and read bus gates
  (4603688, below), so that the release carries them.
- **4603688, 106 minutes.** SIGNOFF PASS with the release bars for all six
  builds, ``record`` passed on each, and the counted power goal passed
  (62.832 against 64.349 mW). ``make view-check`` in its clone then failed
  the re-spin's timing models by up to 0.031 ns against 0.020 ns (section
  "View check of the re-spin"). The re-spin was laid out again with a clock
  buffer at each clock pin (1c07ef6), its spare map and recorded figures
  renewed (d026696), and the release run repeated.

Lockstep checks of the gates
----------------------------

Before 4603688 the lockstep checked the held-off reads and the lanes' sum
loads but not the re-spin's other new gates, so a gate that opened more
often than needed passed every test. The lockstep now holds each lane's
clock to the cycles in which metal revision 1's lane clock runs, the hit
counter's clock to the cycles in which metal revision 1's hit counter has a
pair, a request, a read or its data, or a write in flight, the lane and hit
read bus registers to the third cycle after a read of their own, and the
read select pipeline to the three cycles from a lane read. Three planted
copies fail, each on its first difference:

.. code-block:: text

   open_bus, bench: LOCKSTEP u_lane_bus_gate opened with no read in flight at 351223.350 ns, clk cycle 40371
   open_lane, bench: LOCKSTEP u_lane0 clock ran with nothing in flight in metal revision 1's unit at 2892.750 ns, clk cycle 333
   open_hits, bench: LOCKSTEP u_hits clock ran with nothing in flight in metal revision 1's unit at 2892.750 ns, clk cycle 333

The first loads the lane bus one cycle early, the other two keep the clock
of the lanes or of the hit counter running while their last pair address is
not zero. The re-spin passes all twelve bench runs and the four random
seeds. In the workload run (63,416 ``clk`` cycles compared) the lane clocks
run in 28,165 to 28,417 cycles, the hit counter's in 28,647, the select
pipeline's in 3,832, and the lane and hit bus gates open in 1,704 and 526
cycles. The gates of the alignment, control and register units, which the
re-spin took unchanged from release 1.5, are still not checked this way.

View check of the re-spin
-------------------------

The view check times each mode's Liberty model at each corner as a cell of
a small top and compares every interface's worst slack with the routed
block's under the same constraints, to 0.020 ns. In the release run of
4603688 the re-spin's models failed it in every mode at the slow corner,
and for two rows at the typical corner. In ``func``:

.. code-block:: text

   FAIL ring_out setup at slow_1p08V_125C in func: model differs from block by -0.031 ns
   FAIL ring_in hold at slow_1p08V_125C in func: model differs from block by -0.028 ns
   FAIL probe_out setup at slow_1p08V_125C in func: model differs from block by -0.025 ns
   FAIL ring_out setup at typ_1p20V_25C in func: model differs from block by -0.024 ns

with 11 failing rows in ``func`` and 14 in ``shift`` and ``capture``. The
differences have one sign pattern: setup better and hold worse at the
inputs, setup worse and hold better at the outputs, as if the model's clock
arrived 20 to 30 ps late. Release 1.5's layout of the revision passed with
at most 0.005 ns.

The tree built for power had left weak roots far from the clock pins
(distances along x and y):

======================  ===========================  ===========================
Clock                   Re-spin at 4603688           Metal revision 1
======================  ===========================  ===========================
``clk`` root            ``sg13g2_buf_4``, 1,186 um   ``sg13g2_buf_8``, 668 um
``clk`` port net        0.150 pF                     0.076 pF
``ring_clk`` root       ``sg13g2_buf_1``, 1,536 um   ``sg13g2_buf_8``, 629 um
``ring_clk`` port net   0.125 pF                     0.050 pF
======================  ===========================  ===========================

In a timing report of the worst ``ring_out`` path at the slow corner, the
``ring_clk`` root alone takes 1.121 ns in the block. From the port to
``ring_out_data[48]`` the block takes 3.328 ns and the model's arc 3.389 ns.
The weak root's delay changes steeply with the slew that the long port net
gives it, and the model's table, with points at 0.329 and 0.641 ns of input
slew, does not follow it closely enough.

Four layouts of the re-spin, rebuilt from the tree on in a clone of main
with its own build folder, each with its views and the view check of its
three modes, tested the cause:

===================================================  ============  ==================  ===========
Tree roots                                           Worst model   Flow timer, slow    Floorplan
                                                     difference    setup, fast hold    check
===================================================  ============  ==================  ===========
at 4603688 (``buf_4`` and ``buf_1``)                 0.031 ns      +0.962, +0.100 ns   58.9%, pass
``-root_buf sg13g2_buf_8``, placed by the tree       0.022 ns      not read            not run
the same, then moved next to their pins              0.006 ns      +0.944, +0.098 ns   59.1%, fail
tree as built, roots sized to ``buf_8`` and          0.004 ns      +1.006, +0.088 ns   59.1%, fail
moved next to their pins, port delays read again
tree as built, an ``sg13g2_buf_8`` next to each      0.005 ns      +0.947, +0.093 ns   58.9%, pass
clock pin driving the root
===================================================  ============  ==================  ===========

With the root buffer option alone the ``ring_clk`` rows passed, and the
``clk`` root, 1,269 um from its pin, still left ``probe_out`` and
``scan_out`` setup at 0.021 and 0.022 ns. The option also changed the tree:
that layout has 405 more ``sg13g2_buf_8`` and 932 fewer ``sg13g2_inv_1``
than the released one. Moving the roots to the pins passed the view check,
but the repair after the tree then resized 3,068 cells, removed 711
buffers and inserted 584 (2,110 resized and 22 inserted at 4603688), and
its hold repair found 1,222 failing endpoints and inserted 1,859 hold
buffers (1,099 and 1,656). The utilization over the core rose from 58.9%
to 59.1%, over the floorplan check's bound of 59.0%. The likely cause is
that the tree's first level, balanced about the root's place, lies at
different distances from the pin; this was not traced.

The last layout is taken (``lp/post_tree.tcl``, commit 1c07ef6). In the
step after the tree, an ``sg13g2_buf_8`` is placed 20 um inside the core
next to each clock pin and drives the former port net to the root. The
tree stays as built, the top's driver sees a short net, and the long net is
inside the block, where the model's arcs hold it. The revision has two more
clock cells, and its port nets of ``clk`` and ``ring_clk`` are the pin
buffers' inputs.

The long nets that the pin buffers drive are routed on the router's
default rule, without the double spacing that the tree's own upper nets
get. ``scripts/clock_net_length.py`` on the final DEF of release 1.6
(sha256 54e4a975..., read during release 1.7's work) gives:

=================  ==========  ========  ==================================
Net                Length      Rule      Layers (um)
=================  ==========  ========  ==================================
``clk_root``       1,156 um    default   Metal4 710, Metal5 446
``ring_clk_root``  1,519 um    default   TopMetal1 1,186, Metal5 331, Metal4 2
=================  ==========  ========  ==================================

The re-spin stays as released. The compact revision places the same
buffers from its first tree and routes these nets on double width and
spacing (record "Compact revision, first layouts").

Runs from a random start
------------------------

A scratch Verilator build of the re-spin's RTL with its locked testbench,
with sign-off's options, ran the twelve runs at ``+verilator+seed+1
+verilator+rand+reset+2``. All twelve fail, on the first counter read
(``UPDATES`` read 0x3a263421 at ``clk`` cycle 1095, expected 0), as in
release 1.5's low-power revision (record "Four-state simulator mismatch on
metal revision 1"). All twelve pass with the registers started at zero
(``+verilator+rand+reset+0``) and at ``+verilator+seed+4``. The cause is
unchanged: ``stat_updates`` sits on a gated clock with an asynchronous
reset and keeps its random start value when ``rst_main_n`` starts low and
never falls. The four-state simulator, which starts from X, and sign-off's
bench run pass.

On main since release 1.5
-------------------------

Release 1.5 is commit 96415e2. Main replaces the low-power revision's
layout with a re-spin that meets its power requirement, a 15%
saving against metal revision 1 at the released workload with every kind
of power counted at the typical Liberty's energies (block plan, section
"Re-spin for the counted power"; records "Low-power re-spin, counted power"
and "Low-power re-spin, first layouts"). The other five builds are as
released, byte for byte.

- **Basis.** One register of each flop kind was worked out by hand from the
  typical Liberty at its own pin transition. The layout tool agrees with it
  (2.465 against 2.462 uW for ``u_regs.acc_ack``), and sign-off reads 1.65
  to 2.0 times as much, which is the row ``register-clock-power`` in
  ``signoff/pending``. The counted figure is the layout tool's per-instance
  power of the whole workload run with the macro clock pins at the edges
  that the bench counts.
- **Goal.** ``make lp-power-goal`` holds the revision to 0.85 times metal
  revision 1 on that basis, both from one make run. Release 1.5's layout
  failed it (67.571 against 64.349 mW).
- **Re-spin.** The units in ``lp/respin/`` replace the top, the lanes and the
  hit counter of the released low-power units, which stay in ``lp/rtl/`` as
  the derivative's base. Lane and hit-count reads that forwarding replaces
  at distance one and three are held off. The hit counter runs on a unit
  gate, and the top's read select, lane bus and hit bus are gated. The
  lanes' forwarded and delayed sums load only when a match takes them. The
  tree is built for power (leaf slew 0.6 ns, from ten trials), with a step
  after it that sizes up the buffer of any slow register clock pin and
  places an ``sg13g2_buf_8`` next to each clock pin to drive the root. These
  settings are the revision's alone, and a base rebuilt with the changed
  tree stage gives its released DEF byte for byte.
- **Figures.** The re-spin draws 62.886 mW counted against metal revision
  1's 75.705 mW, a saving of 16.9%, and 34.692 mW in sign-off. Setup is
  +1.005 ns and hold +0.100 ns at sign-off.
- **Checks.** The lockstep run against metal revision 1 compares every
  output port and every macro port's enables, addresses and write data, and
  accepts a held-off read only where metal revision 1 forwards that pair.
  It also requires every read that forwarding replaces at distance one or
  three to be held off, and the lanes' sums to load only for the match that
  takes them (commit 2fe98ae), and holds the lane, hit counter and read bus
  gates to the work in flight (4603688). It fails
  on copies with a read held off at distance four, with a probe sign
  inverted, with the distance-one hold-off removed, with the delayed
  sums loaded after every pair, with the lane bus loaded a cycle early and
  with the lane or hit counter clock left running. The gate proof takes the top, lanes and hit
  counter from the revision.
- **Power of every build** is given on the counted basis beside sign-off's
  figure (record "Workload power of every build"), and the integration notes
  say that a top budgets the counted figure.
- **README.** It is cut to the release, its targets and status. The history is
  in the release records and the checks in the verification reference.

Targets and results
-------------------

The RTL was frozen at be8eca4. Metal revision 1 and the grade change it by
``eco/metal1_rtl.patch``. The low-power revision replaces five of metal
revision 1's units by those of ``lp/rtl/`` and then three of them by those
of ``lp/respin/``, and the 128-bin derivative patches the released
low-power units by ``b128/rtl/*.patch``. The five other builds' figures are
those of release 1.5 (record "Release 1.5"), whose layouts this run
rebuilt byte for byte and signed off again. The low-power revision's
figures come from the release run of d026696, which repeated those of the
re-spin's record run (its record check passed), its interface figures from
``make slack-note`` in that run's clone, and its counted power from
``make lp-power-goal`` on the same layout. The re-spin's figures before the
clock pin buffers are in the record "Low-power re-spin, first layouts".

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Target
     - Specification
     - Low-power revision, release 1.6
     - Release 1.5's layout
   * - main clock, slow corner, 5% OCV, 0.26 ns uncertainty
     - 8.70 ns
     - setup slack +1.005 ns (typical +2.759, fast +3.259)
     - +0.821 ns (typical +2.742, fast +3.263)
   * - hold, 50 ps uncertainty, every mode and corner
     - ≥ 0 (block aim +30 ps at the fast corner)
     - +0.100 ns fast, +0.167 typical, +0.254 slow
     - +0.098 ns fast, +0.158 typical, +0.228 slow
   * - ring clock
     - 40 ns
     - met in every mode
     - met in every mode
   * - scan shift and capture
     - 40 ns, both clocks
     - setup slack +16.41 ns slow, hold +0.100 ns fast, capture reset recovery +18.13 ns, removal +0.165 ns
     - setup slack +18.01 ns slow, hold +0.098 ns fast, capture reset recovery +17.23 ns, removal +0.129 ns
   * - port budgets
     - drive in, probe out and observation in 4.35 ns, ring 16 ns
     - drive in +1.859, probe out +2.042, observation in +1.862, ring in +18.00 ns (slow); hold +0.117 ns or more (fast); port skew 0.231 ns
     - drive in +1.862, probe out +2.108, observation in +1.804, ring in +18.01 ns (slow); hold +0.138 ns or more (fast); port skew 0.072 ns
   * - clock tree
     - skew for ``clk``; useful skew only with 1.05 times the skew plus 0.1 ns left at each receiving end
     - built for power: leaf slew 0.6 ns, 869 buffers and 1,999 inverters, and an ``sg13g2_buf_8`` at each clock pin, 4.18 mW (``make lp-tree-power``, 2,870 cells); ``clk`` skew 0.383 ns slow and 0.195 ns fast at the register clock pins (clock report), 0.375 ns in sign-off; no useful skew
     - built for skew, 2,796 buffers, 6.03 mW; ``clk`` skew 0.250 ns slow
   * - starting utilization
     - 56%
     - 56.3% after scan insertion, 57.5% placed, 59.3% routed
     - 56.2%, 57.3%, 59.4%
   * - outline, pins, pin order
     - metal revision 1's (``[frozen]``)
     - 2,619 by 1,746 um, with ports, pins and pin order frozen to metal revision 1's (sign-off's frozen check)
     - same
   * - layers
     - Metal1 to TopMetal1, TopMetal2 free
     - no wire on TopMetal2
     - same
   * - static IR drop
     - 3% per rail
     - 0.043% (0.51 mV)
     - 0.049%
   * - update of one chain
     - ≤ 1,500 cycles
     - 1,048 cycles
     - 1,048 cycles
   * - power at the workload, typical corner, whole run
     - at most 0.85 times metal revision 1 on one basis (counted); sign-off's figure at most 43.0 mW
     - 62.886 mW counted over 552,367 ns (34.74 uJ), 83.1% of metal revision 1's 75.705 mW, a saving of 16.9%; sign-off 34.692 mW (19.16 uJ)
     - 67.571 mW counted (89.3%, a saving of 10.7%); sign-off 40.323 mW
   * - DRC, LVS, antennas
     - clean, no waiver
     - clean; the kit's extra rules clean in the record run; no marker of the stricter antenna deck
     - same
   * - global routing
     - no overflow before detailed routing
     - 0 tracks (the flow stops on any overflow)
     - 0 tracks
   * - size
     - about 31,000 cells (estimate)
     - 38,967 synthesized; 54,398 placed with 744 spare and tie cells, 84 clock gates
     - 38,573 synthesized; 53,340 placed with 736 spare and tie cells, 68 clock gates
   * - equality to metal revision 1
     - a drop-in part
     - a new layout, equal to its synthesis and RTL (sign-off), in lockstep with metal revision 1 with every macro pin compared, and proved equal to it with the top, delay line, estimate pins, lanes and hit counter taken from the revision
     - lockstep at the ports, gate proof with the delay line's and estimate pins' units

Hand-off
--------

The hand-off files are those of release 1.5 (record "Release 1.5", section
Hand-off), built by ``make views`` and ``make b128-views``. The low-power
revision's now come from the re-spin: its units in ``lp/rtl/`` and
``lp/respin/``, its settings and steps in ``lp/settings.tcl`` and
``lp/post_tree.tcl``, its spare map ``doc/spares_lp.txt`` (93 groups, 558
spares and 186 ties, every spare free), and its views in
``build/views/lp/``.

Power
-----

Counted figures are the layout tool's per-instance power of the whole
workload run on the final layout, typical corner, ``func``, with the macro
clock pins at the edges that the bench counts (record "Workload power of
every build"). Sign-off's figure is that of its power check.

======== ======= ========= ============ =========== ==========
build     clk ns    run us  sign-off mW  counted mW  energy uJ
======== ======= ========= ============ =========== ==========
base        8.70   552.367       50.576      75.612     41.766
eco         8.70   552.367       50.658      75.693     41.810
m1          8.70   552.367       50.670      75.705     41.817
g130        7.69   517.447       53.328      80.813     41.816
lp          8.70   552.367       34.692      62.886     34.736
b128        8.70   694.647       35.304      68.932     47.884
======== ======= ========= ============ =========== ==========

The low-power revision's counted power by kind, from ``make power-split-lp``
on release 1.5's layout (record "Low-power re-spin, counted power") and on
the re-spin's with its clock pin buffers (at d026696, in ``make
lp-power-goal``; the layout without them drew 62.832 mW):

=========================  ===========  ===========
Kind, mW                   release 1.5  release 1.6
=========================  ===========  ===========
macros, lane accumulators  35.583       35.109
macros, estimates          7.181        7.181
macros, hit counts         1.605        1.584
register data              6.987        5.955
clock tree                 6.027        4.138
register clock pins        5.422        4.180
logic                      2.707        2.567
repair and port buffers    1.190        1.254
hold delay cells           0.736        0.764
clock gates and latches    0.133        0.154
all                        67.571       62.886
=========================  ===========  ===========

Status
------

All six builds have SIGNOFF PASS with the release bars from the clean
checkout of d026696, the counted power goal passed in the same run, and
the timing models of all six passed the view check. Open:

- Sign-off's power figure takes each macro clock pin's states at the
  product of its enable pins' duties, which undercounts the lane macros'
  reads, and takes a register's clock pin at 1.65 to 2.0 times the typical
  Liberty's energy. Both are rows with ``tool:`` in ``signoff/pending``, and
  ``make lp-power-goal`` stands in for the goal with 62.886 against
  64.349 mW.
- The re-spin's hold delay cells (0.764 mW) and repair buffers (1.254 mW)
  were not reduced: earlier macro clocks and downsizing were not tried, and
  no slack was traded. A distance-two hold-off was not taken, since an
  update or firmware write in the next cycle can reload the address it
  compares.
- The step after the tree sizes up only buffers. A slow register clock pin
  on a leaf inverter would be left as it is; sign-off's clocks check found
  none on this layout.
- The lockstep holds the re-spin's lane, hit counter and read bus gates to
  the work in flight, but not the gates of the alignment, control and
  register units, so such a gate that opens more often than needed passes
  every test.
- Mutants that survive without a difference at the ports: survivors 1 and
  105 in release 1.1's RTL, metal revision 1's and the re-spin's, and in
  the derivative the same two and the hit memory's write clock inverted.
  The re-spin's survivors 99 and 100 change power alone; the lockstep fails
  on copies of both.
- Sign-off rests 416 of the re-spin's 28,784 compare points on random
  cycles, and the derivative's as in release 1.5. The low-power revision's
  gate proof leaves its drop counter fault undecided.
- Runs in Verilator from a random start at ``+verilator+seed+1`` fail in the
  re-spin, as in release 1.5's low-power revision and the derivative
  (section "Runs from a random start").
- In ``func`` the timing models' reset recovery arcs are not compared, and
  the top must apply the resets' exceptions itself (integration notes).
- Metal revision 1's spare flop is on no scan chain.
- The DRC density rules were not run, and the kit's extra DRC rules ran in
  the record runs of the re-spin, the grade and the derivative, not in the
  release run.
- In the grade a ``nand3_1`` stage of the firmware read data path still
  spends 1.38 ns on a long wire. The path keeps +0.853 ns.
- The released ring node returns the kept high half with an error or busy
  answer to a read of that half. It is fixed in the derivative only.
