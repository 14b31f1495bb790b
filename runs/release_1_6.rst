Release 1.6 runs
================

Release 1.6 is not made yet. Its third release run, from a clean clone of
commit 3fcdaeb beside the locked limits, with an empty home folder and a
build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

for 104 minutes. It rebuilt the three revisions, the 130 MHz grade, the
low-power revision's re-spin and the 128-bin derivative from the RTL, and
ran the project's own checks up to the derivative's (scan shift, known
outputs after reset, the floorplan check, the overflow guard, the checks of
each revision, the spare maps, the grade's resend edges, the low-power
revision's lockstep with metal revision 1, with the new checks of its
measures, and its gate proof, the pin orders, the views of the first five
builds with their LEF checks, the clock reports and the grade's budget
rows). Five builds passed sign-off with the release bars and the derivative
failed:

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-lp: 32 passed; not applicable: levels, faults
   PASS  record       17 of 17 items passed      (each of those five)
   SIGNOFF FAIL dcal-b128 (not signed off): 28 passed; failed: clocks, rebuilt, record; not applicable: frozen, levels, faults

The final DEFs of the base revision, the drive bus revision, metal revision
1 and the grade equal those of the release 1.5 clone byte for byte (sha256
0722d187..., 0b39379e..., 02bd44b4..., 52370d01...), and the low-power
revision's equals that of its record run on main (eb75db0c...). The
derivative's did not (4c573db5... against 3c32c52c...): its stages equal
release 1.5's up to placement and differ from the tree on. The derivative's
settings source the low-power revision's, so the re-spin's tree options
(``cts_power_options`` with a 0.6 ns leaf slew, and ``tree_slew_bound``)
reached the derivative's tree. Eight register clock pins then had a slow
edge of up to 162 ps at the typical corner (sign-off allows 150), setup
fell to +0.405 ns, and the spare map and recorded figures no longer
matched. The derivative's settings now take both options out after sourcing
the revision's (commit 9238b5b). ``make b128`` on main, rebuilt from the
tree stage with that change at 8 threads, gives the derivative's final DEF
of release 1.5 byte for byte (3c32c52c...) in 57 s. The run stopped there, so the
derivative's checks after its sign-off, ``make lp-power-goal`` and the view
check did not run in it. ``make lp-power-goal`` passed on main on the same
re-spin layout (62.832 against 64.349 mW).

Two earlier release runs were stopped. The first, at
9b2fee3, was stopped by hand once the re-spin's record run showed that the
recorded figures were still release 1.5's layout's, which the release's
record check would fail; they were renewed at c775d36. The second, at
c775d36, stopped at the revision's clock report: the tree built for a
0.6 ns slew has 1,999 inverters in pairs below its clock gates, 5,239
register clock pins hang on leaf inverters, and the report took any pin
not on a tree buffer for a pin without a tree. The report now takes
inverters as tree cells too (c0d2104), and still stops on the placed
database without a tree.

Not run in these runs: the DRC density rules, the kit's extra DRC rules
(which sign-off leaves out at this size in a release; they passed on the
re-spin's record run, and on the record runs of the grade and the
derivative, whose layouts are unchanged), flat timing at the top, and
dynamic IR drop. The stricter antenna deck found no marker on the re-spin
(``make lp-antenna-strict``, on the same layout).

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
  after it that sizes up the buffer of any slow register clock pin. These
  settings are the revision's alone, and a base rebuilt with the changed
  tree stage gives its released DEF byte for byte.
- **Figures.** The re-spin draws 62.832 mW counted against metal revision
  1's 75.705 mW, a saving of 17.0%, and 34.637 mW in sign-off. Setup is
  +1.002 ns and hold +0.104 ns at sign-off.
