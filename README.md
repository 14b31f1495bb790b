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
picture` from the sources of commit `5413831`, whose layouts are release
1.8's.

## Release state

Release 1.8 is commit `d4802b5` (record [Release 1.8
runs](runs/release_1_8.rst)). From a clean checkout beside the locked
limits, with an empty home folder, `make signoff SIGNOFF_FLAGS=--release`
rebuilt all seven builds from the RTL and ran the project's checks, and gave
SIGNOFF PASS with the release bars in `func`, `shift` and `capture` for
`dcal`, `dcal-eco`, `dcal-m1`, `dcal130`, `dcal-lp`, `dcal-b128` and
`dcal-compact` in 145 minutes. `make lp-power-goal` passed; `make
compact-power-check`, the last step, failed as listed below. Later commits
change documents, records, the pictures and the interface slack note only.

Release 1.8 mends three defects of the RTL, and every build carries the
mends (record [RTL mends, layouts](runs/rtl_mends.rst)):

- A capture now ends after its next pair when `MAX_LENGTH` is lowered below
  its length, where it ran on until its length wrapped at 65,536.
- A ring reset during a register write's crossing no longer changes the held
  configuration that the main side may still take, so the main domain keeps
  `CTRL` (and `prb_en`) until the resend, where it took `CTRL` = 0.
- Error and busy answers to a read of a kept high half carry zero data in
  every build, as the derivative's already did.

Every build was laid out afresh from its mended RTL by the same stages, and
the drive bus revision's ECO and metal revision 1's metal change ran again
on the new base; no ECO script or patch went out of use. The layouts needed
these changes, each traced in the record:

- Metal revision 1's spare choice sets aside spares whose pins other nets'
  wiring covers.
- The grade's tree takes a skew limit of 0.3 ns, and the low-power and
  compact revisions' trees 0.5 ns. The low-power revision's post-tree step
  sizes leaf buffers to 0.25 ns at the slow corner.
- The compact revision's middle lane channel of column A takes a density
  cap of 45%, and its macros are clocked earlier only from nets that tree
  cells drive.

The testbench has three new parts, one for each defect, that failed before
the mends (verification reference, section "Testbench"). The [run
table](runs/runs.rst) lists every run that decided something.

## Targets and results

The sign-off and layout figures come from the release run of `d4802b5`.
The counted power takes every kind of power at the typical Liberty's
energies for the workload run's activity, with the macro clock pins at the
edges counted in the bench (record [Workload power of every
build](runs/power_builds.rst)); the figures of `dcal-m1`, `dcal-lp` and `dcal-compact` come from the release run's power goal and check, and the other builds' counted power was not measured on the layouts of release 1.8. Setup is at the slow corner
and hold at the fast corner, in ns. Power is at the released workload,
typical corner, over the whole run.

| Target | Specification | `dcal` | `dcal-eco` | `dcal-m1` | `dcal130` | `dcal-lp` | `dcal-b128` | `dcal-compact` |
|---|---|---|---|---|---|---|---|---|
| `clk` setup slack | 8.70 ns (grade 7.69 ns) | +1.024 | +1.024 | +1.024 | +0.766 | +1.317 | +0.690 | +0.576 |
| hold slack, every mode | ≥ 0 | +0.090 | +0.090 | +0.090 | +0.055 (a removal) | +0.093 | +0.076 | +0.052 |
| scan shift setup slack | 40 ns | +16.41 | +16.41 | +15.54 | +15.48 | +17.30 | +16.90 (a recovery) | +15.72 (a recovery) |
| worst port setup slack | 3.5 or 4.35 ns | +2.072 | +1.223 | +1.220 | +1.348 | +1.341 | +1.996 | +1.227 |
| utilization, routed | 56% at start | 59.2% | 59.2% | 59.2% | 59.2% | 59.0% | 58.3% | 66.0% |
| outline, um | fixed at RTL freeze | 2,619 × 1,746 | same | same | same | same | 3,141 × 2,094 | 2,484 × 1,656 |
| static IR drop | 3% per rail | 0.05% | 0.05% | 0.05% | 0.05% | 0.06% | 0.06% | 0.04% |
| update of one chain, cycles | ≤ 1,500 | 1,048 | 1,048 | 1,048 | 1,048 | 1,048 | 1,310 | 1,048 |
| power, sign-off, mW | `dcal-lp` ≤ 43.0 | 49.4 | 49.5 | 49.5 | 52.1 | 33.8 | 34.6 | 35.2 |
| power, counted, mW | `dcal-lp` ≤ 0.85 × `dcal-m1`; `dcal-compact` ≤ `dcal-lp` | not measured | not measured | 74.6 | not measured | 62.0 | not measured | 63.4 (over) |
| workload run, us | | 552.4 | 552.4 | 552.4 | 517.4 | 552.4 | 694.6 | 552.4 |
| energy of the run, counted, uJ | | | | 41.19 | | 34.27 | | 35.03 |
| saving against `dcal-m1`, counted | `dcal-lp` ≥ 15% | | | | | 16.8% | | 15.0% |
| global routing overflow | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | clean |
| synthesized cells | about 31,000 | 38,563 | 38,563 | 38,473 | 39,199 | 38,915 | 43,067 | 38,915 |
| clock gates | | 31 | 31 | 31 | 31 | 84 | 72 | 84 |

Routed utilization is sign-off's, with the spare cells. The sign-off energy
of the low-power revision's run is 18.69 uJ, the derivative's 24.05 uJ and
the compact revision's 19.45 uJ. The ring clock is
met in every mode of every build. The grade's hold figure is the removal of
the ring reset synchronizer from `ring_rst_n` in `shift` at the fast corner;
every build keeps the block's aim of +30 ps of hold. The compact revision's worst port is observation in (drive in +1.741, probe out +1.939 ns, slow corner; [interface slack note](doc/interface_slack.rst)).

| Compact revision | Figure |
|---|---|
| die, core | 2,484 × 1,656 um (4,113,504 um², cap 4,115,496), core 20 um inside (3.9495 mm²) |
| utilization, floorplan check (spares apart) | 62.55% stitched netlist, 65.43% routed (at most 65.55%) |
| cells | 0.807 mm² stitched, 0.932 mm² routed, spares included |
| macros clocked early | 0.31 to 1.30 ns before the registers that they feed (`make compact-clocks`, slow corner) |
| clock tree | skew limit 0.5 ns, leaves aimed at 0.45 ns; `clk_root` and `ring_clk_root` on double width and spacing |

## Status

Closed:

- RTL, constraints for `func`, `shift` and `capture`, and the full flow from
  synthesis to GDS for all seven builds, with the three RTL mends in each
- SIGNOFF PASS with the release bars from a clean checkout for all seven at
  `d4802b5` (release 1.8)
- the project's own checks on each build, with the testbench's new parts,
  and the low-power revision's counted power goal (`make lp-power-goal` in
  the release run: 62.042 against 63.385 mW)
- the compact revision's die under its cap with its floorplan check passing
  on the placed, treed and final layouts, and its hold at +0.052 ns, over the
  block's +30 ps aim

Open:

- The compact revision draws 63.411 mW on the counted basis against the
  re-spin's 62.042 mW from the same run, 2.2% over its ceiling. Its tree,
  repair buffers and logic draw more, and its wire is 12% longer, because
  the density caps that keep global routing free of overflow spread the
  update engine. Three attempts missed; `compact-power-check` is in
  `signoff/pending`.
- The compact revision's floorplan check passes at 65.43% against a bound of
  65.55%, with little room for more cells.
- Sign-off's power figure undercounts the macro clock pins and overcounts
  the register clock pins. Both are listed in `signoff/pending` as tool
  rows, and `make lp-power-goal` stands in for the goal.
- In the grade the testbench's `ring_reset_write` part cannot show the ring
  reset defect, since at 7.69 ns the main side takes a write before the
  first `ring_clk` edge of the reset; it passed on the grade's RTL before
  the mend (verification reference, section "Limits of the checks").
- The content sums that decide which stages to run again cover a build's own
  settings file but not the ones that it sources (the low-power revision's
  under the compact revision and the derivative, the flow's under all), so
  a change there needs the build folder removed. A clean checkout, as the
  release run uses, is not affected.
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
- The DRC density rules were not run, and the kit's extra DRC rules, which
  sign-off leaves out of a release run of this size, were not run on the
  layouts of release 1.8. Nor were the view check of the timing models
  (`make view-check`) and the counted power of the base, the drive bus
  revision, the grade and the derivative.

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
took 27 minutes (28 passed, 0 failed) from a clean clone of `6581579`,
which differs from the release only in the pending list's reasons, with an
empty home folder, at a lowered priority beside a release run and other
runs on the same machine.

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
