Release 1.7 runs
================

Release 1.7 is commit 50ab70e. A clean clone of it, beside the locked
limits, with an empty home folder and a build folder of its own, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

for 126 minutes (05:58 to 08:04 UTC), beside other runs on the same machine. It rebuilt the
three revisions, the 130 MHz grade, the low-power revision's re-spin, the
128-bin derivative and the compact revision from the RTL, and ran the
project's own checks (scan shift, known outputs after reset, the floorplan
check, the overflow guard, the checks of each revision, the spare maps, the
grade's resend edges, the low-power revision's lockstep with metal revision
1 and its gate proof, the compact revision's gate proof, the pin orders, the
views of all seven builds with their LEF checks, the clock reports, the
grade's budget rows and the derivative's checks). All seven builds passed
sign-off with the release bars, and the run ended on the two counted power
checks:

.. code-block:: text

   SIGNOFF PASS dcal: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dcal-b128: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dcal-compact: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed      (each of the seven)
   pass the revision draws 62.886 mW against 0.85 x 75.705 = 64.349 mW (-1.463 mW, 83.1% of metal revision 1)
   FAIL the revision draws 63.899 mW against 1.00 x 62.886 = 62.886 mW (+1.013 mW, 101.6% of the re-spin)

The low-power revision's goal passed. The compact revision's counted power
check failed, as it did in the compact revision's record (it is listed in
``signoff/pending`` as ``compact-power-check``), after its copy 1 mW over
the re-spin's figure had failed first, as it must. It is the last step, so
``make`` ended with exit status 2 there and nothing was left undone.

The final DEFs of the six released builds equal release 1.6's byte for byte
(sha256 0722d187..., 0b39379e..., 02bd44b4..., 52370d01..., 54e4a975...,
3c32c52c...), and the compact revision's equals that of its record run
(1913b805...). ``make view-check`` in the same clone then passed the
timing models of all seven builds in all three modes and corners in 16
minutes, the compact revision's within 0.012 ns of the routed block (the
ring input's setup at the slow corner), the re-spin's within 0.005 ns and
the others within 0.018 ns. ``make slack-note`` with main's generator
(d06d5e0), run on that clone's sign-off folders and chain reports, wrote the
interface slack note, with the compact revision's rows for the first time.
CI from a clean clone of 50ab70e passed 28 steps in 18 minutes (1,058 s)
beside the release run.

