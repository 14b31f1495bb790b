# Pompano-DCAL

Pompano-DCAL is the Doherty branch-mismatch estimator of a four-chain
small-cell transmit SoC. It sends Walsh-coded probe chips for the eight
amplifier branches, pairs each drive sample with the observation of the shared
receiver, cancels the predicted traffic, correlates the residual with the
probes of the observed chain, and keeps exponentially weighted least-squares
estimates of every branch's complex gain per envelope bin, which firmware
reads over the register ring. The block is one level, `dcal`, in IHP SG13G2
at 115 MHz, with 16 SRAM macros and 38,461 synthesized cells. It is delivered
in two revisions: the base revision, and the drive bus revision, a timing ECO
on the routed base that moves the drive bus to the north edge.

![layout](runs/layout.png)

## Release 1.0

RELEASE_SECTION

## Targets and results

RTL frozen at `be8eca4`. FIGURES_SOURCE

| Target | Specification | Base revision | Drive bus revision |
|---|---|---|---|
| main clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.70 ns | setup slack +0.908 ns (typical +3.115, fast +3.476) | ECO_SETUP |
| hold, 50 ps uncertainty, every mode and corner | ≥ 0 (block aim +30 ps at the fast corner) | +0.097 ns fast, +0.152 typical, +0.205 slow | ECO_HOLD |
| ring clock | 40 ns | met in both modes | met in both modes |
| scan shift | 40 ns, both clocks | setup slack +16.13 ns slow, hold +0.097 ns fast | ECO_SHIFT |
| port budgets | drive in and probe out 3.5 ns (revision 4.35 ns), observation in 4.35 ns, ring 16 ns | met, port skew 0.098 ns | ECO_PORTS |
| starting utilization | 56% | 56.2% after scan insertion, 57.0% placed, 58.9% routed | same cells, 67 moved |
| outline, fixed at RTL freeze | 3:2 rectangle | 2,619 by 1,746 um, 4,572,774 um² (limit 4,573,000) | same |
| layers | Metal1 to TopMetal1, TopMetal2 free | no wire on TopMetal2 | same |
| static IR drop | 3% per rail | 0.04% | ECO_IR |
| throughput | one pair per cycle | `sample_rate_pct` 100 | same RTL |
| update of one chain | ≤ 1,500 cycles | 1,048 cycles | same RTL |
| DRC, LVS, antennas | clean, no waiver | clean | ECO_DRC |
| global routing | no overflow before detailed routing | 0 tracks | incremental, 0 |
| size | about 31,000 cells (estimate) | 38,461 synthesized, 51,899 placed with scan, tree and repair | same |
| ECO limits | RTL, clock tree, macros and other pins unchanged, at most 600 cells added or moved | | ECO_LIMITS |

Power at the workload is 49.2 mW (typical corner), of which the macros take
11.4 mW and the clock 8.4 mW.

## Status

Closed: the specification and interface reference (with the main reset's
release to the clock edge and the clock gates' running cycles), the reference
model and self-checking testbench, the full RTL, constraints for `func` and
`shift`, synthesis, floorplan, power grid, scan (eight chains), placement,
clock tree, global routing without overflow, detailed routing, a repair stage
on the routed design, GDS, the drive bus revision, and the hand-off views of
both revisions (`make views`). STATUS_SIGNOFF

Open: OPEN_ITEMS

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
| `settings` | bin shift, delay and ρ written in mid-interval and under hold, LAMBDA written during an update |
| `access` | memory and register requests during a capture, under hold and across an update, reads of other words between the halves of an estimate word, every error case |
| `ring` | requests among foreign flits at every density, a blocked ring, responses sent round again |
| `resets` | each reset alone and both together in mid-traffic and at minimum length in every cycle of a register transfer, from a random start |
| `sweep` | the initial sweep, the ports opening at the 517th clock edge after `rst_n`, status and refused requests during the sweep |

MUTANT_TEXT

Own checks beside sign-off, each seen to fail on a broken input:
`make scan-sim` shifts all eight chains of the stitched and placed netlists,
`make xprop-sim` holds every control output known after reset on the RTL and
the synthesized netlist, `make check-floorplan` holds the placed design to
the floorplan and scan plan, `make grt-guard` sees global routing stop on an
overflowing layout, and `make eco-checks` runs the scan shift, known-output
and floorplan checks on the drive bus revision's routed netlist and layout
against its own pin table. `make pin-order` holds the committed pin orders to
the final layouts, `make views` checks each LEF against its DEF, and
`make view-check` times each Liberty model against the block
(`runs/views_first.rst`).

Known weaknesses: the ring input pins go through the node's decode logic
before their first register, because a register at the pin would add a cycle
to the one-cycle forwarding; the path meets its 16 ns budget. Scan capture
(`test_mode` = 1, `scan_en` = 0) is timed in no mode; only shift is signed
off. The Liberty models time the resets as plain inputs and carry no derate,
so the top must apply the block's 5% derates. The stricter antenna deck and
the DRC density rules were not run.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift and known-output benches, view checks, tests of the floorplan check and of the flow's stops |
| `constraints/` | SDC by mode (`func`, `shift`) and the crossings both read |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, routed repair, final and view scripts, and the settings by stage |
| `eco/` | the drive bus revision: ECO script, its constraints and pin table |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `doc/` | block plan, interface reference, integration notes with the interface slack note, design review, pin orders |
| `runs/` | run table, run records, sign-off figures and the layout pictures |
| `scripts/` | floorplan and LEF checks, GDS merge, pictures, pin order, worst paths, slack note, CI steps |

## Building and testing

The machine's tools are needed: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with its `sta`,
KLayout, Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/dcal.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`), equivalence of the synthesized and
placed netlists with the RTL (`make equivalence`), early sign-off on the placed
design (`make early`) and the floorplan check (`make check-floorplan`), and
ends with a line `N passed, N failed`. It takes about three minutes.

`make layout` builds the routed design and GDS in `build/flow/final/` in
about a minute, and `make eco` the drive bus revision from it in
`build/eco/final/`. `make signoff` builds everything from a clean checkout,
runs the project's own checks, the whole sign-off of both revisions and then
the hand-off views (about 75 minutes). `SIGNOFF_FLAGS=--release` applies the
release bars; the figures of `runs/signoff.csv` are renewed in a run of
their own with `signoff run ... --record`.
