Pompano-DCAL verification reference
===================================

The block is judged by the self-checking testbench in ``tb/``, which drives
``dcal`` as the transmit datapath, the shared receiver and the ring host, and
compares every memory word, register, counter and probe chip with the
reference model. Sign-off runs the testbench, its coverage and a mutant check
on the RTL and in gate simulation of the final netlist. Beside sign-off, the
project has checks of its own for scan, known outputs, the floorplan, the
routing, the pins, the spare cells, the views and the power of each build.
Every one of them was seen to fail on a broken input. Only the ``signoff``
command's verdict SIGNOFF PASS counts as signed off.

Testbench
---------

Each run is chosen with ``+test=NAME``. Sign-off takes at most twelve runs,
so a later part runs after a released one in the same run, with the parts
joined by commas (``+test=cap,lowered_length``).

==========================  ========================================================
Run                         Covers
==========================  ========================================================
``workload``                sustained capture at one pair per cycle on all chains,
                            hit counts read back over the ring, one update per chain
``forward``                 forwarding at distances one to five, alternating bins,
                            full-scale residuals, captures ending in one bin followed
                            by an update
``cap``                     the bin cap at 32,767 and the maximum capture length
                            under continuous traffic
``amplitude``               non-unit chip amplitudes, estimates against the model,
                            residual power after each update
``ewls``                    unequal hit counts word by word, zero weights, the clamp,
                            λ = 1 - 2^-13 near the limit of a 16-bit weight
``settings``                bin shift, delay and ρ written in mid-interval and under
                            hold, ``LAMBDA`` written during an update
``access``                  memory and register requests during a capture, under
                            hold and across an update, reads of other words between
                            the halves of an estimate word, every error case
``ring``                    requests among foreign flits at every density, a blocked
                            ring, responses sent round again
``resets``                  each reset alone and both together in mid-traffic and at
                            minimum length in every cycle of a register transfer,
                            from a random start
``sweep``                   the initial sweep, the ports opening at the 517th clock
                            edge after ``rst_n``, status and refused requests during
                            the sweep
``errors``                  an error answer in each request class with no other
(metal revision 1)          request in flight, ``ERROR_SEEN`` read, cleared and set
                            again, memory-class errors placed beside a read of
                            ``RING_LOST``, and ``ID``
``seeds``                   probe chips with ``SEED`` = 0 and an even seed against
(metal revision 1)          the model
==========================  ========================================================

Three parts run in every build after the released run named:

==========================  ======================  ============================================
Run                         Part                    Covers
==========================  ======================  ============================================
``cap``                     ``lowered_length``      ``MAX_LENGTH`` written as 1,000 while a
                                                    capture holds 2,000 pairs; the capture count
                                                    must rise within 200 ``clk`` cycles of the
                                                    answer
``access``                  ``kept_refusals``       error answers to a read of a kept high half
                                                    with address bit 11 set and to op 6, then a
                                                    busy answer to it once ``HOLD`` = 0, each
                                                    with zero data; the half stays kept
``resets``                  ``ring_reset_write``    ``ring_rst_n`` falling 0 to 150 ns after the
                                                    node takes a ``DELAY`` write, in 2 ns steps,
                                                    with ``RUN`` and ``PROBE_EN`` set;
                                                    ``prb_en`` must stay 1 through the reset
==========================  ======================  ============================================

Each failed on the RTL before the mends in every build that had the defect,
and passes after them, except ``ring_reset_write`` in the grade (see Limits
of the checks). The derivative's node never had the kept-half defect, so
``kept_refusals`` passed on it before and after.

Metal revision 1's testbench is the base one with the patch
``eco/metal1_bench.patch``, which adds the runs ``errors`` and ``seeds`` and the model's
change. Its design description, ``eco/dcal_m1.json``, names the patched copy
that ``make metal-src`` builds. The grade's description,
``grade/dcal130.json``, names the same copy with ``clk`` at 7.69 ns, so the
grade is judged by metal revision 1's runs on its RTL and in gate simulation
of its final netlist. The low-power revision is judged the same way, and its
description ``lp/dcal_lp.json`` names the copy that ``make lp-src`` builds.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

