Pompano-DCAL design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan added cases A1 to A4. Every finding below was fixed in the
plan before the RTL was written. A reading of the plan of metal revision 1
against the RTL, spare map and configurations of release 1.1 added cases E1
to E5, which were fixed in that plan before the change was made. One reading of
the 130 MHz grade's plan and its locked limits against release 1.2's figures
and RTL found cases G1 to G5, whose fixes are in the grade's plan, flow and
sign-off configuration. One reading of the low-power revision's plan and its
locked limits against metal revision 1's RTL, testbench, Liberty and records
found cases P1 to P5, whose fixes are in that plan and those limits. One
reading of the 128-bin derivative's plan and its locked limits against the
low-power revision's RTL, the block plan, the interface reference, the
testbench, the kit's Liberty and the release records found
cases X1 to X5, whose fixes are in the derivative's plan, its interface
section and its limits. A review of release 1.4 found cases F1 to F5, fixed
in the derivative, its bench and the records. A reading of the compact
revision's plan against the requirements, its locked limits, the released
settings and records and the memories' LEF found cases D1 to D5; no flow was
run for it. The last
column names the testbench run
(``+test=NAME``) or the flow run that covers the finding. The testbench runs
are listed in the verification reference, section "Testbench".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chips at 128 drive LSB and a branch gain of 0.25 give A/(2n) = 32, so
       the canceller predicts 32 times the drive and the residual clips on
       nearly every sample.
     - serious
     - A programmed reciprocal ρ of the chip amplitude per branch enters the
       update, so the estimate is the gain in observation LSB per drive LSB.
     - run ``amplitude``: non-unit amplitude, estimates against the model,
       residual power falls after the first update
   * - R2
     - With λ = 0.95, batches of 3 and 500 hits get equal weight, and the
       estimate reaches only 1 - λ^k of the gain from a zero start.
     - serious
     - A weight W per (chain, bin), W ← λW + n and
       ĝ ← ĝ + (ρA - 2nĝ)/(2W). Estimates narrow to 24 bits.
     - run ``ewls``: unequal hit counts per update, checked word by word
   * - R3
     - Continuous traffic on one chain never ends a capture. A constant
       envelope stops a 16-bit count at 65,535 while the sums keep growing.
     - serious
     - A programmed maximum capture length, and a bin cap of 32,767 hits
       that stops the bin in all lanes and its count together.
     - run ``cap``: continuous single-bin traffic to the cap and the maximum
       length
   * - R4
     - Gate simulation starts the macros at all ones, and an asynchronous
       reset in mid-write changes macro inputs inside their setup window.
     - serious
     - An initial sweep writes zero to all 16 macros after ``rst_n``.
       Registers that drive macro pins take no asynchronous reset.
     - sign-off gate simulation from random and all-ones starts; run
       ``resets``: ``rst_n`` in mid-write, then a checked capture
   * - R5
     - During continuous traffic every macro is busy in every cycle, so a
       memory read waits forever and every register request behind it gets a
       retry.
     - serious
     - Register requests never wait behind memory requests. Memory is served
       only while held and drained, and answered busy otherwise.
     - run ``access``: memory and register requests during a capture, under
       hold and across an update
   * - R6
     - A capture ends with samples in flight, and the clear of a bin lands
       before the in-flight write to it, which puts the old sum back.
     - serious
     - The update engine starts only after a fixed drain of the lane
       pipelines.
     - run ``forward``: back-to-back samples in one bin, then an update at
       once
   * - R7
     - ``ring_rst_n`` alone clears the request toggle after an odd number of
       transfers, and the main side sees a change and writes reset data.
     - serious
     - Either reset clears the handshake flops on both sides, held data takes
       no reset, every register is resent after either reset, and captures
       wait for the loaded status.
     - run ``resets``: each reset alone, both together, and each in every
       cycle of a register transfer, from a random start state
   * - R8
     - Captures at bin shift 6 and then 7 put envelopes 3 dB apart into one
       bin.
     - serious
     - A delay or bin shift write takes effect at a capture boundary with a
       clear of every sum, count and capture count.
     - run ``settings``: bin shift written in mid-interval
   * - R9
     - Eight 32 x 16 multipliers need 14,000 to 19,000 cells, and the
       canceller channel would exceed 95% density.
     - serious
     - 16-bit operands, three real multiplies per complex product, a
       0.41 mm² channel, two multipliers in the update engine.
     - cell count per unit at first synthesis, placed density of the
       canceller channel
   * - R10
     - A 2,490 by 1,660 um die with a 20 um inset gives 58.5% over the core,
       and two macros overlapped their neighbours.
     - serious
     - Core area = (cells + macros) / 0.56, die 2,568 by 1,712 um for
       0.70 mm² of cells, floorplan rebuilt with true macro heights.
     - the floorplan check in CI
   * - R11
     - Address and data hold into the SRAMs is 0.85 to 1.38 ns at the slow
       corner against 0.44 ns of flop clock-to-output, so about 900 inputs
       fail hold by about 0.6 ns.
     - serious
     - About 0.7 ns of hold delay per macro input at the slow corner,
       repaired at both corners, with room kept in the channels.
     - sign-off hold slack in every mode at both corners
   * - R12
     - ``VDD!`` lies only in the pin-side band and ``VDDARRAY!`` in the
       array band of each macro.
     - minor
     - Each macro gets a VDD strap in each band, by orientation.
     - sign-off grid and macros checks
   * - R13
     - A residual of (-32,768, -32,768) with chip -1 - j gives 65,536, which
       wraps in 17 bits.
     - minor
     - The residual is clipped to ±32,767.
     - run ``forward``: full-scale negative residual
   * - A1
     - Flits carried no header or data mark. A response placed in the empty
       slot between another node's header and data flit is taken as that
       node's write data, and a ring reset between header and data makes the
       data look like a header.
     - serious
     - Flits are 64 bits, header and data in one slot, so no flit depends on
       an earlier one.
     - run ``ring``: gaps, foreign flits and responses in every free slot;
       run ``resets``
   * - A2
     - ``ring_rst_n`` alone cleared the main side's handshake flops
       asynchronously while ``clk`` ran, so macro write enable and address
       registers could capture a mix inside their setup window.
     - serious
     - The running domain clears its side synchronously from a two-flop copy
       of the other reset, and the toggles have four stages, so the clear
       always arrives first.
     - run ``resets``; the sign-off crossings check
   * - A3
     - Halving the probe amplitude and rewriting ρ after two of four
       captures gives 1.5 times the true gain, because earlier sums remain.
     - serious
     - A write of ρ is applied at a capture boundary with a clear of every
       sum, count and capture count. Estimates are kept.
     - run ``settings``: ρ written in mid-window
   * - A4
     - A 16-bit floating weight has 11 fraction bits. With λ = 1 - 2^-13 a
       bin without hits never decays and a bin with 100 hits a window sticks
       at 294,912 instead of 819,200.
     - serious
     - W is one binary32 value, its upper half in ``est0`` and its lower half
       in ``est1``, both read in parallel.
     - run ``ewls``: λ = 1 - 2^-13 with steady hits, weights word by word
   * - E1
     - The incremental route of the routed database also moves neighbours
       and clock trunks, and the base routes signals up to TopMetal1, so
       wires on the held Metal5 and TopMetal1 change.
     - serious
     - The changed nets are routed in a scratch session from the DEF, with
       every other net held as special wiring, on Metal2 to Metal4, and
       their wiring is spliced into the patched DEF. A changed net with
       wiring on Metal5 or TopMetal1 keeps it and gets a branch.
     - sign-off frozen check of ``dcal-m1`` with Metal5 and TopMetal1 held;
       ``nets_rerouted`` against the list of changed nets
   * - E2
     - A spare flop on a leaf below a ring clock gate (the register read
       data gate runs only when a register request is taken) does not clock
       in the cycle in which an error response is placed, so a write to
       ``ID`` never sets ``ERROR_SEEN``.
     - serious
     - The flop's clock joins a leaf that reaches ``ring_clk`` through
       buffers alone, found by query in the ECO script.
     - run ``errors``: an error answer in each request class with no other
       request in flight, on the RTL and in sign-off's gate simulation of
       the final netlist
   * - E3
     - The read value at index 0 is shared by register reads and by the
       resend, whose marker step is index 0, so the held configuration value
       changes too; a patch of the read data alone fails equivalence there.
     - serious
     - The patch changes the shared value at index 0, in the read data and
       in the held configuration value.
     - sign-off equivalence of ``dcal-m1`` with the resynthesized RTL
   * - E4
     - The spare map check fails on every used spare, which drives a net or
       has an input off its group's ties.
     - minor
     - The ECO stage writes the list of used spares with their pins and
       nets, and the map holds those spares to it and every other spare to
       the rules of release 1.1.
     - ``make spare-map-m1``, which must fail on a list without one used
       spare
   * - E5
     - ``ERROR_SEEN`` could be cleared only by a ring reset, which resends
       ``CTRL`` = 0 and stops the block.
     - minor
     - A register read of ``RING_LOST`` answered ok clears the bit, and an
       error placed in the same cycle sets it.
     - run ``errors``: an error, a clearing read, a second error, and
       memory-class errors placed in the cycle before and the cycle after a
       read of ``RING_LOST`` is taken
   * - G1
     - The useful skew was planned as a clock later by 0.3 to 0.5 ns at the
       ``est`` capture registers, a stage with no known slack. It takes 0.32
       to 0.53 ns, derated, from the canceller's ``gm_sum`` into its 8 x 17
       multiply, known only to be +0.04 ns or more at 7.69 ns. In shift each
       delayed flop takes its scan input from an undelayed neighbour, and
       the released hold of +0.087 ns would read -0.03 to -0.12 ns at the
       fast corner. The budget left out the capture registers in
       ``u_update``, and a placement gate of 6.9 ns per stage, with 0.4 ns
       of scan setup and 0.5 ns of skew, misses 7.43 ns by 0.37 ns.
     - serious
     - The estimate macros are clocked earlier at their own clock pins.
       Skew is taken only where a timing run at 7.69 ns leaves each
       receiving end 1.05 times the skew plus 0.1 ns, and hold is repaired
       after it at both corners, shift paths included. Every stage must meet
       7.69 ns at first placement with the scan flops' setup and before any
       skew. The ``u_update`` capture registers are in the budget.
     - the grade's first placement and clock tree runs, with the worst
       paths on each side of the skewed pins before and after (run records
       "130 MHz grade, first placement" and "130 MHz grade, useful skew");
       sign-off of ``dcal130`` in ``func``, ``shift`` and ``capture``
   * - G2
     - Budget rows used stale figures. The firmware read row took release
       1.0's +0.908 ns, where release 1.2 has +0.924 ns, which gives
       -0.09 ns at 7.69 ns. The ``est`` read row took a clock to output of
       6.56 ns against the base table's 6.59 ns and left 0.54 ns instead of
       0.51 ns, and the ``acc`` read row claimed +2.7 ns at 8.70 ns.
     - minor
     - Every row is derived from release 1.2's figures and the base table.
     - the grade's first placement run, which records the worst slack of
       each row
   * - G3
     - The ring flits were listed as 32 bits. A pin list made from such a
       table has 201 pins, not 265.
     - minor
     - Flits are 64 bits (``ring_in_data[63:0]``, ``ring_out_data[63:0]``).
     - the grade's pin order, held equal to metal revision 1's pin table
       (``doc/pins_eco.txt``); sign-off's frozen pin order of ``dcal130``
   * - G4
     - The locked limits hold only the die area, so an outline of 2,700 by
       1,693 um passes them and does not fit metal revision 1's place.
     - minor
     - Ports, pins, pin order and outline are frozen to metal revision 1's
       final layout in the grade's sign-off configuration.
     - sign-off's frozen check of ``dcal130``
   * - G5
     - The reset length was given as four ``ring_clk`` periods, where eight
       (320 ns) are needed and tested. The grade read metal revision 1's
       ``ID`` while the low byte was said to give the metal revision, so a
       later metal change of either part had no rule for its value.
     - minor
     - Eight periods. ``ID`` names the function, and a later metal change of
       either part takes a low byte that no other mask set has used.
     - runs ``resets`` and ``errors`` of the locked testbench on the grade's
       RTL and final netlist (sign-off's bench and gate simulation of
       ``dcal130``)
   * - P1
     - The first measures were clock gates, macro enables and macro clock
       gating, which metal revision 1 already has or which save nothing,
       since the macros draw no clock power with their enables low. In
       about half of the workload no pair is valid while the ungated port,
       chip and square registers take random data, and the delay line
       shifts all 16 entries of 78 bits in every capture cycle. A fresh
       layout alone saved 0.8% (50.29 mW).
     - serious
     - The split of metal revision 1 comes first, each measure carries an
       estimate from it, and the measures include registers that hold while
       their valid is low and a circular delay line.
     - the power split of metal revision 1 (``make power-split-m1``) and the
       revision's sign-off power
   * - P2
     - The locked limits did not fix how power is measured, so a window of
       the run, another run or another corner in the revision's own
       configuration could pass 43.0 mW on another basis.
     - serious
     - The locked limits set the workload run, mode ``func``, the typical
       corner and the window's start, and hold ``workload_ns`` at 550,000 or
       more.
     - ``workload_ns`` in the revision's sign-off report (552,367)
   * - P3
     - Equality with metal revision 1 rested on simulation alone, and a new
       enable that is wrong in a case that no run reaches would pass it.
     - minor
     - Where a change keeps the registers, the equivalence tool proves the
       revision's netlist equal to metal revision 1's RTL with scan held
       off. Where registers change, the lockstep run and the testbench are
       the evidence.
     - ``make lp-gate-proof`` (with a planted enable fault that the proof
       must show as not equivalent, and one that it must not pass) and
       ``make lockstep``
   * - P4
     - The split was quoted from the first whole sign-off (50.5 mW) and
       sign-off's clock group holds only the tree's cells, so the register
       clock pins sat in the remainder.
     - minor
     - The split is metal revision 1's own, at 50.67 mW, with register clock
       pins apart.
     - the power split of metal revision 1
   * - P5
     - Hold after earlier macro clocks was kept in ``func`` and ``shift``
       only, while sign-off also times ``capture``, where the resets bypass
       their synchronizers.
     - minor
     - Hold, and 1.05 x skew + 0.1 ns at each receiving end, in every mode
       at both corners. The revision took no macro skew in the end.
     - the revision's sign-off in ``func``, ``shift`` and ``capture``
   * - X1
     - A bin takes 28 multiplies, not 24 (the lanes' 24, and ``n R``,
       ``ρ_main R``, ``ρ_peak R`` and ``λ W``). Three multipliers give 24
       slots in 8 cycles, and the divider needs 9 cycles for ``R``, so a bin
       cannot enter every 8 cycles. The plan also held the weight as 16 bits
       read from ``est0``, while it is a binary32 value split between
       ``est0`` and ``est1``.
     - serious
     - 10 cycles a bin with three multipliers and one divider, 1,310 cycles
       a chain against the limit of 1,500, and the weight as in Number
       formats.
     - run ``full_update``: every bin of chain 1 hit, ``UPDATE_CYCLES`` held
       to 1,310 and ``FIGURE update_cycles``; every updating run holds it
       too
   * - X2
     - The 1024x64 macro is 0.86 ns slower from clock to output than the
       512x64 (0.90 ns derated), so the low-power revision's +0.821 ns from
       ``est0`` to ``u_cancel.gm_i`` becomes about -0.08 ns. Early macro
       clocks were to follow only from first placement, whose ideal clocks
       read about 0.15 ns better than the built tree.
     - serious
     - The grade's useful skew step on the built tree from the first layout
       on, the estimate macros 0.25 to 0.4 ns early, 1.05 x skew + 0.1 ns
       at each receiving end, hold repaired in every mode at both corners,
       judged by propagated-clock slack.
     - the derivative's clock report, with the estimate macros' skew apart,
       and setup and hold of its sign-off in ``func``, ``shift`` and
       ``capture``
   * - X3
     - The settings clear kept 256 cycles, which at 128 bins reaches chains
       0 and 1 only, so sums and counts of chains 2 and 3 survive a write of
       ``DELAY``, ``BIN_SHIFT`` or ρ and an update mixes two settings. The
       edges after reset move too.
     - minor
     - A clear of 512 cycles over every two-port word, and the interface
       reference restates the edges of the sweep, the drain, the clear and
       the first capture.
     - runs ``clear_chains`` (captures on chains 2 and 3, then a settings
       write, every word read back) and ``sweep_end`` (the ports' first
       edge, an access in the first cycle after the sweep, the first
       capture), and ``sweep`` at 128 bins
   * - X4
     - With 256 hit-count words read back the sample rate counts two chains
       of four, about 50 against the limit of 100, and the longer read-back
       of 512 words lowers the whole-run power with unchanged hardware.
     - minor
     - The workload reads all 512 words, and power is given with the run's
       length and energy and the energy of each phase.
     - run ``workload`` (``FIGURE sample_rate_pct``) and the derivative's
       power record
   * - X5
     - The outline arithmetic made the core 3:2 in place of the die, and the
       first cap of 6,616,000 um² left only 209 um² above the exact 3:2 die
       of 0.90 mm² of cells, which its sides rounded up to the grid exceed.
     - minor
     - The plan gives die and core, and the cap is 6,625,000 um².
     - ``signoff validate`` of the limits, the derivative's floorplan check
       and ``die_area_um2`` in its sign-off
   * - F1
     - The four-state simulator fails eight of the twelve locked runs on
       metal revision 1's RTL, where Verilator passes them: ``cap`` at seed 3
       stops with a read mismatch at clk cycle 83,761. The bench reads each
       observation's source entry at ``5'(cycle - tx_delay)``, a signed
       index that lies at -16 to -1 in half of all cycles, which that
       simulator reads as out of range.
     - serious
     - The derivative's bench holds the slot in an unsigned variable. The
       locked bench and the released RTL stay as released; the RTL is not
       involved, and sign-off's runs in Verilator stand.
     - ``make bench-fourstate`` (both released revisions, as released and
       fixed), ``make bench-trace`` (first differing signal) and ``make
       b128-fourstate`` (all twelve of the derivative's runs)
   * - F2
     - The low-power revision's gate proof ends undecided on its planted
       enable fault, so it has not been seen to find a difference.
     - minor
     - A second planted fault, the first estimate macro's address gate held
       off, which the proof shows not equivalent with a counterexample; the
       undecided case stays listed.
     - ``make lp-gate-proof``
   * - F3
     - The power split gives the captures 146.49 and 135.63 mW against a
       whole run of 50.67 and 40.32 mW of which they fill 40.8%. Both tools
       weigh each macro clock pin state by the product of its enable pins'
       duties, and a lane macro's ``A_MEN`` and ``A_REN`` are one net, so a
       read counts at 0.17 of its edges. Sign-off's whole-run figure shares
       the error.
     - serious
     - The bench counts every macro port's clock edges by state, and the
       phases take the macro clock pins at the counted edges; the phases
       then add up to the whole run within 0.01%. With the edges counted
       the low-power revision draws 73.39 mW against its goal of 43.0 mW,
       which stays open as a tool row in the pending list.
     - ``make power-split-m1``, ``make power-split-lp``, ``make
       power-split-b128`` and ``make lp-power-goal``
   * - F4
     - The low-power revision's branch coverage is 96.8% against metal
       revision 1's 98.7%.
     - minor
     - The 13 uncovered branches are listed; eight are the enable-false arms
       behind its clock gates, reached only with ``scan_en`` high. The
       derivative's bench covers all 13 on its RTL.
     - run ``resets,shift`` and the derivative's coverage (100% of lines
       and branches)
   * - F5
     - Three two-column tables of the README had a three-column separator
       row.
     - minor
     - The separator rows have two columns.
     - reading of the README
   * - C1
     - Synthesis may not use the gate cells, so an RTL enable on
       ``lane_bus`` or the hit counter's read path becomes a hold
       multiplexer that keeps every clock edge.
     - serious
     - Each new group takes an instantiated ``dcal_clock_gate`` with
       ``scan_en`` on its test enable; the synthesis settings of every build
       are unchanged.
     - the re-spin's split (1,690 clock edges a cycle against 2,170) and
       ``make lp-checks`` (scan shift through every chain)
   * - C2
     - Sign-off takes a register clock pin at about 4.8 uW an edge a cycle
       and the layout tool at about 2.4 uW, and the first goal took
       sign-off's registers with counted macros.
     - serious
     - One register of each flop kind worked from the typical Liberty
       agrees with the layout tool within 0.2% and 6%, while sign-off reads
       1.65 to 2.0 times as much; the goal is 0.85 times
       metal revision 1 on the layout tool's figures with the macro clock
       pins counted, both from one make run, and sign-off's register figure
       is a second tool row.
     - ``make power-clock-pins-lp``, ``make power-clock-pins-m1`` and
       ``make lp-power-goal``, which fails on release 1.5's layout
   * - C3
     - The listed causes could not cover the gap: about 440 registers and
       the read buses idle half the run, and the tree, hold cells and
       repair buffers had no estimate.
     - serious
     - Every measure has a measured estimate from the counted split, the
       shortfall is named with further causes, and the tree is built for
       power; the lanes' forwarded and delayed sums were the further cause
       taken in the second layout.
     - records "Low-power re-spin, counted power" and "Low-power re-spin,
       first layouts"
   * - C4
     - The derivative's sources copy the low-power sources, and the tree
       scripts are shared, so a change for the re-spin would change the
       derivative and the other builds.
     - serious
     - The released low-power units stay in ``lp/rtl`` and build the
       derivative's base, the re-spin's units are in ``lp/respin``, and the
       tree options and post-tree step are settings of the revision alone,
       empty elsewhere.
     - the derivative's source sums equal release 1.5's; the base rebuilt
       from its placement with the changed tree stage gives release 1.5's
       final DEF byte for byte; the release run compares all five
   * - C5
     - With a read held off, the read data registers keep the previous
       read, the gate proof compares macro pins, and the lockstep compared
       output ports only.
     - serious
     - The lockstep compares every macro pin at each edge of the macro's
       clock and accepts a held-off read only where metal revision 1
       forwards into that pair's read; the gate proof takes the top, lanes
       and hit counter from the revision.
     - ``make lockstep`` (a lane that holds off at distance four fails) and
       ``make lp-gate-proof``
   * - D1
     - The 187.7 um update band with the top row beside ``est2`` and the
       hit memory has about 0.36 mm² net of keep-outs, and the update
       engine, hit counter, capture control, register bank and ring node
       take 0.26 to 0.30 mm² at synthesis: 72 to 83%, against a placement
       density of 62%.
     - serious
     - Region area is budgeted by unit before the arrangement is fixed.
       Moving the register bank and capture control to the front end was
       tried and overflowed global routing by 9,838 tracks, so they stay
       in the band and the ring corner; density caps keep the update
       engine's surplus off the top lane channel of column A, the edge
       under ``est0``'s pins and the band, and every gap and channel gets a
       track count.
     - the region area table of the block plan, section "Compact
       revision"; ``make compact-channels``; record "Compact revision,
       first layouts"
   * - D2
     - A target of 62.69% with 3 points allows 0.118 mm² of growth from the
       stitched netlist to the routed layout; the re-spin grew by
       0.114 mm², its roots-at-pins trial by 0.123 mm² and the base by
       0.128 mm², and the plan's area measures were only to be tried.
     - serious
     - Target and tolerance stay, with the target from the measured
       stitched netlist (62.55%). Earlier macro clocks, taking out the
       placement's buffers after the tree, and repair to 0.05 ns of hold and
       0.1 ns of routed setup are required steps, each with its cells and
       slack recorded.
     - ``make compact-checks`` (the floorplan check on the placed, treed
       and final layouts) and record "Compact revision, first layouts"
   * - D3
     - 1,656 um is 438.1 rows of 3.78 um; rounding both sides up to the
       site and row grid, as the derivative's cap was derived, gives
       4,121,999 um², 6,503 um² over the cap.
     - minor
     - The die is 2,484 by 1,656 um in whole microns (4,113,504 um²), as the
       released dies are, with rows from 22.68 to 1,632.96 um.
     - ``die_area_um2`` in the compact part's sign-off
   * - D4
     - The requirements set 56% starting utilization for die cost, and the
       compact cap forces 62.55%.
     - note
     - The plan states that the die cap replaces it as a stricter
       requirement on die cost; every timing and electrical target stays.
     - the block plan, section "Compact revision", outline
   * - D5
     - The power ceiling of 62.886 mW came from the re-spin's release run,
       so a change of tool, basis or bench would move the compact part's
       figure and not the ceiling.
     - note
     - ``make compact-power-check`` computes the re-spin's figure and the
       compact part's in the same run on the same basis, and fails on a
       copy of the compact part's split 1 mW over the re-spin's.
     - ``make compact-power-check`` in the release run