- **Checks.** The lockstep run against metal revision 1 compares every
  output port and every macro port's enables, addresses and write data, and
  accepts a held-off read only where metal revision 1 forwards that pair.
  It also requires every read that forwarding replaces at distance one or
  three to be held off, and the lanes' sums to load only for the match that
  takes them (commit 2fe98ae). It fails
  on copies with a read held off at distance four, with a probe sign
  inverted, with the distance-one hold-off removed and with the delayed
  sums loaded after every pair. The gate proof takes the top, lanes and hit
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
figures come from the third release run (3fcdaeb), its interface figures from
``make slack-note`` in that run's clone (not committed, since the
derivative's run failed), and its counted power from
``make power-split-lp`` and ``make lp-power-goal`` on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Target
     - Specification
     - Low-power revision, release 1.6
     - Release 1.5's layout
   * - main clock, slow corner, 5% OCV, 0.26 ns uncertainty
     - 8.70 ns
     - setup slack +1.002 ns (typical +2.766, fast +3.273)
     - +0.821 ns (typical +2.742, fast +3.263)
   * - hold, 50 ps uncertainty, every mode and corner
     - ≥ 0 (block aim +30 ps at the fast corner)
     - +0.104 ns fast, +0.168 typical, +0.245 slow
     - +0.098 ns fast, +0.158 typical, +0.228 slow
   * - ring clock
     - 40 ns
     - met in every mode
     - met in every mode
   * - scan shift and capture
     - 40 ns, both clocks
     - setup slack +16.35 ns slow, hold +0.104 ns fast, capture reset recovery +18.08 ns, removal +0.169 ns
     - setup slack +18.01 ns slow, hold +0.098 ns fast, capture reset recovery +17.23 ns, removal +0.129 ns
   * - port budgets
     - drive in, probe out and observation in 4.35 ns, ring 16 ns
     - drive in +1.856, probe out +2.158, observation in +1.930, ring in +17.87 ns (slow); hold +0.118 ns or more (fast); port skew 0.225 ns
     - drive in +1.862, probe out +2.108, observation in +1.804, ring in +18.01 ns (slow); hold +0.138 ns or more (fast); port skew 0.072 ns
   * - clock tree
     - skew for ``clk``; useful skew only with 1.05 times the skew plus 0.1 ns left at each receiving end
     - built for power: leaf slew 0.6 ns, 869 buffers and 1,999 inverters, 4.14 mW; ``clk`` skew 0.398 ns slow and 0.193 ns fast at the register clock pins (clock report), 0.396 ns in sign-off; no useful skew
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
     - 0.045% (0.54 mV)
     - 0.049%
   * - update of one chain
     - ≤ 1,500 cycles
     - 1,048 cycles
     - 1,048 cycles
   * - power at the workload, typical corner, whole run
     - at most 0.85 times metal revision 1 on one basis (counted); sign-off's figure at most 43.0 mW
     - 62.832 mW counted over 552,367 ns (34.71 uJ), 83.0% of metal revision 1's 75.705 mW, a saving of 17.0%; sign-off 34.637 mW (19.13 uJ)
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
     - 38,967 synthesized; 54,336 placed with 744 spare and tie cells, 84 clock gates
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
lp          8.70   552.367       34.637      62.832     34.706
b128        8.70   694.647       35.304      68.932     47.884
======== ======= ========= ============ =========== ==========

The low-power revision's counted power by kind, from ``make power-split-lp``
on release 1.5's layout (record "Low-power re-spin, counted power") and on
the re-spin's (at 9b2fee3):

=========================  ===========  ===========
Kind, mW                   release 1.5  release 1.6
=========================  ===========  ===========
macros, lane accumulators  35.583       35.109
macros, estimates          7.181        7.181
macros, hit counts         1.605        1.584
register data              6.987        5.944
clock tree                 6.027        4.141
register clock pins        5.422        4.180
logic                      2.707        2.575
repair and port buffers    1.190        1.226
hold delay cells           0.736        0.738
clock gates and latches    0.133        0.154
all                        67.571       62.832
=========================  ===========  ===========

Status
------

Five builds have SIGNOFF PASS with the release bars from the clean checkout
of 3fcdaeb, the re-spin among them. The release of all six, with the
derivative rebuilt byte for byte, its checks, the power goal in the release
run and the view check, is still to be run. Open:

- Sign-off's power figure takes each macro clock pin's states at the
  product of its enable pins' duties, which undercounts the lane macros'
  reads, and takes a register's clock pin at 1.65 to 2.0 times the typical
  Liberty's energy. Both are rows with ``tool:`` in ``signoff/pending``, and
  ``make lp-power-goal`` stands in for the goal with 62.832 against
  64.349 mW.
- The re-spin's hold delay cells (0.738 mW) and repair buffers (1.226 mW)
  were not reduced: earlier macro clocks and downsizing were not tried, and
  no slack was traded. A distance-two hold-off was not taken, since an
  update or firmware write in the next cycle can reload the address it
  compares.
- The step after the tree sizes up only buffers. A slow register clock pin
  on a leaf inverter would be left as it is; sign-off's clocks check found
  none on this layout.
- The lockstep checks the held-off reads and the lanes' sum loads, but not
  the enables of the lanes' unit gates, the hit counter's gate and the top's
  read bus gates, so a gate that opens more often than needed passes every
  test.
- Mutants that survive without a difference at the ports: survivors 1 and
  105 in release 1.1's RTL, metal revision 1's and the re-spin's, and in
  the derivative the same two and the hit memory's write clock inverted.
  The re-spin's survivors 99 and 100 change power alone; the lockstep fails
  on copies of both.
- Sign-off rests 416 of the re-spin's 28,784 compare points on random
  cycles, and the derivative's as in release 1.5. The low-power revision's
  gate proof leaves its drop counter fault undecided.
- Runs in Verilator from a random start fail in release 1.5's low-power
  revision and the derivative (record "Four-state simulator mismatch on
  metal revision 1"); they were not rerun on the re-spin.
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
