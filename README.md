# Pompano-DCAL

Pompano-DCAL is the Doherty branch-mismatch estimator of a four-chain
small-cell transmit SoC. It sends Walsh-coded probe chips for the eight
amplifier branches, pairs each drive sample with the observation of the shared
receiver, cancels the predicted traffic, correlates the residual with the
probes of the observed chain, and keeps exponentially weighted least-squares
estimates of every branch's complex gain per envelope bin, which firmware
reads over the register ring. The block is one level, `dcal`, in IHP SG13G2
at 115 MHz, with 16 SRAM macros and 38,461 synthesized cells. It is delivered
in six builds: the base revision; the drive bus revision, a timing ECO on
the routed base that moves the drive bus to the north edge; metal revision 1,
a functional change made on the drive bus revision's spare cells in the metal
and via layers alone; the 130 MHz grade `dcal130`, metal revision 1's
function laid out afresh with the main clock at 7.69 ns; the low-power
revision `dcal-lp`, metal revision 1's function laid out afresh at 115 MHz
with clock gates and a circular delay line; and the 128-bin derivative
`dcal-b128`, the low-power revision's function with 128 envelope bins, larger
memories, a faster update engine and an outline of its own. The grade and the
low-power revision keep metal revision 1's outline, pins and pin order. A top
that runs its transmit datapath at 115 MHz takes metal revision 1, or the
low-power revision for lower power, and one that runs it at 130 MHz takes the
grade, each in the same place. A transmitter whose amplifiers need finer
AM-PM curves takes the derivative, which is not a drop-in part.

![layout of the 128-bin derivative, cells coloured by unit](runs/layout_b128.png)

## Release 1.5

