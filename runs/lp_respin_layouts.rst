Low-power re-spin, first layouts
================================

The re-spin takes the causes that the counted split of the released
revision showed (record "Low-power re-spin, counted power"): registers
clocked in every cycle that hold their value, macro reads that forwarding
replaces, and a clock tree built for skew alone. Two layouts were made from
synthesis with ``make lp`` at 8 threads, each judged by ``make
lp-power-goal``, which runs both power splits on the counted basis (the
layout tool's per-instance power of the whole workload run at the typical
corner, with the macro clock pins at the counted edges).

Tree trials
-----------

The tree was tried first on the released placement, with the released
workload activity on the new tree (``scripts/tree_power.tcl``, placement
parasitics). The tree builder aims the leaves at 92 ps at the kit's pace,
so they drive three registers on average (2,084 leaf buffers for 7,192
sinks of ``clk``).

================================  =========  =========  =============
Tree settings                     Buffers    Tree mW    Setup at tree
================================  =========  =========  =============
released (diameter 60, 0.15 ns)   2,796      5.912      +0.846
cluster diameter 120 um           1,945      7.135      +0.817
skew limit 0.30 ns                2,783      6.079      +0.938
leaf slew 0.25 ns                 2,891      5.894      +0.756
leaf slew 0.40 ns                 2,862      5.596      +0.809
leaf slew 0.60 ns                 2,853      5.456      +0.814
leaf slew 0.60, no NDR            2,853      5.468      +0.814
leaf slew 1.0 ns                  2,794      6.128      +0.789
leaf slew 0.60, diameter 40 um    3,954      5.952
leaf slew 0.60, no insertion      2,691      5.746
================================  =========  =========  =============

A leaf slew of 0.6 ns was taken (``cts_power_options`` in the revision's
settings, empty for every other build). It left two register clock pins at
0.22 and 0.17 ns at the typical corner, where sign-off's clocks check
allows 150 ps. ``lp/post_tree.tcl`` now sizes up the tree buffer of any
register clock pin over 0.26 ns at the slow corner; it sized up one buffer
in the second layout. A rebuild of the base revision from its placement
with the changed tree stage gave a final DEF byte for byte that of release
1.5.

Attempts
--------

==============================  ==========  ========  =========  =========
Layout                          Counted mW  Goal mW   Setup ns   Hold ns
==============================  ==========  ========  =========  =========
release 1.5                     67.571      64.349    +0.821     +0.098
first (read hold-off, gates     65.448      64.349    +0.939     +0.094
on read buses and hit counter,
tree at 0.6 ns)
second (and the lanes'          62.832      64.349    +0.962     +0.100
forwarded and delayed sums
gated)
==============================  ==========  ========  =========  =========

Setup and hold are the flow's final report at the slow and fast corners.
The first layout saved 2.12 mW against the 1.44 mW that the record
estimated for the gates and the held-off reads plus 0.46 mW from the tree
trial. Its split showed the tree at 4.92 mW (6.03 before), the register
clock pins at 5.02 mW (5.42) and the hit counter at 0.70 mW (1.34). The
held-off reads were 830 of the 26,000 pair reads in each lane and the hit
counter, against 1,201 that forwarding replaces: a match at distance two
still reads, because an update or firmware write in the next cycle can
reload the write address that it compares.

The split then showed the six lanes' registers at 0.42 mW of clock pins and
about 0.6 mW of data each. Of a lane's 379 registers, the forwarded sums
(64) load in every active cycle and are used only after a match, and the
delayed sums (64) only where the next cycle's match three takes them. Two
gates a lane load them only then. The second layout reads 62.832 mW, 83.0%
of metal revision 1's 75.705 mW, which meets the goal by 1.517 mW. Its
split: register clock pins 4.180 mW at 1,690 clock edges a cycle (2,170
released), tree 4.141 mW, register data 5.944 mW, logic 2.575 mW, repair
and port buffers 1.226 mW, hold delay cells 0.738 mW. Sign-off's own figure
of the second layout is 34.64 mW. The figures come from ``make lp`` and
``make lp-power-goal`` at commit c5fb32b (the first layout at 073a24d).

Phases of the second layout
---------------------------

``make power-split-lp`` (``THREADS=4``) was rerun on the second layout at
commit 9b2fee3, so ``phases.txt`` is now this layout's. The three phases add
up to the whole run within 0.00% (tolerance 1.0%):

================  ==========  ==========  ==========  ==========
mean power, mW    captures    readback    updates     whole
================  ==========  ==========  ==========  ==========
the tool          125.707     3.914       12.103      29.692
counted           134.146     4.039       26.610      62.832
================  ==========  ==========  ==========  ==========

The phases are 225.265, 186.789 and 140.314 us of the 552.367 us run, and
the counted energy is 34.706 uJ. Sign-off's figure of the same layout is
34.637 mW (19.132 uJ), or 67.776 mW with the macro clock pins counted on
sign-off's own activity and register figures.

Checks on the second layout
---------------------------

