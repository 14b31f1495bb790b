# Pompano-DCAL

Pompano-DCAL is the Doherty branch-mismatch estimator of a four-chain
small-cell transmit SoC. It sends Walsh-coded probe chips for the eight
amplifier branches, pairs each drive sample with the observation of the shared
receiver, cancels the predicted traffic, correlates the residual with the
probes of the observed chain, and keeps exponentially weighted least-squares
estimates of every branch's complex gain per envelope bin, which firmware
reads over the register ring. The block is one level, `dcal`, in IHP SG13G2
at 115 MHz, with 16 SRAM macros and about 39,000 synthesized cells.

![layout](runs/layout.png)

## Targets and results

Base revision, RTL frozen at `be8eca4`. Every figure comes from the whole
sign-off run of commit `31af86e` (record "second whole sign-off with the
testbench" in `runs/`), which gave SIGNOFF PASS. The drive bus revision's
figures come from its whole sign-off at commit `a03f6a7` (record "first
drive bus revision"), which gave SIGNOFF PASS as well.

| Target | Specification | Measured |
|---|---|---|
| main clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.70 ns | setup slack +0.893 ns (typical +2.985, fast +3.393) |
| hold, every mode and corner | ≥ 0 | +0.010 ns worst (fast corner), +0.208 ns slow |
| ring clock | 40 ns | met in both modes |
| scan shift | 40 ns, both clocks | setup slack +16.27 ns slow, hold +0.010 ns |
| port budgets | drive in 3.5 ns, observation in 4.35 ns, probe out 3.5 ns, ring 16 ns | met, port skew 0.105 ns |
| starting utilization | 56% | 56.2% after scan insertion, 56.8% placed, 59.0% routed |
| outline | 3:2 rectangle | 2,619 by 1,746 um |
| layers | Metal1 to TopMetal1, TopMetal2 free | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.06% VDD, 0.03% VSS |
| throughput | one pair per cycle | `sample_rate_pct` 100 |
| update of one chain | ≤ 1,500 cycles | 1,048 cycles |
| DRC, LVS, antennas | clean, no waiver | clean |
| size | about 31,000 cells planned | 38,461 synthesized (see the plan, Units and size) |
| drive bus revision: drive in, probe out | 4.35 ns, drive bus on the north edge west of x = 800 um | setup slack +2.434 and +1.874 ns, hold +0.093 and +0.133 ns (fast) |
| drive bus revision: ECO limits | RTL, clock tree, macros and other pins unchanged, at most 600 cells added or moved | 0 added, 0 resized, 67 port buffers moved, frozen check passed |

## Status

Closed: the specification and interface reference, the reference model and
self-checking testbench (ten runs, 99.4% of lines and 98.2% of branches
covered, mutants 28 of 30 and 19 of 20 caught), the full RTL, constraints for `func` and
`shift`, synthesis, floorplan, power grid, scan (eight chains), placement,
clock tree, routing, GDS, and a whole sign-off run of the base revision,
which gave SIGNOFF PASS. The base revision is signed off. The drive bus
revision, a timing ECO on the routed base database (`make eco`, script in
`eco/`, configuration `signoff/dcal_eco.toml`), is signed off too, and its
routed netlist is proved equal to the RTL (`make eco-equivalence`).

Open: the hand-off views (LEF, Liberty, SPEF) are not built yet, and the
scan shift, known-output and floorplan checks run on the base revision
only. Three mutant
survivors are not observable at the ports (see Verification). The locked
limits plan 62,000 cells, twice the specification's 31,000, so the size
check is looser than the specification; `signoff/pending` lists this.
Fast-corner hold passes with 10 ps to spare, and global routing ends 25
tracks over its adjusted capacity (with free physical tracks, and detailed
routing clean).

## Verification

The testbench (`tb/`) drives the block as the transmit datapath, the
receiver and the ring host, and compares every memory word, register,
counter and probe chip with the reference model. Its runs:

| Run | Covers |
|---|---|
| `workload` | sustained capture at one pair per cycle on all chains, hit counts read back over the ring, one update per chain |
| `forward` | forwarding at distances one to five, alternating bins, full-scale residuals, captures ending in one bin followed by an update |
| `cap` | the bin cap at 32,767 and the maximum capture length under continuous traffic |
| `amplitude` | non-unit chip amplitudes, estimates against the model, residual power after each update |
| `ewls` | unequal hit counts word by word, zero weights, the clamp, λ = 1 - 2^-13 near the limit of a 16-bit weight |
| `settings` | bin shift, delay and ρ written in mid-interval and under hold |
| `access` | memory and register requests during a capture, under hold and across an update, every error case |
| `ring` | requests among foreign flits at every density, a blocked ring, responses sent round again |
| `resets` | each reset alone and both together in mid-traffic and at minimum length in every cycle of a register transfer, from a random start |
| `sweep` | the initial sweep, status and refused requests during it |

Three mutants survive: a clock gate's test enable stuck at 1 (more clock
activity, same values), the main reset synchronizer bypassed (the domain
starts two cycles earlier, and the specification fixes no such count), and
the update engine's cycle counter without reset (every start loads it). Own
checks beside sign-off: `make scan-sim` shifts all eight chains of the
stitched and placed netlists, `make xprop-sim` holds every control output
known after reset on the RTL and the synthesized netlist, and
`make check-floorplan` holds the placed design to the floorplan and scan
plan. Each is seen to fail on a broken input.

Known weakness: the ring input pins go through the node's decode logic
before their first register, because a register at the pin would add a cycle
to the one-cycle forwarding. The path meets its 16 ns budget.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift and known-output benches, tests of the floorplan check and of the flow's stops |
| `constraints/` | SDC by mode (`func`, `shift`) and the crossings both read |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing and final scripts, and the settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | block plan, interface reference, design review |
| `runs/` | run table, run records and the layout picture |
| `scripts/` | floorplan check, GDS merge, cell count by unit, CI steps |

## Building and testing

The machine's tools are needed: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator,
the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/dcal.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`), equivalence of the synthesized and
placed netlists with the RTL (`make equivalence`), early sign-off on the placed
design (`make early`) and the floorplan check (`make check-floorplan`), and
ends with a line `N passed, N failed`. It takes about four minutes.

`make layout` builds the routed design and GDS in `build/flow/final/` in
about two minutes, and `make eco` the drive bus revision from it in
`build/eco/final/`. `make signoff` builds everything from a clean checkout,
runs the project's own checks and then the whole sign-off of both revisions
(about 70 minutes);
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.
