# Pompano-DCAL

Pompano-DCAL is the Doherty branch-mismatch estimator of a four-chain
small-cell transmit SoC. It sends Walsh-coded probe chips for the eight
amplifier branches, pairs each drive sample with the observation of the
shared receiver, cancels the predicted traffic and correlates the residual
with the probes of the observed chain. From this it keeps exponentially
weighted least-squares estimates of every branch's complex gain per envelope
bin, which firmware reads over the register ring. The block is one level,
`dcal`, in IHP SG13G2 at 115 MHz, with 16 SRAM macros.

It is delivered in seven builds:

| Build | Design | Taken by |
|---|---|---|
| `dcal` | base revision | |
| `dcal-eco` | drive bus revision, a timing ECO on the routed base that moves the drive bus to the north edge | |
| `dcal-m1` | metal revision 1, a functional change on the drive bus revision's spare cells in the metal and via layers alone | a top at 115 MHz |
| `dcal130` | 130 MHz grade, metal revision 1's function laid out afresh with `clk` at 7.69 ns | a top at 130 MHz |
| `dcal-lp` | low-power revision, metal revision 1's function laid out afresh at 115 MHz with clock gates and a circular delay line | a top at 115 MHz, for lower power |
| `dcal-b128` | 128-bin derivative, the low-power revision's function with 128 envelope bins, larger memories, a faster update engine and an outline of its own | a transmitter whose amplifiers need finer AM-PM curves |
| `dcal-compact` | compact revision, the low-power re-spin's RTL in a 3:2 die of 90% of the released area | a top that re-floorplans around a smaller block |

The grade and the low-power revision keep metal revision 1's outline, pins
and pin order, so each takes its place in the same top. The derivative and
the compact revision are not drop-in parts.

![layout of the compact revision, cells coloured by unit](runs/layout_compact.png)