The compact revision's record runs were made on the same layout (DEF
1913b805...) in a clone of main with its own build folder (record "Compact
revision, first layouts"). A ``--record`` run wrote its figures to
``runs/signoff.csv``. A run of every check outside a release, so that DRC
also ran the kit's extra rules, passed every check but ``record``, which
failed before its rows were recorded: DRC ran the deck's 862 rules with no
marker in 2,148 s, LVS passed in 722 s, and the mutant check caught 29 of 30
in all and 17 of 20 in the control logic, with survivors 1, 99, 100 and 105
as in the re-spin. The stricter antenna deck found no marker in its 31
rules (``make compact-antenna-strict``).

Not run in the release run: the DRC density rules, the kit's extra DRC
rules (which sign-off leaves out at this size in a release; they passed in
the record runs of the compact revision, the re-spin, the grade and the
derivative, whose layouts are the released ones), flat timing at the top,
and dynamic IR drop.

Earlier release runs
--------------------

Two earlier release runs of 1.7 did not give the release.

- **058865d.** Stopped by hand: ``runs/signoff.csv`` had no rows of the
  compact revision yet, which its record check would fail. They were
  written by a ``--record`` run (ac2de1f).
- **a539119.** SIGNOFF PASS with the release bars for ``dcal`` (31 checks),
  ``dcal-eco``, ``dcal-m1`` and ``dcal130`` (32 each), and the final DEFs
  of the base, the drive bus revision, metal revision 1, the grade and the
  re-spin equal to release 1.6's, when the machine was shut down before the
  run ended. Its build folder was lost with the machine. Main then
  changed only documents before 50ab70e.

Tool rows tried again
---------------------

The two rows of ``signoff/pending`` whose reasons start with ``tool:``,
``lp-power-goal`` and ``register-clock-power``, were tried again on the
sign-off command installed for this release (1.6d), in the release run's
sign-off of the re-spin, whose final DEF equals release 1.6's. Its power
check gave 34.692 mW, as release 1.6's did on the same layout, so its way
of counting is unchanged. In its per-instance figures
(``power/instances.tsv``), ``u_regs.acc_ack`` draws 4.086 uW of internal
power, 1.66 times the 2.46 uW that the typical Liberty gives its clock pin
at one edge a cycle (record "Low-power re-spin, counted power"), and
``u_lane0.u_acc_i.u_macro`` draws 0.617 mW, where the counted basis puts the
twelve lane macros at 35.109 mW, 2.93 mW each. Both rows stay as they were,
and ``make lp-power-goal`` still stands in for the low-power revision's
goal.

Hold margin of the compact revision
-----------------------------------

Sign-off's hold figure of the compact revision, +0.010 ns, is below the
block's aim of +30 ps at the fast corner (block plan, section "Timing
budgets"), though it meets the requirement. A run of sign-off's slack
check alone on the compact revision's final layout (DEF 1913b805..., in
main's build folder) lists every endpoint under 0.030 ns:

.. code-block:: text

   removal 0.009686 u_rst_ring.stage[0]$_DFF_PN0_/RESET_B ring_rst_n   (shift and capture, fast)
   removal 0.010596 u_rst_ring.stage[1]$_DFF_PN0_/RESET_B ring_rst_n   (shift and capture, fast)

Both are the removal checks of the ring reset synchronizer's two stages
from the port ``ring_rst_n``, which the test modes time. Every register and
macro hold check has +0.090 ns or more in all three modes (worst
``u_hits.u_mem.u_macro/B_DIN[1]``). The port's input delay is taken at the
clock pin of a ring port register, ``u_regs.reg_rdata[12]``, which
``ring_clk`` reaches at 0.886 ns at the fast corner; the reset then arrives
at 0.955 ns, through 0.069 ns of port and buffer, while the synchronizer's
clock pin sits on a later leaf at 0.957 ns. The removal time and the 50 ps
uncertainty leave 0.010 ns. The flow's own timer read +0.079 ns of hold on the
final layout; whether its hold repair takes removal checks was not traced,
and no step of the compact flow adds delay on a reset port. The
margin was not raised: a change of the layout would have needed a new
record and release run.

Targets and results
-------------------

The compact revision has the re-spin's RTL, unchanged (``ID`` 0xDCA10101),
and the re-spin's timing and electrical targets. The six other builds'
figures are those of release 1.6 (record "Release 1.6"), whose layouts this
run rebuilt byte for byte and signed off again. The compact revision's
figures come from the release run of 50ab70e, which repeated those of its
record run (its record check passed), its port slack from the interface
slack note written from that run, and its counted power from
``make compact-power-check`` in the same run.

.. list-table::
   :header-rows: 1
   :widths: 22 24 28 26

   * - Target
     - Specification
     - Compact revision, release 1.7
     - Re-spin, release 1.6
   * - main clock, slow corner, 5% OCV, 0.26 ns uncertainty
     - 8.70 ns
     - setup slack +0.706 ns (typical +2.548, fast +3.160)
     - +1.005 ns (typical +2.759, fast +3.259)
   * - hold, 50 ps uncertainty, every mode and corner
     - ≥ 0 (block aim +30 ps at the fast corner)
     - registers and macros +0.090 ns fast, +0.184 typical, +0.278 slow; removal of the ring reset synchronizer from ``ring_rst_n`` +0.010 ns fast in ``shift`` and ``capture`` (section "Hold margin of the compact revision")
     - +0.100 ns fast, +0.167 typical, +0.254 slow
   * - ring clock
     - 40 ns
     - met in every mode
     - met in every mode
   * - scan shift and capture
     - 40 ns, both clocks
     - setup slack +18.74 ns slow, reset recovery +16.13 ns, hold +0.090 ns fast, removal +0.010 ns
     - setup slack +16.41 ns slow, hold +0.100 ns fast, capture reset recovery +18.13 ns, removal +0.165 ns
   * - port budgets
     - drive in, probe out and observation in 4.35 ns, ring 16 ns
     - drive in +1.866, probe out +2.084, observation in +1.469, ring in +18.74, ring out +22.50 ns (slow); port hold +0.131 ns or more (fast), but the ring reset's removal +0.010 ns in the test modes (interface slack note)
     - drive in +1.859, probe out +2.042, observation in +1.862, ring in +18.00 ns (slow)
   * - die
     - 3:2, at most 4,115,496 um²
     - 2,484 by 1,656 um, 4,113,504 um², core 20 um inside (3.9495 mm²)
     - 2,619 by 1,746 um (4,572,774 um²), metal revision 1's outline
   * - starting utilization, growth
     - the die cap (replaces 56%); floorplan check ± 3 points about the stitched netlist
     - 62.55% stitched, 63.7% placed, 65.3% with the tree, 65.53% routed (bound 65.55%); 0.118 mm² of growth
     - 56.3% stitched, 57.5% placed, 59.3% routed
   * - clock structure
     - root at the pin; a far clock net on a non-default rule; earlier macro clocks where each receiving end keeps 1.05 × skew + 0.1 ns
     - an ``sg13g2_buf_8`` at each clock pin from the first tree, ``clk_root`` 1,313 um and ``ring_clk_root`` 1,017 um on double width and spacing; macros clocked 0.34 to 1.16 ns early (slow, clock report)
     - pin buffers added after the tree, ``clk_root`` 1,156 um and ``ring_clk_root`` 1,519 um on the default rule; no early macro clocks
   * - hold cells
     - half of the re-spin's delay cells (plan)
     - 341 delay cells and 886 buffers, 0.012 mm²
     - 1,176 delay cells and 774 buffers, 0.025 mm²
   * - layers
     - Metal1 to TopMetal1, TopMetal2 free
     - no wire on TopMetal2
     - same
   * - static IR drop
     - 3% per rail
     - 0.048%
     - 0.043%
   * - one sample pair a cycle, update of one chain
     - 100%, ≤ 1,500 cycles
     - 100%, 1,048 cycles
     - 100%, 1,048 cycles
   * - power at the workload, typical corner, whole run
     - counted, at most the re-spin's from the same run
     - 63.899 mW counted over 552,367 ns (35.296 uJ), against the re-spin's 62.886 mW: 1.013 mW over, listed (``compact-power-check``); sign-off 35.700 mW (19.72 uJ)
     - 62.886 mW counted (34.74 uJ); sign-off 34.692 mW (19.16 uJ)
   * - DRC, LVS, antennas
     - clean, no waiver
     - clean; the kit's extra rules clean in the record run; no marker of the stricter antenna deck
     - same
   * - global routing
     - no overflow before detailed routing
     - 0 tracks; worst cut the middle lane channel of column A, Metal3 149 of 157 tracks (95%), 70% over its layers
     - 0 tracks
   * - size
     - at most 62,000 cells
     - 38,967 synthesized; 53,798 placed with 564 spares and 188 ties, 84 clock gates
     - 38,967 synthesized; 54,398 placed, 84 clock gates
   * - function
     - the re-spin's RTL, unchanged
     - equal to its synthesis and RTL (sign-off); the re-spin's gate proof on its placed netlist, EQUIVALENT, with its planted faults found different or undecided
     - in lockstep with metal revision 1

Hand-off
--------

The compact revision's views are built by ``make compact-views`` into
``build/views/compact/`` (GDS, LEF, Liberty of three modes at three corners,
netlist with and without supplies, SPEF at three corners, SDC of three
modes). Its pin order is ``doc/pins_compact.txt``, its spare map
``doc/spares_compact.txt``, and the integration notes give its outline, pin
positions and what a top changes to take it. The six other builds' views are
those of release 1.6.

Status
------

All seven builds have SIGNOFF PASS with the release bars from the clean
checkout of 50ab70e, the six released builds' final DEFs equal release
1.6's, the low-power revision's counted goal passed in the same run, and
the compact revision's die (4,113,504 um², 3:2) is under its cap with its
floorplan check passing on the placed, treed and final layouts. Open:

- The compact revision's counted power, 63.899 mW against the re-spin's
  62.886 mW from the same run (+1.013 mW, 1.6% over). The clock tree
  (+0.69 mW in sign-off's split), logic (+0.39 mW) and repair buffers
  (+0.31 mW) draw more, and the wire is 4.400 m against 4.013 m, because
  the density caps that keep global routing free of overflow spread the
  update engine. Three attempts missed (record "Compact revision, first
  layouts"); ``compact-power-check`` is in ``signoff/pending`` with its
  figure. Why the tree builder chose buffers alone here, where the re-spin
  has 1,999 inverters, was not traced.
- The compact revision's ring reset synchronizer keeps +0.010 ns of removal
  in ``shift`` and ``capture``, under the block's +30 ps aim (section "Hold
  margin of the compact revision").
- The compact revision's floorplan check passes at 65.53% against its bound
  of 65.55%: a later change that adds 0.001 mm² of cells fails it.
- The register bank and control of the compact revision were tried only in
  the front end and in the planned band; the macros and gaps were not moved
  from the planned arrangement.
- The ``tool:`` rows ``lp-power-goal`` and ``register-clock-power`` stay
  after their retry (section "Tool rows tried again").
- The re-spin's own hold delay cells and repair buffers stay as released;
  the compact revision takes the earlier macro clocks (341 delay cells
  against 1,176).
- The lockstep holds the re-spin's lane, hit counter and read bus gates to
  the work in flight, but not the gates of the alignment, control and
  register units.
- Mutants that survive without a difference at the ports, and registers that
  sign-off's comparison of netlist and RTL leaves to random runs, as in
  release 1.6; the compact revision has the re-spin's survivors (1, 99,
  100, 105).
- Runs in Verilator from a random start at ``+verilator+seed+1`` fail in the
  re-spin, and so in the compact revision, which has its RTL (record
  "Release 1.6", section "Runs from a random start").
- In ``func`` the timing models' reset recovery arcs are not compared, and
  the top must apply the resets' exceptions itself (integration notes).
- Metal revision 1's spare flop is on no scan chain.
- The DRC density rules were not run, and the kit's extra DRC rules ran in
  the record runs, not in the release run.
- In the grade a ``nand3_1`` stage of the firmware read data path still
  spends 1.38 ns on a long wire. The path keeps +0.853 ns.
- The released ring node returns the kept high half with an error or busy
  answer to a read of that half. It is fixed in the derivative only.
