# Pompano-DCAL

Pompano-DCAL is the Doherty branch-mismatch estimator of a four-chain
small-cell transmit SoC. It sends Walsh-coded probe chips for the eight
amplifier branches, pairs each drive sample with the observation of the
shared receiver, cancels the predicted traffic and correlates the residual
with the probes of the observed chain. From this it keeps exponentially
weighted least-squares estimates of every branch's complex gain per envelope
bin, which firmware reads over the register ring. The block is one level,
`dcal`, in IHP SG13G2 at 115 MHz, with 16 SRAM macros.

It is delivered in six builds:

| Build | Design | Taken by |
|---|---|---|
| `dcal` | base revision | |
| `dcal-eco` | drive bus revision, a timing ECO on the routed base that moves the drive bus to the north edge | |
| `dcal-m1` | metal revision 1, a functional change on the drive bus revision's spare cells in the metal and via layers alone | a top at 115 MHz |
| `dcal130` | 130 MHz grade, metal revision 1's function laid out afresh with `clk` at 7.69 ns | a top at 130 MHz |
| `dcal-lp` | low-power revision, metal revision 1's function laid out afresh at 115 MHz with clock gates and a circular delay line | a top at 115 MHz, for lower power |
| `dcal-b128` | 128-bin derivative, the low-power revision's function with 128 envelope bins, larger memories, a faster update engine and an outline of its own | a transmitter whose amplifiers need finer AM-PM curves |

The grade and the low-power revision keep metal revision 1's outline, pins
and pin order, so each takes its place in the same top. The derivative is not
a drop-in part.

![layout of the 128-bin derivative, cells coloured by unit](runs/layout_b128.png)

The picture is the derivative's final layout as drawn by `make picture` at
commit `9f9f546`.

## Release 1.5

Release 1.5 is commit `96415e2`. From a clean checkout beside the locked
limits, with an empty home folder, `make signoff SIGNOFF_FLAGS=--release`
rebuilt all six builds, ran the project's own checks and gave SIGNOFF PASS
with the release bars for every build in the modes `func`, `shift` and
`capture`. The six sign-offs passed after 88 minutes, and the whole run,
with the hand-off views, took 96 minutes. It ends on the low-power
revision's power goal with the macro clock pins counted, which fails and is
listed as open. `make view-check` then passed in the same clone for all six
builds (10 minutes). The release record ([Release 1.5](runs/release_1_5.rst))
gives the run, what changed since release 1.4, the full table of targets and
the hand-off files. Earlier releases have records of their own in `runs/`,
and the [run table](runs/runs.rst) lists every run that decided something.

## Targets and results