The picture is the compact revision's final layout as drawn by `make
picture` from the sources of commit `50ab70e`.

## Release state

Release 1.7 is commit `50ab70e` (record [Release 1.7
runs](runs/release_1_7.rst)). From a clean checkout beside the locked
limits, with an empty home folder, `make signoff SIGNOFF_FLAGS=--release`
rebuilt all seven builds from the RTL and ran the project's checks, and gave
SIGNOFF PASS with the release bars in `func`, `shift` and `capture` for
`dcal`, `dcal-eco`, `dcal-m1`, `dcal130`, `dcal-lp`, `dcal-b128` and
`dcal-compact` in 126 minutes. The final DEFs of the six released
builds equal release 1.6's byte for byte. `make lp-power-goal` passed;
`make compact-power-check`, the last step, failed as listed below. `make
view-check` in the same checkout passed the timing models of all seven
builds. Later commits change documents, records, the picture and the
interface slack note's generator only.

Release 1.7 adds the compact revision: the re-spin's RTL, unchanged, in a
die of 2,484 by 1,656 um (4,113,504 um², under the cap of 4,115,496 um²),
with the same timing and electrical targets. Its macros are clocked earlier
on the built tree, its clock trunks run on double width and spacing, and its
growth from the stitched netlist stays within the floorplan check's 3 points
(block plan, section "Compact revision"; record [Compact revision, first
layouts](runs/compact_layouts.rst)). The [run table](runs/runs.rst) lists
every run that decided something.

## Targets and results

The sign-off and layout figures come from the release run of `50ab70e`;
those of the six released builds equal release 1.6's. The counted power
takes every kind of power at the typical Liberty's energies for the
workload run's activity, with the macro clock pins at the edges counted in
the bench (record [Workload power of every build](runs/power_builds.rst));
the release run repeated the figures of `dcal-m1`, `dcal-lp` and
`dcal-compact`. Setup is at the slow corner and hold at the fast corner, in
ns. Power is at the released workload, typical corner, over the whole run.

| Target | Specification | `dcal` | `dcal-eco` | `dcal-m1` | `dcal130` | `dcal-lp` | `dcal-b128` | `dcal-compact` |
|---|---|---|---|---|---|---|---|---|
| `clk` setup slack | 8.70 ns (grade 7.69 ns) | +0.924 | +0.924 | +0.924 | +0.279 | +1.005 | +0.656 | +0.706 |
| hold slack, every mode | ≥ 0 | +0.087 | +0.087 | +0.087 | +0.087 (a removal) | +0.100 | +0.092 | +0.010 (a removal) |
| scan shift setup slack | 40 ns | +16.92 | +16.92 | +16.33 | +15.86 | +16.41 | +16.27 | +16.13 (a recovery) |
| worst port setup slack | 3.5 or 4.35 ns | +2.564 | +1.714 | +1.714 | +1.299 | +1.859 | +1.490 | +1.469 |
| utilization, routed | 56% at start | 58.9% | 58.9% | 58.9% | 59.3% | 59.3% | 58.1% | 66.0% |
| outline, um | fixed at RTL freeze | 2,619 × 1,746 | same | same | same | same | 3,141 × 2,094 | 2,484 × 1,656 |
| static IR drop | 3% per rail | 0.04% | 0.04% | 0.04% | 0.05% | 0.04% | 0.07% | 0.05% |
| update of one chain, cycles | ≤ 1,500 | 1,048 | 1,048 | 1,048 | 1,048 | 1,048 | 1,310 | 1,048 |
| power, sign-off, mW | `dcal-lp` ≤ 43.0 | 50.6 | 50.7 | 50.7 | 53.3 | 34.7 | 35.3 | 35.7 |
| power, counted, mW | `dcal-lp` ≤ 0.85 × `dcal-m1`; `dcal-compact` ≤ `dcal-lp` | 75.6 | 75.7 | 75.7 | 80.8 | 62.9 | 68.9 | 63.9 (over) |
| workload run, us | | 552.4 | 552.4 | 552.4 | 517.4 | 552.4 | 694.6 | 552.4 |
| energy of the run, counted, uJ | | 41.77 | 41.81 | 41.82 | 41.82 | 34.74 | 47.88 | 35.30 |
| saving against `dcal-m1`, counted | `dcal-lp` ≥ 15% | | | | | 16.9% | | 15.6% |
| global routing overflow | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | clean |
| synthesized cells | about 31,000 | 38,461 | 38,461 | 38,478 | 38,847 | 38,967 | 43,086 | 38,967 |
| clock gates | | 31 | 31 | 31 | 31 | 84 | 72 | 84 |

Routed utilization is sign-off's, with the spare cells. The sign-off energy
of the low-power revision's run is 19.16 uJ, the derivative's 24.52 uJ and
the compact revision's 19.72 uJ. The ring clock is met in every mode of
every build. The compact revision's worst port is observation in (drive in
+1.866, probe out +2.084 ns, slow corner; [interface slack
note](doc/interface_slack.rst)). Its hold figure is the removal of the ring reset synchronizer
from `ring_rst_n` in `shift` and `capture` at the fast corner, below the
block's aim of +30 ps; every register and macro hold check keeps +0.090 ns.

| Compact revision | Figure |
|---|---|
| die, core | 2,484 × 1,656 um (4,113,504 um², cap 4,115,496), core 20 um inside (3.9495 mm²) |
| utilization, floorplan check (spares apart) | 62.55% stitched netlist, 63.7% placed, 65.3% with the tree, 65.5% routed (65.53%; at most 65.55%) |
| cells | 53,798 placed, with 564 spares and 188 ties; 0.807 mm² stitched, 0.925 mm² routed |
| hold cells | 341 delay cells and 886 buffers (re-spin 1,176 and 774) |
| macros clocked early | 0.34 to 1.16 ns before the registers that they feed |
| worst cut at global routing | middle lane channel of column A, Metal3 149 of 157 tracks (95%), 70% over its layers |
| clock trunks | `clk_root` 1,313 um and `ring_clk_root` 1,017 um on double width and spacing |

## Status

Closed:

- RTL, constraints for `func`, `shift` and `capture`, and the full flow from
  synthesis to GDS for all seven builds
- SIGNOFF PASS with the release bars from a clean checkout for all seven at
  `50ab70e` (release 1.7)
- the project's own checks on each build, the view check of every build's
  timing models, and the low-power re-spin's counted power goal (`make
  lp-power-goal` in the release run: 62.886 against 64.349 mW)
- the compact revision's die under its cap with its floorplan check passing
  on the placed, treed and final layouts

Open:

- The compact revision draws 63.899 mW on the counted basis against the
  re-spin's 62.886 mW from the same run, 1.6% over its ceiling. Its tree,
  logic and repair buffers draw more, and its wire is 10% longer, because
  the density caps that keep global routing free of overflow spread the
  update engine. Three attempts missed; `compact-power-check` is in
  `signoff/pending`.
- The compact revision's ring reset synchronizer keeps +0.010 ns of removal
  from `ring_rst_n` in `shift` and `capture`, under the block's +30 ps aim
  for hold; its clock pin is on a later leaf than the port register that
  the input delay is taken at. Its floorplan check passes at 65.53%
  against a bound of 65.55%, with little room for more cells.
- Sign-off's power figure undercounts the macro clock pins and overcounts
  the register clock pins. Both are listed in `signoff/pending` as tool
  rows, and `make lp-power-goal` stands in for the goal. Both were tried
  again in the release run, and the sign-off command counts as before.
- The re-spin's hold delay cells (0.76 mW) and repair buffers (1.25 mW)
  were not reduced in the re-spin itself; the compact revision takes the
  earlier macro clocks.
- The lockstep holds the re-spin's lane, hit counter and read bus gates to
  the work in flight, but not the gates of the alignment, control and
  register units, which may open more often than needed.
- Mutants that survive without a difference at the ports, in the released
  RTL and in the derivative. The re-spin's two new survivors change power
  alone, and the lockstep fails on copies of them.
- Registers left to random runs by sign-off's comparison of netlist and RTL
  in the low-power revision, the compact revision and the derivative.
- Runs in Verilator from a random start (`+verilator+seed+1`) fail in the
  low-power revision, the re-spin and compact revision included, and in the
  derivative, because a register behind a clock gate with an asynchronous
  reset sees no reset edge when its reset starts low.
- The released ring node answers an error or busy read of a kept high half
  with that half, not zero. Only the derivative is fixed.
- The DRC density rules were not run, and the kit's extra DRC rules ran in
  the record runs of the re-spin, the grade, the derivative and the compact
  revision, not in the release run.

The release record lists every open item with its figures, and the
[Verification reference](doc/verification.rst), section "Limits of the
checks", gives what the checks leave out.

## Building and testing

The test command, which CI runs from `.ci/run` after creating `build/`, is

    make ci

It calls `scripts/ci.sh`, which runs the function checks of sign-off, the
flow through placement, equivalence of the placed netlist, early sign-off and
the floorplan check for the base revision, metal revision 1, the grade, the
low-power revision, the derivative and the compact revision, with the
lockstep and four-state runs. It ends with a line `N passed, N failed`, and
took 18 minutes (28 passed, 0 failed) from a clean clone of `50ab70e` with an
empty home folder, at a lowered priority beside other runs on the same
machine.

| Command | Builds |
|---|---|
| `make layout` | the routed base and its GDS in `build/flow/final/` |
| `make eco` | the drive bus revision in `build/eco/final/` |
| `make metal` | metal revision 1 in `build/metal/final/` |
| `make grade` | the 130 MHz grade in `build/g130/final/` (`make grade-STAGE` for one stage) |
| `make lp` | the low-power revision in `build/lp/final/` (`make lp-STAGE`) |
| `make b128` | the derivative in `build/b128/final/` (`make b128-STAGE`), with the channels' track demand in `build/b128/logs/channels.log` |
| `make compact` | the compact revision in `build/compact/final/` (`make compact-STAGE`), with the channels' track demand in `build/compact/reports/grt_channels.txt` |
| `make views`, `make b128-views`, `make compact-views` | the hand-off views in `build/views/` |
| `make signoff` | everything from a clean checkout, the project's own checks and the sign-off of every build |

`make signoff` ends on the low-power revision's counted power goal and the compact revision's counted power check, which fails while it stays listed. `SIGNOFF_FLAGS=--release` applies the release bars.
Recorded figures in `runs/signoff.csv` are renewed only in a run of their own
with `signoff run ... --record`. Every check beside sign-off, with its make
target and what it covers, is in the verification reference.

## Tools

The flow needs the machine's tools: the synthesis tool, the router, the
simulator and the equivalence tool, OpenROAD with its `sta`, KLayout,
Verilator, the four-state simulator, the IHP SG13G2 kit under `$PDK_ROOT`
with the flow platform under `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed
off. [Tools](tools/README.rst) gives their versions and which tool runs each
step. Make, Python 3 and patch come from the distribution.

## Repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift and known-output benches, view checks, tests of the floorplan check and of the flow's stops, lockstep benches, the power window bench, the grade's resend bench |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the crossings all three read |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, routed repair, final and view scripts, and the settings by stage |
| `eco/` | the drive bus revision (ECO script, constraints, pin table) and metal revision 1 (ECO stage scripts, patches, design description) |
| `grade/` | the 130 MHz grade's settings, useful skew step and design description |
| `lp/` | the low-power revision's settings, tree step and design description, in `lp/rtl/` the released units that replace metal revision 1's, and in `lp/respin/` the re-spin's units put over them |
| `b128/` | the derivative's settings, tree step and design description, its unit patches in `b128/rtl/` and its bench patch |
| `compact/` | the compact revision's settings, tree step and early macro clock step |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the seven builds, locked limits and the list of open items |
| `doc/` | [Block plan](doc/plan.rst), [Interface reference](doc/interface.rst), [Integration notes](doc/integration.rst) with the [interface slack note](doc/interface_slack.rst) (written by `make slack-note` from the release run), [Design review](doc/design_review.rst), [Verification reference](doc/verification.rst), pin orders and spare maps |
| `runs/` | the [run table](runs/runs.rst), run and release records, sign-off figures and layout pictures |
| `scripts/` | floorplan and LEF checks, GDS merge, pictures, pin order, worst paths, slack note, power report and split, CI steps |