=============================  ==================  ==================  ====================
Figure                         Base RTL,           Low-power and       128-bin derivative
                               metal revision 1    compact revisions
=============================  ==================  ==================  ====================
line coverage                  99.5%               99.5%               100%
branch coverage                98.7%               96.8%               100%
mutants caught, all            29 of 30            29 of 30            28 of 30
mutants caught, control logic  19 of 20            17 of 20            19 of 20
=============================  ==================  ==================  ====================

The figures are those of the release 1.8 run. Two mutants survive in the
base RTL and in metal revision 1's, which the grade shares, because no port
shows a difference (record "Mutant survivors of the testbench"):

- the test enable of the return gate stuck at 1, which reloads an answer
  register that nothing reads until the answer changes;
- the update engine's cycle counter without reset, which every start loads.

The main reset synchronizer bypassed is caught by the check of the ports'
opening at the 517th clock edge. In the derivative the hit memory's write
clock inverted survives as well, since the write then lands half a cycle
early with the same address and data, and the hit counter forwards its three
newest counts (record "128-bin derivative, first bench runs").

The low-power revision's 13 uncovered branches are listed in the record
"Coverage gap of the low-power revision". Eight are the enable-false arms
behind its clock gates, reached only with ``scan_en`` high. The derivative's
bench covers all 13 on its RTL.

The derivative's testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 128-bin derivative is judged by its own copy of the testbench: the locked
one with metal revision 1's bench patch and then ``b128/bench.patch``, written
from the interface reference's section "128-bin derivative". Its description
``b128/dcal_b128.json`` names the copy that ``make b128-src`` builds. Every
released run is carried over at 128 bins. Sign-off takes at most twelve runs,
so each new part runs after a released part in the same run:

==========================  ================  ==============================================
Run                         New part          Covers
==========================  ================  ==============================================
``workload``                                  all 512 hit-count words read back,
                                              ``sample_rate_pct`` 100
``forward,forward_bins``    ``forward_bins``  forwarding at distances one to three across
                                              the top address bit
``amplitude,bins``          ``bins``          bins 64 to 127 and the clamp at 127 under five
                                              values of ``BIN_SHIFT``
``ewls,full_update``        ``full_update``   every bin of a chain hit, ``UPDATE_CYCLES``
                                              exactly 1,310, ``HOLD`` during the drain
``settings,clear_chains``   ``clear_chains``  captures on chains 2 and 3, then settings
                                              writes, all 512 words cleared
``access,address``          ``address``       the top address bit of every macro, an error
                                              for every bit above the word, zero data in
                                              error and busy answers
``resets,shift``            ``shift``         scan shift, then a reset of both domains,
                                              which reaches the branches behind the clock
                                              gates
``sweep,sweep_end``         ``sweep_end``     the ports opening at edge 1,029, the first
                                              capture at edge 1,041, busy until the clear
                                              ends
==========================  ================  ==============================================