Release 1.5 is commit `96415e2`. From a clean checkout of it, beside the
locked limits and with an empty home folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt all six builds, ran the project's own
checks, gave SIGNOFF PASS with the release bars for `dcal` (the base
revision), `dcal-eco` (the drive bus revision), `dcal-m1` (metal revision
1), `dcal130` (the 130 MHz grade), `dcal-lp` (the low-power revision) and
`dcal-b128` (the 128-bin derivative) in the modes `func`, `shift` and
`capture`, and built the hand-off views of all six, in 96 minutes, the six
sign-offs having passed after 88 (record "Release 1.5" in `runs/`). The five released builds are rebuilt
exactly as in release 1.4, their final DEFs byte for byte. The testbench is
the locked one, unchanged. `make view-check` then passed in the same clone
for all six builds in all three modes (10 minutes). The run ends on the
low-power revision's power
goal with the macro clock pins counted, which fails (73.39 mW against 43.0
mW) and stands open in `signoff/pending` (see Status). The kit's extra DRC
rules ran on the derivative in its record run (record "128-bin derivative,
sign-off"), with no marker. Later commits change documents, records, the
interface slack note (written from this run) and the layout picture; none
of them changes a build.

Since release 1.4 (`9f8ab2b`), the 128-bin derivative (plan, sections
"128-bin derivative" and "Floorplan of the 128-bin derivative"; interface
reference, section "128-bin derivative"):

- is the low-power revision's RTL with the unit patches of `b128/rtl/`,
  applied by `make b128-src` to a copy, so that it reads as a diff: 128
  bins, `ID` 0xDCA20100, twelve RM_IHPSG13_2P_512x32_c2_bm_bist, one
  RM_IHPSG13_2P_512x16_c2_bm_bist and three RM_IHPSG13_1P_1024x64_c2_bm_bist,
  nine-bit lane and hit addresses, the firmware address map with the new
  word fields, a 1,024-cycle estimate sweep after which the ports open at
  edge 1,029, a 512-cycle settings clear over every two-port word, one more
  cycle of memory read latency, and an update engine with three pipelined
  multipliers and one divider at one bin every 10 cycles, 1,310 cycles a
  chain against the limit of 1,500;
- has the RTL frozen at `a02b3aa` with 43,086 synthesized cells (the plan
  expected 41,000 and now gives the measured count), and the outline of
  3,141 by 2,094 um fixed from its stitched scan netlist of 0.878 mm² at
  56% over the core (6,577,254 um² against the cap of 6,625,000);
- has a floorplan of its own from the data flow: three lane columns of two
  pairs under an update band with `est2` and the hit memory, `est0` and
  `est1` on the west edge facing the canceller, and capped gaps for the lane
  read bus and the residual broadcast, with the channels' track demand
  measured at global routing (`make b128-channels`);
- clocks its estimate macros 0.46 to 0.51 ns early at the slow corner by the
  grade's useful skew step, now timed by trial on the built tree, and closes
  with +0.656 ns of setup and +0.092 ns of hold;
- is judged by a copy of the locked testbench with `b128/bench.patch` after
  metal revision 1's bench patch: every released run at 128 bins, the
  workload reading all 512 hit-count words, and new parts for the top bins
  and the clamp, the new address bits and their errors, the end of the
  sweep, a settings write after captures on chains 2 and 3, an update with
  every bin hit, and forwarding across the top address bit; all twelve runs
  pass in Verilator and in the four-state simulator (`make b128-fourstate`),
  with 100% line and branch coverage;
- has its own checks, spare map, views, clock report and stricter antenna
  deck, its rows in the interface slack note, and integration notes.

Findings of the review of release 1.4:

- The four-state simulator's eight failing runs of the locked testbench come
  from the bench, which reads each observation's source entry through a
  signed history index: the simulator reads it as out of range in half of
  all cycles, where Verilator wraps it. The RTL is not involved. The
  derivative's bench holds the slot unsigned, and `make bench-fourstate`
  runs both released revisions with and without the fix (record "Four-state
  simulator mismatch on metal revision 1").
- The low-power revision's gate proof now also plants a fault on the first
  estimate macro's address gate, which the proof shows not equivalent in
  22 s with its counterexample; the drop counter's fault stays undecided and
  is listed.
- The power split's phase figures did not add up because both the layout
  tool and sign-off weigh each macro clock pin state by the product of its
  enable pins' duties, and a lane macro's `A_MEN` and `A_REN` are one net.
  With the macro clock edges counted by the bench, the phases add up to the
  whole run within 0.01% (record "Phase energies of the workload run"), and
  the whole-run power of metal revision 1 is 83.74 mW and of the low-power
  revision 73.39 mW, against sign-off's 50.67 and 40.32 mW. The low-power
  revision's goal of 43.0 mW therefore stands open (see Status).
- The low-power revision's 13 uncovered branches are listed in the record
  "Coverage gap of the low-power revision"; the derivative's bench covers
  them on its RTL.
- The README's two-column tables have two-column separator rows.
- The ring node of every released build returns the kept high half of an
  estimate word, not zero, with an error or busy answer to a read of that
  half, against the interface reference's rule that an answer without read
  data carries zero. The derivative's node answers with zero; the released
  builds stay as they are.

| Deliverable | Where |
|---|---|
| GDS, netlists with and without supplies, LEF, SPEF at three corners, Liberty of each mode at three corners, SDC by mode | `make views` builds them into `build/views/base/`, `build/views/eco/`, `build/views/m1/`, `build/views/g130/` and `build/views/lp/`; `make b128-views` into `build/views/b128/` |
| pin order of each build | `doc/pins_base.txt`, and `doc/pins_eco.txt`, which metal revision 1, the grade and the low-power revision keep, and `doc/pins_b128.txt` (generated by `scripts/pin_order.py`) |
| spare cell map of each build | `doc/spares_base.txt`, `doc/spares_eco.txt`, `doc/spares_m1.txt`, `doc/spares_g130.txt`, `doc/spares_lp.txt`, `doc/spares_b128.txt` (generated by `scripts/spare_map.py`) |
| ECO scripts | drive bus revision: `eco/drive_bus.tcl`, `eco/dcal_func.sdc`, `eco/settings.tcl`; metal revision 1: `eco/metal1*.tcl`, `eco/metal1_rtl.patch`, `eco/metal1_bench.patch` |
| the grade's settings and useful skew step | `grade/settings.tcl`, `grade/useful_skew.tcl`, `grade/dcal130.json` |
| the low-power revision's units, settings and power split | `lp/rtl/`, `lp/settings.tcl`, `lp/dcal_lp.json`; `power.mk`, `scripts/power_report.tcl`, `scripts/power_split.py` |
| the derivative's unit and bench patches, settings, floorplan and checks | `b128/rtl/*.patch`, `b128/bench.patch`, `b128/settings.tcl`, `b128/post_tree.tcl`, `b128/dcal_b128.json`; `b128.mk`, `b128_checks.mk`, `scripts/channel_demand.tcl` |
| interface slack note and integration notes | `doc/interface_slack.rst` (generated by `make slack-note`), `doc/integration.rst` |

Metal revision 1 leaves every unit at least 25 free spare gates and 5 free
flops within 150 um; the registers 101 and 24, the ring node 51 and 14, the
probe generator 27 and 6 (`doc/spares_m1.txt` lists every unit). In the
grade, the low-power revision and the derivative every spare is free
(`doc/spares_g130.txt`, `doc/spares_lp.txt`, `doc/spares_b128.txt`).

## Targets and results

RTL frozen at `be8eca4`; metal revision 1 and the grade change it by
`eco/metal1_rtl.patch`, the low-power revision replaces five of metal
revision 1's units by those of `lp/rtl/`, and the 128-bin derivative patches
the low-power revision's by `b128/rtl/*.patch`, frozen at `a02b3aa`. Every
figure comes from the release run of commit `96415e2`, and the interface
figures from `doc/interface_slack.rst`, written from that run.

| Target | Specification | Base revision | Drive bus revision | Metal revision 1 | 130 MHz grade | Low-power revision | 128-bin derivative |
|---|---|---|---|---|---|---|---|
| main clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.70 ns (grade 7.69 ns) | setup slack +0.924 ns (typical +3.191, fast +3.527) | setup slack +0.924 ns (typical +2.682, fast +3.226) | setup slack +0.924 ns (typical +2.682, fast +3.226) | setup slack +0.279 ns at 7.69 ns (typical +2.040, fast +2.416) | setup slack +0.821 ns (typical +2.742, fast +3.263) | setup slack +0.656 ns (typical +2.550, fast +3.168) |
| hold, 50 ps uncertainty, every mode and corner | ≥ 0 (block aim +30 ps at the fast corner) | +0.087 ns fast, +0.151 typical, +0.215 slow | +0.087 ns fast, +0.151 typical, +0.215 slow | +0.087 ns fast, +0.151 typical, +0.215 slow | +0.087 ns fast (a removal in `shift`; hold alone +0.095), +0.143 typical, +0.226 slow | +0.098 ns fast, +0.158 typical, +0.228 slow | +0.092 ns fast, +0.148 typical, +0.227 slow |
| ring clock | 40 ns | met in every mode | met in every mode | met in every mode, the new paths with +20.0 ns or more of setup and +0.388 ns or more of hold | met in every mode | met in every mode | met in every mode |
| scan shift and capture | 40 ns, both clocks | setup slack +16.92 ns slow, hold +0.087 ns fast, capture reset recovery +17.67 ns, removal +0.181 ns | same | setup slack +16.33 ns slow, hold +0.087 ns fast | setup slack +15.86 ns slow, hold +0.087 ns fast | setup slack +18.01 ns slow, hold +0.098 ns fast, capture reset recovery +17.23 ns, removal +0.129 ns | setup slack +16.27 ns slow, hold +0.092 ns fast, capture reset recovery +15.68 ns, removal +0.144 ns |
| port budgets | drive in and probe out 3.5 ns (later revisions, grade and low-power revision 4.35 ns), observation in 4.35 ns, ring 16 ns | setup slack (slow) drive in +3.433, observation in +2.575, probe out +2.564, ring in +16.92 ns; hold (fast) +0.142 ns or more; port skew 0.086 ns | drive in +2.283 ns and probe out +1.714 ns of setup at 4.35 ns (slow), hold +0.208 and +0.190 ns (fast), port skew 0.086 ns | drive in +2.283, probe out +1.714, observation in +2.575, ring in +16.33 ns (slow); hold +0.142 ns or more (fast); port skew 0.086 ns | drive in +1.355, probe out +2.311, observation in +1.299, ring in +15.86 ns at 7.69 ns (slow); hold +0.136 ns or more (fast); port skew 0.092 ns | drive in +1.862, probe out +2.108, observation in +1.804, ring in +18.01 ns (slow); hold +0.138 ns or more (fast); port skew 0.072 ns | drive in +1.490, probe out +3.180, observation in +1.610, ring in +16.27 ns (slow); hold +0.118 ns or more (fast); port skew 0.218 ns |
| useful skew | only with 1.05 times the skew plus 0.1 ns left at each receiving end | none | none | none | the three estimate macros 0.27 to 0.30 ns earlier on the built tree, where the receiving ends kept +4.841 and +2.084 ns against the 0.412 ns needed; 0.31 to 0.38 ns on the final layout (slow); `clk` skew elsewhere 0.286 ns slow, 0.145 ns fast | none; `clk` skew 0.250 ns slow | the three estimate macros 0.30 to 0.44 ns earlier on the built tree and 0.46 to 0.51 ns on the final layout (slow), 0.17 to 0.23 ns (fast); `clk` skew elsewhere 0.376 ns slow, 0.123 ns fast |
| starting utilization | 56% | 56.2% after scan insertion, 56.8% placed, 58.9% routed, and 0.25% of spare cells | same cells, 67 moved | same cells in the same places | 57.8% placed, 59.3% routed | 56.2% after scan insertion, 57.3% placed, 59.4% routed | 56.1% after scan insertion, 56.7% placed, 58.1% routed, and 0.25% of spare cells |
| outline, fixed at RTL freeze | 3:2 rectangle | 2,619 by 1,746 um, 4,572,774 um² (limit 4,573,000) | same | same | same, with ports, pins and pin order frozen to metal revision 1's | same, with ports, pins and pin order frozen to metal revision 1's | 3,141 by 2,094 um, 6,577,254 um² (limit 6,625,000), fixed at its freeze `a02b3aa`; its own pin positions in metal revision 1's order |
| layers | Metal1 to TopMetal1, TopMetal2 free | no wire on TopMetal2 | same | same; Metal5 and TopMetal1 unchanged | no wire on TopMetal2 | no wire on TopMetal2 | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.04% | 0.04% | 0.04% | 0.05% | 0.05% | 0.07% |
| throughput | one pair per cycle | `sample_rate_pct` 100 | same RTL | `sample_rate_pct` 100 | `sample_rate_pct` 100 | `sample_rate_pct` 100 | `sample_rate_pct` 100, all 512 hit-count words read back |
| update of one chain | ≤ 1,500 cycles | 1,048 cycles | same RTL | 1,048 cycles | 1,048 cycles (8.1 us) | 1,048 cycles | 1,310 cycles (11.4 us) |
| power at the workload, typical corner, whole run | low-power revision at most 43.0 mW | 50.6 mW | 50.7 mW | 50.7 mW | 53.3 mW | 40.3 mW over 552,367 ns | 35.3 mW over 694,647 ns, 24.52 uJ (74.2 mW, 51.57 uJ with the macro clock pins counted); no goal |
| DRC, LVS, antennas | clean, no waiver | clean, and the kit's extra rules clean | clean, and the kit's extra rules clean | clean, the kit's extra rules clean (record run), and no marker of the stricter antenna deck | clean, and the kit's extra rules clean (closure run) | clean, the kit's extra rules clean (record run), and no marker of the stricter antenna deck | clean, the kit's extra rules clean (record run), and no marker of the stricter antenna deck |
| global routing | no overflow before detailed routing | 0 tracks | incremental, 0 | changed nets only, in a scratch session, 0 violations | 0 tracks | 0 tracks | 0 tracks, after the column gaps were widened (46 before) |
| size | about 31,000 cells (estimate) | 38,461 synthesized, 52,930 placed with scan, tree, repair and 768 spare and tie cells | same | 38,478 synthesized from the patched RTL; 52,930 placed, 35 of the spares in use | 38,847 synthesized at 7.69 ns; 53,206 placed with 736 spare and tie cells | 38,573 synthesized; 53,340 placed with 736 spare and tie cells, 68 clock gates | 43,086 synthesized (plan 41,000); 59,589 placed with 1,096 spare and tie cells |
| ECO limits | RTL, clock tree, macros and other pins unchanged, at most 600 cells added or moved | | 0 cells added or resized, the 67 drive port buffers moved with their pins, clock tree, macros, spares and every other pin unchanged (frozen check passed), routed netlist proved equal to the RTL (`make eco-equivalence`) | metal and via layers only: 0 cells added, removed, resized or moved, base layers, pins, outline, clock tree but the spare flop's clock, Metal5 and TopMetal1 unchanged, 95 nets rerouted (frozen check passed); equal to the resynthesized patched RTL and to the patched RTL (sign-off) | a new layout, not an ECO; equal to its synthesis and to metal revision 1's RTL (sign-off) | a new layout, not an ECO; equal to its synthesis and RTL (sign-off), in lockstep with metal revision 1 and proved equal to it where registers are kept | a new layout, not an ECO; equal to its synthesis and RTL (sign-off) |

Power at the workload in sign-off is 50.6 mW in the base revision, 50.7 mW
in the drive bus revision and metal revision 1, 53.3 mW in the grade, 40.3
mW in the low-power revision against its goal of 43.0 mW, and 35.3 mW in the
128-bin derivative (typical corner, whole run). These figures take each
macro clock pin's states at the product of its enable pins' duties, which
counts a lane macro's reads at about a fifth of their edges. With the macro
clock edges counted by the bench (records "Phase energies of the workload
run" and "128-bin derivative, power"), metal revision 1 draws 83.74 mW, the
low-power revision 73.39 mW and the derivative 74.24 mW, of which the
macros' clock pins take 24.0, 24.0 and 33.0 uJ. The derivative's run is
694.6 us against 552.4 us, since it reads back 512 hit-count words, so its
energy is given beside its power. The grade's workload run is only 6%
shorter than metal revision 1's, since its register traffic runs on the
40 ns `ring_clk`, so its power rises by 5% and not by the clock's 13%.

| Energy of the workload, uJ (layout tool, macro clock pins counted) | Metal revision 1 | Low-power revision | 128-bin derivative |
|---|---|---|---|
| captures | 34.69 (225.3 us) | 32.24 (225.3 us) | 40.32 (234.2 us) |
| read-back | 2.05 (186.8 us) | 0.97 (186.8 us) | 1.69 (309.9 us) |
| updates | 5.09 (140.3 us) | 4.11 (140.3 us) | 5.87 (150.5 us) |
| whole run | 41.82 | 37.32 | 47.88 |

| Power, mW (sign-off's per-instance figures) | Metal revision 1 | Low-power revision | 128-bin derivative |
|---|---|---|---|
| register clock pins | 16.73 | 11.21 | 10.15 |
| clock tree cells | 9.70 | 6.03 | 5.78 |
| register data | 8.21 | 6.99 | 5.91 |
| macros | 11.37 | 11.30 | 9.27 |
| logic | 2.72 | 2.74 | 2.22 |
| repair and port buffers | 0.96 | 1.19 | 1.29 |
| hold delay cells | 0.92 | 0.74 | 0.55 |
| clock gates | 0.06 | 0.14 | 0.14 |
| all | 50.67 | 40.32 | 35.30 |
| with the macro clock pins counted | 83.74 | 73.39 | 74.24 |

## Status

Closed: the specification and interface reference (with the main reset's
release to the clock edge, the clock gates' running cycles, metal revision
1, the 130 MHz grade, the low-power revision and the 128-bin derivative),
the reference model and self-checking testbench, the full RTL, constraints
for `func`, `shift` and `capture`, synthesis, floorplan, power grid, scan
(eight chains, each starting and ending at its pins), placement with spare
cells, clock tree, global routing without overflow, detailed routing, a
repair stage on the routed design, GDS, the drive bus revision, metal
revision 1 on the spare cells, the 130 MHz grade with its useful skew, the
low-power revision with its power split, the 128-bin derivative with its own
floorplan, update engine, bench patch and useful skew, and the hand-off views
of all six builds (`make views`, `make b128-views`). All six have SIGNOFF
PASS with the release bars from a clean checkout, and the project's own
checks pass on each (scan shift through every chain, known outputs after
reset, floorplan check, pin order, spare map, LEF check with antenna areas,
timing models; for the grade also its clock report, budget rows and resend
edges; for the low-power revision its clock report, lockstep with metal
revision 1 and gate proof; for the derivative its clock report, its runs in
the four-state simulator and the stricter antenna deck). The one exception
is the low-power revision's power goal, which its own check holds open, so
five builds are signed off and the low-power revision is signed off on
every target but its power.

Open:

- The low-power revision's power goal of 43.0 mW is met only by sign-off's
  figure of 40.32 mW, which takes the macro clock pins at the product of
  their enable pins' duties. With the macro clock edges counted, its
  workload draws 73.39 mW, and the macros alone take 44.4 mW of it, so no
  measure on the registers and clock tree can reach the goal.
  `make lp-power-goal` stands in for sign-off's figure and fails; the row
  `lp-power-goal` in `signoff/pending` says so with the reason `tool:`.
  The revision is therefore not signed off on its power goal, although
  sign-off passes it.
- Mutants that survive without a difference at the ports (see
  Verification): two in release 1.1's RTL and in metal revision 1's, which
  the grade and the low-power revision share, and in the derivative the
  same two and the hit memory's write clock inverted.
- Sign-off's comparison of the low-power revision's netlist with its RTL
  proves 7,563 of 7,988 registers' next states, and of the derivative's
  8,115 of 8,584 (the rest, mostly the canceller's and the update engine's
  multiplier stages, rest on its random runs). The low-power revision's
  gate proof leaves its drop counter fault undecided.
- Runs in Verilator from a random start fail in the low-power revision and
  the derivative, because a register behind a clock gate with an
  asynchronous reset sees no reset edge when its reset synchronizer starts
  at 0; the four-state simulator, which starts from X, and sign-off's bench,
  which starts from zero, pass (record "Four-state simulator mismatch on
  metal revision 1").
- In `func` the timing models' reset recovery arcs stand without the
  maximum delays that bound the resets in the block, so the view check does
  not compare them there, and the top must apply those exceptions itself
  (`doc/integration.rst`).
- Metal revision 1's spare flop is on no scan chain, so scan does not test
  its own faults.
- Flat timing at the top and the top's share of IR drop are the top's, and
  the DRC density rules were not run. The kit's extra DRC rules ran on the
  grade, the low-power revision and the derivative in their record runs, not
  in the release run, which leaves them out at this size.
- In the grade a `nand3_1` stage of the firmware read data path still spends
  1.38 ns on a long wire; the path keeps +0.853 ns.
- The layout tool counts a register's clock pin at about half of sign-off's
  figure for the same activity (record "Power split of metal revision 1").
- In the low-power revision and the derivative 440 or more registers are
  still clocked in every cycle (`lane_bus`, the hit counter's read path, the
  probe's state and output, the chip history).
- The released ring node returns the kept high half with an error or busy
  answer to a read of that half; it is fixed in the derivative only.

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
| `errors` (metal revision 1) | an error answer in each request class with no other request in flight, `ERROR_SEEN` read, cleared, set again, and memory-class errors placed beside a read of `RING_LOST`; `ID` |
| `seeds` (metal revision 1) | probe chips with `SEED` = 0 and an even seed against the model |

Metal revision 1's testbench is release 1.1's with the patch
`eco/metal1_bench.patch`, which adds the last two runs and the model's
change; its design description, `eco/dcal_m1.json`, names the patched copy
that `make metal-src` builds. The grade's description, `grade/dcal130.json`, names
the same copy with `clk` at 7.69 ns. The testbench is locked as released in
1.2, so the grade is judged by metal revision 1's runs, on its RTL and in
gate simulation of its final netlist.

Coverage is 99.5% of lines and 98.7% of branches, and the mutant check
catches 29 of 30 mutants and 19 of 20 in control logic, on release 1.1's RTL
and on metal revision 1's alike. Two survive, and
`runs/mutants_survivors.rst` gives the reasons: the test enable of the
return gate stuck at 1, which reloads an answer register that nothing reads
until the answer changes, and the update engine's cycle counter without
reset, which every start loads. The main reset synchronizer bypassed is
caught by the check of the ports' opening at the 517th clock edge.

Own checks beside sign-off, each seen to fail on a broken input:
`make scan-sim` shifts all eight chains of the stitched and placed netlists,
`make xprop-sim` holds every control output known after reset on the RTL and
the synthesized netlist, `make check-floorplan` holds the placed design to
the floorplan and scan plan, `make grt-guard` sees global routing stop on an
overflowing layout, and `make eco-checks` runs the scan shift, known-output
and floorplan checks on the drive bus revision's routed netlist and layout
against its own pin table, as `make metal-checks` does on metal revision
1's. `make masks` compares two revisions' GDS layer by layer, and
`make antenna-strict` runs the stricter copy of the kit's antenna deck.
`make spare-map` writes the spare cell map of the first two revisions once every
cell lies within 150 um of a spare group and every spare is as placed, and
sign-off holds it to `doc/spares_base.txt` and `doc/spares_eco.txt`, and
`make spare-map-m1` that of metal revision 1, whose used spares are held to
the list that its ECO stage writes, to `doc/spares_m1.txt`;
`make grade-checks` runs the scan shift, known-output and floorplan checks
on the grade's netlists and layouts with its own chain report and settings,
and `make spare-map-g130` writes its spare map; `make grade-clocks` reports
the grade's utilization, clock insertion delay and skew at the slow and fast
corners with the estimate macros' planned skew apart, and `make grade-budget`
the worst slack of every budget row at placement, after the tree and on the
final layout (`build/g130/reports/`);
`make pin-order` holds the committed pin orders to
the final layouts, `make views` checks each LEF against its DEF, and
`make view-check` times each mode's Liberty models against the block and
fails on the slow model in place of the fast one (`runs/views_first.rst`,
`runs/views_second.rst`, `runs/views_third.rst`).

The low-power revision is judged by metal revision 1's testbench as
released, on its RTL and in gate simulation of its final netlist; its
description `lp/dcal_lp.json` names the copy that `make lp-src` builds.
`make lockstep` runs its RTL beside metal revision 1's in one `dcal` that
compares every output at every edge of its clock, under all twelve runs of
metal revision 1's testbench and four seeds of random traffic with resets of
both domains, and fails on a copy of the revision with one probe sign
inverted, in about half a minute (record "Lockstep of the low-power
revision"). `make lp-gate-proof` proves the revision's placed netlist equal
to metal revision 1's RTL, scan held off, with only the delay line's and the
estimate pins' units taken from the revision, shows a copy with the first
estimate macro's address gate held off not equivalent, with its
counterexample, and leaves a copy whose drop counter gate takes another
gate's enable undecided, which must not pass. `make lp-checks`,
`make spare-map-lp` and `make lp-clocks` are the grade's checks for the
revision, and `make power-split-m1`, `make power-split-lp` and `make
power-split-b128` split sign-off's power by kind and unit and give the
energy of each phase of the workload by the layout tool, with the macro
clock edges counted by the bench; `make lp-power-goal` holds the low-power
revision's counted power to its goal. `make grade-resend` holds the interface reference's resend edges to a
simulation at both clocks. Sign-off's mutant check catches 29 of 30 and 19
of 20 on the revision too, with the same two survivors.

The 128-bin derivative has the low-power revision's checks with its own
settings and memory models: `make b128-checks`, `make spare-map-b128`
(`doc/spares_b128.txt`), `make b128-views` into `build/views/b128/` with
its pin order held to `doc/pins_b128.txt`, `make b128-clocks` and `make
b128-antenna-strict`, and `make b128-fourstate` runs its twelve runs in the
four-state simulator. `make view-check` includes its views (record "128-bin
derivative, own checks and views").

The 128-bin derivative is judged by its own copy of the testbench, the
locked one with metal revision 1's bench patch and then `b128/bench.patch`,
written from the interface reference's section "128-bin derivative"; its
description `b128/dcal_b128.json` names the copy that `make b128-src`
builds. Every released run is carried over at 128 bins, and since sign-off
takes at most twelve runs, the new parts run after a released part in the
same run:

| Run | New part | Covers |
|---|---|---|
| `workload` | | all 512 hit-count words read back, `sample_rate_pct` 100 |
| `forward,forward_bins` | `forward_bins` | forwarding at distances one to three across the top address bit |
| `amplitude,bins` | `bins` | bins 64 to 127 and the clamp at 127 under five values of `BIN_SHIFT` |
| `ewls,full_update` | `full_update` | every bin of a chain hit, `UPDATE_CYCLES` exactly 1,310, `HOLD` during the drain |
| `settings,clear_chains` | `clear_chains` | captures on chains 2 and 3, then settings writes, all 512 words cleared |
| `access,address` | `address` | the top address bit of every macro, an error for every bit above the word, zero data in error and busy answers |
| `resets,shift` | `shift` | scan shift, then a reset of both domains, which reaches the branches behind the clock gates |
| `sweep,sweep_end` | `sweep_end` | the ports opening at edge 1,029, the first capture at edge 1,041, busy until the clear ends |

The new parts failed on the low-power revision's RTL before the derivative's
RTL existed (record "128-bin derivative, first bench runs"). On the
derivative's RTL coverage is 100% of lines and branches, and the mutant
check catches 28 of 30 and 19 of 20 in control logic; besides the two
survivors above, the hit memory's write clock inverted survives, since the
write then lands half a cycle early with the same address and data, and the
hit counter forwards its three newest counts (record "128-bin derivative,
first bench runs"). All twelve runs
pass in the four-state simulator too (`make b128-fourstate`), which fails
nine of them with the bench patch before the unsigned source slot.

Known weaknesses: the ring input pins go through the node's decode logic
before their first register, because a register at the pin would add a cycle
to the one-cycle forwarding; the path meets its 16 ns budget. Scan capture
(`test_mode` = 1, `scan_en` = 0) is timed only at the tester's 40 ns, and no
capture pulse is simulated. The timing models' check arcs hold the block's 5%
derates and their delay arcs do not, so the top must apply the derates of the
delivered constraints, and none to the check arcs. The spare flops' clocks
are tied low with their other inputs, so a fix that uses one must also join
it to a clock leaf net, as metal revision 1 does.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift and known-output benches, view checks, tests of the floorplan check and of the flow's stops, the lockstep benches, the power window bench and the grade's resend bench |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the crossings all three read |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, routed repair, final and view scripts, and the settings by stage |
| `eco/` | the drive bus revision (ECO script, constraints, pin table) and metal revision 1 (ECO stage scripts, patches, design description) |
| `grade/` | the 130 MHz grade's settings, useful skew step and design description |
| `lp/` | the low-power revision's settings and design description, and in `lp/rtl/` the units that replace metal revision 1's |
| `b128/` | the 128-bin derivative's settings, tree step and design description, its unit patches in `b128/rtl/` and its bench patch |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of the three revisions, the grade, the low-power revision and the derivative, locked limits and the list of open items |
| `doc/` | block plan, interface reference, integration notes with the interface slack note, design review, pin orders, spare maps |
| `runs/` | run table, run records, sign-off figures and the layout pictures |
| `scripts/` | floorplan and LEF checks, GDS merge, pictures, pin order, worst paths, slack note, power report and split, CI steps |

## Building and testing

The machine's tools are needed: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with its `sta`,
KLayout, Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/dcal.toml --only lock,design,bench,coverage,mutants`,
the same for metal revision 1 on its patched copy (`make metal-src`), the
flow through placement (`make place`), equivalence of the synthesized and
placed netlists with the RTL (`make equivalence`), early sign-off on the placed
design (`make early`) and the floorplan check (`make check-floorplan`), then
for the grade its lock and design checks, its flow through placement
(`make grade-place`), equivalence of its netlists (`make grade-equivalence`),
early sign-off and its floorplan check (`make grade-check-floorplan`), then
the same for the low-power revision, with its bench on its own copy
(`make lp-src`, `make lp-place`, `make lp-equivalence`,
`make lp-check-floorplan`) and its lockstep with metal revision 1
(`make lockstep`), then for the derivative its lock, design, bench, coverage
and mutants on its own copy (`make b128-src`), its runs in the four-state
simulator (`make b128-fourstate`), its flow through placement
(`make b128-place`), equivalence of its placed netlist
(`make b128-equivalence`), early sign-off and its floorplan check
(`make b128-check-floorplan`), and ends with a line `N passed, N failed`. It
took 12 minutes from a clean clone of `c48175a` with an empty home folder
(23 passed).

`make layout` builds the routed design and GDS in `build/flow/final/` in
about two minutes, `make eco` the drive bus revision from it in
`build/eco/final/`, and `make metal` metal revision 1 from that in
`build/metal/final/` in under a minute, and `make grade` the 130 MHz grade in
`build/g130/final/` in about a minute (`make grade-STAGE` runs one stage of
it), `make lp` the low-power revision in `build/lp/final/` in under two
minutes (`make lp-STAGE`), and `make b128` the derivative in
`build/b128/final/` in about two minutes (`make b128-STAGE`), with the
channels' track demand at global routing in `build/b128/logs/channels.log`.
`make signoff` builds everything from a clean checkout, runs the project's
own checks, the whole sign-off of the four earlier builds, the hand-off
views, the clock reports of the grade and the low-power revision, the
grade's budget rows and the low-power revision's sign-off, then the
derivative's layout, checks, views, clocks and sign-off, and last the
low-power revision's power goal with the macro clock pins counted, which
fails while that goal is open. With `SIGNOFF_FLAGS=--release`, which applies
the release bars, it took 96 minutes for release 1.5. `make
power-split-m1`, `make power-split-lp` and `make power-split-b128` take 12 to
15 minutes each.
Without the release bars sign-off's DRC also runs the kit's extra rules and
takes longer (51 minutes for the derivative's record run); `make drc-extra`
runs only that check on the first two revisions side by side (26 minutes
for release 1.1), and the record runs of metal revision 1, the grade, the
low-power revision and the derivative ran them on their layouts. The
figures of `runs/signoff.csv` are renewed in a run of their own with
`signoff run ... --record`.