Every figure comes from the release run of `96415e2` but the counted power,
which is every kind of power at the typical Liberty's energies for the
workload run's activity: the layout tool's per-instance power with the macro
clock pins at the edges counted in the bench, the basis on which a top
budgets each build (records "Low-power re-spin, counted power" and "Workload power of
every build"). Setup is at the slow corner and hold at the fast corner, in
ns. Power is at the released workload, typical corner, over the whole run.
The `dcal-lp` column is release 1.5's layout; the re-spin on main is in the
section below.

| Target | Specification | `dcal` | `dcal-eco` | `dcal-m1` | `dcal130` | `dcal-lp` | `dcal-b128` |
|---|---|---|---|---|---|---|---|
| `clk` setup slack | 8.70 ns (grade 7.69 ns) | +0.924 | +0.924 | +0.924 | +0.279 | +0.821 | +0.656 |
| hold slack, every mode | ≥ 0 | +0.087 | +0.087 | +0.087 | +0.087 (a removal) | +0.098 | +0.092 |
| scan shift setup slack | 40 ns | +16.92 | +16.92 | +16.33 | +15.86 | +18.01 | +16.27 |
| worst port setup slack | 3.5 or 4.35 ns | +2.564 | +1.714 | +1.714 | +1.299 | +1.804 | +1.490 |
| utilization, routed | 56% at start | 58.9% | 58.9% | 58.9% | 59.3% | 59.4% | 58.1% |
| outline, um | fixed at RTL freeze | 2,619 × 1,746 | same | same | same | same | 3,141 × 2,094 |
| static IR drop | 3% per rail | 0.04% | 0.04% | 0.04% | 0.05% | 0.05% | 0.07% |
| update of one chain, cycles | ≤ 1,500 | 1,048 | 1,048 | 1,048 | 1,048 | 1,048 | 1,310 |
| power, sign-off, mW | `dcal-lp` ≤ 43.0 | 50.6 | 50.7 | 50.7 | 53.3 | 40.3 | 35.3 |
| power, counted, mW | `dcal-lp` ≤ 0.85 × `dcal-m1` | 75.6 | 75.7 | 75.7 | 80.8 | 67.6 | 68.9 |
| global routing overflow | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |
| synthesized cells | about 31,000 | 38,461 | 38,461 | 38,478 | 38,847 | 38,573 | 43,086 |

The derivative's workload run is 694.6 us against 552.4 us for the others,
since it reads back all 512 hit-count words. Its energy is 24.52 uJ in
sign-off. The ring clock is met in every mode of every build.

## Low-power re-spin on main

Release 1.5's low-power revision misses its requirement, a 15% saving against
metal revision 1 on one basis: it draws 67.571 mW against 0.85 × 75.705 =
64.349 mW counted. Main holds a re-spin of it, laid out afresh from
synthesis. The released low-power units stay in `lp/rtl/` as the derivative's
base, and the re-spin's units are in `lp/respin/`: lane and hit-count reads
that forwarding replaces are held off, the hit counter and the top's read
buses run on clock gates, the lanes' forwarded and delayed sums load only when
a match takes them, and the tree is built for power. Its second layout
(commit `c5fb32b`, `make lp` and `make lp-power-goal`) draws 62.832 mW, 83.0%
of metal revision 1, so `make lp-power-goal` passes, with setup +0.962 ns and
hold +0.100 ns in the flow's final report. Sign-off's own figure is 34.6 mW.
Lockstep against metal revision 1 with every macro pin compared, the gate
proof, the revision's own checks and sign-off's design, bench, coverage,
frozen, electrical, slack and clocks groups pass on it.
A whole sign-off of this layout and the release run of all six builds were
not made yet, so main's low-power revision is not signed off. The record
[Low-power re-spin, first layouts](runs/lp_respin_layouts.rst) gives the
trials and attempts.

## Status

Closed:

- RTL, constraints for `func`, `shift` and `capture`, and the full flow from
  synthesis to GDS for all six builds
- SIGNOFF PASS with the release bars from a clean checkout for all six
- the project's own checks on each build, and the hand-off views of all six

Open:

- The low-power re-spin meets its counted goal but has had no whole sign-off
  and no release run; sign-off's power figure undercounts the macro clock
  pins and overcounts the register clock pins, both listed in
  `signoff/pending` as tool rows.
- Mutants that survive without a difference at the ports, in the released
  RTL and in the derivative.
- Registers left to random runs by sign-off's comparison of netlist and RTL
  in the low-power revision and the derivative.
- Runs in Verilator from a random start fail in the low-power revision and
  the derivative.
- The released ring node answers an error or busy read of a kept high half
  with that half, not zero. Only the derivative is fixed.
- The DRC density rules were not run.

The release record lists every open item with its figures, and the
[Verification reference](doc/verification.rst), section "Limits of the
checks", gives what the checks leave out.

## Building and testing

The test command, which CI runs from `.ci/run` after creating `build/`, is

    make ci

It calls `scripts/ci.sh`, which runs the function checks of sign-off, the
flow through placement, equivalence of the placed netlist, early sign-off and
the floorplan check for the base revision, metal revision 1, the grade, the
low-power revision and the derivative, with the lockstep and four-state runs.
It ends with a line `N passed, N failed`, and took 14 minutes (23 passed)
from a clean clone of `662885e`, whose later commits change documents only.

| Command | Builds |
|---|---|
| `make layout` | the routed base and its GDS in `build/flow/final/` |
| `make eco` | the drive bus revision in `build/eco/final/` |
| `make metal` | metal revision 1 in `build/metal/final/` |
| `make grade` | the 130 MHz grade in `build/g130/final/` (`make grade-STAGE` for one stage) |
| `make lp` | the low-power revision in `build/lp/final/` (`make lp-STAGE`) |
| `make b128` | the derivative in `build/b128/final/` (`make b128-STAGE`), with the channels' track demand in `build/b128/logs/channels.log` |
| `make views`, `make b128-views` | the hand-off views in `build/views/` |
| `make signoff` | everything from a clean checkout, the project's own checks and the sign-off of every build |

`make signoff` ends on the low-power revision's counted power goal. `SIGNOFF_FLAGS=--release` applies the release bars.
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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the six builds, locked limits and the list of open items |
| `doc/` | [Block plan](doc/plan.rst), [Interface reference](doc/interface.rst), [Integration notes](doc/integration.rst) with the [interface slack note](doc/interface_slack.rst) (written by `make slack-note` from the release run), [Design review](doc/design_review.rst), [Verification reference](doc/verification.rst), pin orders and spare maps |
| `runs/` | the [run table](runs/runs.rst), run and release records, sign-off figures and layout pictures |
| `scripts/` | floorplan and LEF checks, GDS merge, pictures, pin order, worst paths, slack note, power report and split, CI steps |