The new parts failed on the low-power revision's RTL before the derivative's
RTL existed (record "128-bin derivative, first bench runs").
The three parts that every build runs follow as well, in ``access`` and
``resets`` after the derivative's own parts.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the testbench in Verilator. The four-state simulator fails
eight of the twelve locked runs on metal revision 1's RTL, because the bench
reads each observation's source entry through a signed history index, which
that simulator reads as out of range in half of all cycles where Verilator
wraps it. The RTL is not involved (record "Four-state simulator mismatch on
metal revision 1").

=========================  ================================================  ===============================================
Target                     Checks                                            Leaves out
=========================  ================================================  ===============================================
``make bench-fourstate``   both released revisions' runs in the four-state   the released bench, which stays as locked
                           simulator, with the bench as released and with
                           the source slot held unsigned
``make bench-trace``       the first signal at which the two simulators
                           differ on the released bench
``make b128-fourstate``    all twelve of the derivative's runs in the        gate simulation
                           four-state simulator, which fails nine of them
                           with the bench patch before the unsigned slot
=========================  ================================================  ===============================================

Runs in Verilator from a random start fail in the low-power revision, the
re-spin included, and the derivative, because a register behind a clock
gate with an asynchronous reset sees no reset edge when its reset
synchronizer starts at 0. The four-state simulator, which starts from X,
and sign-off's bench, which starts from zero, pass.

Layout and netlist checks
-------------------------

These run on the base revision, and the drive bus revision where named. The
later builds have their own targets (see below).

===========================  ==============================================  ==============================================
Target                       Checks                                          Leaves out
===========================  ==============================================  ==============================================
``make scan-sim``            shifts all eight chains of the stitched and     scan capture, for which no pulse is simulated
                             placed netlists
``make xprop-sim``           every control output known after reset, on      the placed and routed netlists
                             the RTL and the synthesized netlist
``make check-floorplan``     the placed design against the floorplan and
                             the scan plan, with the spare cells counted
                             apart
``make grt-guard``           that global routing stops on an overflowing
                             layout
``make eco-checks``          scan shift, known outputs and the floorplan
                             check on the drive bus revision's routed
                             netlist and layout, against its own pin table
``make eco-equivalence``     the drive bus revision's routed netlist equal
                             to the RTL
``make metal-checks``        the same three checks on metal revision 1
``make masks``               two revisions' GDS compared layer by layer
``make antenna-strict``      the stricter copy of the kit's antenna deck
                             on a GDS
``make drc-extra``           sign-off's DRC check alone with the kit's       a layout other than the first two revisions'
                             extra rules, on the first two revisions side
                             by side, failing if the rules were left out
``make spare-map``           writes the spare cell map of the first two
                             revisions once every cell lies within 150 um
                             of a spare group and every spare is as placed
``make spare-map-m1``        metal revision 1's map, whose used spares are
                             held to the list that its ECO stage writes
``make pin-order``           the committed pin orders against the final
                             layouts
``make views``               builds the hand-off views and checks each LEF
                             against its DEF, antenna areas included
``make view-check``          times each mode's Liberty models against the    the reset recovery arcs in ``func``, which
                             block at every interface, corner and mode, and  stand without the maximum delays that bound
                             fails when the slow model is timed as the       the resets in the block
                             fast one
===========================  ==============================================  ==============================================

Sign-off holds the spare maps to ``doc/spares_base.txt``,
``doc/spares_eco.txt`` and ``doc/spares_m1.txt``. The view check's history
is in the records "Hand-off views" (first, second and third).

130 MHz grade
~~~~~~~~~~~~~

=============================  ===============================================================
Target                         Checks
=============================  ===============================================================
``make grade-checks``          scan shift, known outputs and the floorplan check on the grade's
                               netlists and layouts, with its own chain report and settings
``make spare-map-g130``        the grade's spare map, ``doc/spares_g130.txt``
``make grade-clocks``          utilization, clock insertion delay and skew at the slow and fast
                               corners, with the estimate macros' planned skew given apart
``make grade-budget``          the worst slack of every budget row at placement, after the tree
                               and on the final layout (``build/g130/reports/``)
``make grade-resend``          the interface reference's resend edges against a simulation at
                               both clocks
=============================  ===============================================================

Low-power revision
~~~~~~~~~~~~~~~~~~

``make lp-checks``, ``make spare-map-lp`` and ``make lp-clocks`` are the
grade's checks for the revision. On the re-spin's layout sign-off's mutant
check catches 29 of 30 in all and 17 of 20 in the control logic (record
"Low-power re-spin, first layouts"). Survivors 1 and 105 are release 1.5's
two. The new survivors 99 and 100 weaken a power measure and change no port:
``make lockstep`` runs a copy of each (the ``loads`` and ``unheld`` copies)
and fails both.

=========================  ================================================  ==============================================
Target                     Checks                                            Leaves out
=========================  ================================================  ==============================================
``make lockstep``          the revision's RTL beside metal revision 1's in   scan, netlists, the clock gates of the
                           one ``dcal`` that compares every output at        alignment, control and register units, which
                           every edge of its clock and every macro port's    may open more often than needed, and the
                           enables, addresses and write data at each macro   sums' loads for an empty pair slot (counted,
                                                                             not judged)
                           clock edge, under all twelve runs of metal
                           revision 1's testbench and four seeds of random
                           traffic with resets of both domains. A read
                           held off is accepted only where metal revision
                           1's forwarding takes that pair two cycles
                           later, and every read that forwarding replaces
                           at distance one or three must be held off. The
                           lanes' forwarded sums may load only for a match
                           two or three and the delayed sums only before a
                           match three. A lane's clock may run only where
                           metal revision 1's lane clock runs, the hit
                           counter's only while metal revision 1's hit
                           counter has work in flight, and the read bus
                           registers may load only three cycles after a
                           read. Fails on copies with a probe sign
                           inverted, a read held off at distance four (the
                           revision and a fixture), the distance-one
                           hold-off removed, the delayed sums loaded
                           after every pair, the lane bus loaded a cycle
                           early, and the clock of the lanes or of the hit
                           counter left running; about two and a half
                           minutes