``make lockstep`` passed every run of the testbench and four random seeds
with the macro pins compared, and the planted probe sign and the
distance-four hold-off failed as they must. ``make lp-gate-proof`` proved
the placed netlist equal to metal revision 1's RTL with the top, lanes,
hit counter, delay line and estimate pins taken from the revision, and the
planted faults ended as before. ``make lp-checks`` passed. ``signoff run signoff/dcal_lp.toml --only
clocks,slack,electrical,frozen`` passed every item (63 of 63 in slack, 24
of 24 in clocks, the design, bench and coverage groups too), so the two slow
clock pins of the first layout are gone.

Tree power by gated group
-------------------------

``make lp-tree-power`` (commit 28bcfd1) runs
``scripts/tree_power.tcl`` on the second layout's final database with the
typical SPEF view and the workload run's activity. The tree has 2,868 cells
(869 buffers and 1,999 inverters, which the tree builder pairs below the
clock gates at a 0.6 ns slew; the trial trees on the released placement had
none) and draws 4.140 mW, against 4.141 mW for the tree in the counted
split. The largest groups:

=============================  =====  =====  =====  ======
Group                          Sinks  Cells  Gates  mW
=============================  =====  =====  =====  ======
``clk`` above the gates        309    142    63     1.472
``u_cancel.u_gate``            925    203    0      0.599
``u_lane0.u_gate``             253    128    2      0.237
``u_lane2.u_gate``             253    89     2      0.222
``u_lane5.u_gate``             253    83     2      0.213
``u_align.u_square_gate``      202    72     0      0.188
``u_lane1.u_gate``             253    74     2      0.187
``u_lane4.u_gate``             253    68     2      0.169
``ring_clk``                   276    75     9      0.166
``u_lane3.u_gate``             253    64     2      0.161
=============================  =====  =====  =====  ======

Until commit c0d2104 the script took inverters for sinks, and the clock
report took a register on a leaf inverter for one without a tree; the
second release run stopped on that (record "Release 1.6 runs").

Record run of the second layout
-------------------------------

``signoff run signoff/dcal_lp.toml`` with every check, outside a release so
that DRC also runs the kit's extra rules, at commit 9b2fee3 on main's build
(final DEF sha256 eb75db0c...): 31 checks passed and only ``record``
failed, since the recorded figures were release 1.5's layout's (power
34.637 against 40.323 mW, setup +1.002 against +0.821 ns). DRC with the
extra rules passed in 2,322 s, LVS in 794 s. Every other group passed,
mutants included. Sign-off's figures: setup +1.002 ns, hold +0.104 ns,
34.637 mW, 38,967 synthesized cells, 4.008 m of wire. Then ``signoff run
signoff/dcal_lp.toml --record --only`` with every check but mutants,
gatesim, rtl, drc and lvs (which give no recorded figure) wrote the
revision's 15 figures to ``runs/signoff.csv``; all of its 26 checks passed.
``make lp-antenna-strict`` gave no marker in the stricter deck's 31 rules.

Coverage is 99.505% of lines and 96.829% of branches (397 of 410). The 13
uncovered branches are the ones that the record "Coverage gap of the
low-power revision" lists, at the same lines, since the re-spin leaves
``dcal_ctrl``, ``dcal_regs``, ``dcal_ring`` and ``dcal_reset_sync`` as
released.

Sign-off's mutant check caught 29 of 30 mutants in all and 17 of 20 in the
control logic (19 of 20 in release 1.5), above its bars of 85% and 70%.
Survivors 1 (a clock gate's test
enable stuck at 1) and 105 (``u_update.cycle`` never reset) are the two of
release 1.5. Survivors 99 and 100 are new and change power alone:
``rd_addr == wr_addr`` stuck at 1 in ``delayed_needed`` loads the delayed
sums in every cycle after a pair, and ``valid[0]`` stuck at 0 in
``replaced`` leaves the distance-one reads unheld. Neither shows at a port or
a macro pin that the lockstep compared then.

Both got a better test in ``make lockstep`` (commit 2fe98ae): every pair
read that metal revision 1's pipeline shows forwarding will replace at
distance one or three (no firmware read in that cycle, and no firmware
write in between at distance three) must be held off, and the lanes'
forwarded sums may load only in a cycle of a match two or three and the
delayed sums only before a match three, judged where the pair slot that
the match serves holds a pair. Two copies of the revision carry the two
mutants (``unheld``: ``valid[0]`` stuck at 0 in ``replaced``; ``loads``:
``delayed_needed = valid[3]``) and fail it in the workload run, at clk
cycles 2,011 and 1,912. The revision passes it in every run: in the
workload it held off all 830 of the reads it must in each unit, and in the
random runs 381 to 1,445. The loads for an empty slot, where stale
addresses happen to match, are counted and not judged: 15 in each lane of
the workload and 129 to 386 in the random runs. The gates of the lanes, the hit
counter and the top's read buses had no such check then; the lockstep has
held them to the work in flight since 4603688 (record "Release 1.6 runs").

The released layout of the re-spin differs from the second layout by a
clock buffer next to each clock pin, added after the tree so that the
timing models pass the view check (record "Release 1.6 runs", section
"View check of the re-spin").

Not run
-------

A whole sign-off of the second layout, the kit's extra DRC rules, the
stricter antenna deck, the phase split of the revision (its ``phases.txt``
is the first layout's) and the release run. The earlier macro clocks against
hold and downsizing against repair buffers were not tried.