``make lp-gate-proof``     the placed netlist equal to metal revision 1's    the drop counter's planted fault, which stays
                           RTL, scan held off, with the top, delay line,     undecided and must not pass
                           estimate pins, lanes and hit counter taken
                           from the revision; shows a copy with the first
                           estimate macro's address gate held off not
                           equivalent, with its counterexample
``make power-split-lp``    sign-off's power split by kind and unit, and      the macro pins other than the clock, which
                           the energy of each phase of the workload by the   keep the tools' weighting
                           layout tool, with the macro clock edges counted
                           by the bench
``make lp-tree-power``     the tree's power by gated group on the final        a report, with no bound
                           layout, each clock port and gate output with the
                           tree buffers and inverters below it
``make lp-power-goal``     the revision's counted power at most 0.85 times
                           metal revision 1's, both from one make run, in
                           place of sign-off's figure; a copy under the
                           goal must pass and a copy without the figure
                           must fail
=========================  ================================================  ==============================================

``make power-split-m1`` and ``make power-split-b128`` split metal revision
1's and the derivative's power the same way. With the macro clock edges
counted, the phases add up to the whole run within 0.01% (record "Phase
energies of the workload run"). Sign-off and the layout tool weigh each macro
clock pin state by the product of its enable pins' duties, and a lane
macro's ``A_MEN`` and ``A_REN`` are one net, so sign-off's power undercounts
the macro clock pins. The layout tool counts a register's clock pin at about
half of sign-off's figure for the same activity (record "Power split of
metal revision 1").

128-bin derivative
~~~~~~~~~~~~~~~~~~

The derivative has the low-power revision's checks with its own settings and
memory models: ``make b128-checks``, ``make spare-map-b128``
(``doc/spares_b128.txt``), ``make b128-views`` into ``build/views/b128/``
with its pin order held to ``doc/pins_b128.txt``, ``make b128-clocks``,
``make b128-antenna-strict`` and ``make b128-fourstate``. ``make b128-channels``
measures the channels' track demand at global routing and writes it to
``build/b128/logs/channels.log``. ``make view-check``
includes its views (record "128-bin derivative, own checks and views").

Compact revision
~~~~~~~~~~~~~~~~

The compact part has the re-spin's RTL, so the re-spin's bench, four-state
runs and lockstep against metal revision 1 stand for its RTL, and sign-off
runs the locked testbench's twelve runs on its RTL and in gate simulation of
its final netlist. Its own checks, with its settings, are ``make
compact-checks`` (scan shift through every chain of the stitched and final
netlists, known outputs on the synthesized and final netlists, and the
floorplan check on the placed, treed and final layouts, each of which must
also fail on its broken input), ``make spare-map-compact``
(``doc/spares_compact.txt``), ``make compact-views`` into
``build/views/compact/`` with its pin order held to ``doc/pins_compact.txt``,
``make compact-clocks``, ``make compact-antenna-strict`` and ``make
compact-gate-proof``, the re-spin's gate proof with its two planted faults on
the compact part's placed netlist. ``make compact-channels`` writes the
track demand at global routing to ``build/compact/reports/grt_channels.txt``.
``make compact-power-check`` holds its counted power to the re-spin's from
the same run and must first fail on a copy 1 mW over it. ``make view-check``
includes its views. ``make slack-note`` writes its rows into the interface
slack note, held to its own limits' clocks and port budgets, and must first
fail on its run held to a copy of its limits with the drive input budget
changed, to a copy without the IR drop limit, and to the derivative's chain
report.

Continuous integration
----------------------

CI runs ``make ci``, which calls ``scripts/ci.sh``. Every step runs whether
the one before failed or not, and the last line reads ``N passed, N failed``.

==============================  ==========================================================
Build                           Steps
==============================  ==========================================================
base revision                   ``signoff run signoff/dcal.toml --only
                                lock,design,bench,coverage,mutants``, the flow through
                                placement (``make place``), equivalence of the synthesized
                                and placed netlists with the RTL (``make equivalence``),
                                early sign-off on the placed design (``make early``), the
                                floorplan check (``make check-floorplan``)
metal revision 1                the same sign-off checks on its patched copy
                                (``make metal-src``)
130 MHz grade                   lock and design checks, ``make grade-place``,
                                ``make grade-equivalence``, early sign-off,
                                ``make grade-check-floorplan``
low-power revision              lock, design and bench on its own copy (``make lp-src``),
                                ``make lockstep``, ``make lp-place``,
                                ``make lp-equivalence``, early sign-off,
                                ``make lp-check-floorplan``
128-bin derivative              lock, design, bench, coverage and mutants on its own copy
                                (``make b128-src``), ``make b128-fourstate``,
                                ``make b128-place``, ``make b128-equivalence``, early
                                sign-off, ``make b128-check-floorplan``
compact revision                lock and design checks, ``make compact-place``,
                                ``make compact-equivalence``, early sign-off,
                                ``make compact-check-floorplan``
==============================  ==========================================================

CI took 12 minutes from a clean clone of c48175a with an empty home folder
(23 passed, 0 failed).

Limits of the checks
--------------------

- The ring input pins go through the node's decode logic before their first
  register, because a register at the pin would add a cycle to the one-cycle
  forwarding. The path meets its 16 ns budget.
- Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is timed only at the
  tester's 40 ns, and no capture pulse is simulated.
- The timing models' check arcs hold the block's 5% derates and their delay
  arcs do not, so the top must apply the derates of the delivered
  constraints, and none to the check arcs.
- The spare flops' clocks are tied low with their other inputs, so a fix that
  uses one must also join it to a clock leaf net, as metal revision 1 does.
  Metal revision 1's spare flop is on no scan chain, so scan does not test its
  own faults.
- Sign-off's comparison of the low-power revision's netlist with its RTL
  proves 7,563 of 7,988 registers' next states, and of the derivative's
  8,115 of 8,584. The rest, mostly the canceller's and the update engine's
  multiplier stages, rest on the random runs.
- The DRC density rules are not run. A release run of this size leaves out
  the kit's extra DRC rules. They ran on the layouts of release 1.7 and
  earlier (in record runs and with ``make drc-extra``), not on those of
  release 1.8.
- In the grade, ``ring_reset_write`` cannot show a held register that a ring
  reset changes. With ``clk`` at 7.69 ns the main side takes a write on the
  fifth edge after its toggle, at most 38.45 ns later, which is before the
  first ``ring_clk`` edge of the reset. The run passed on the grade's RTL
  before the mend, and the grade is held to it by the same RTL as metal
  revision 1, where the run failed before the mend.
- Flat timing at the top and the top's share of IR drop are the top's.
