Power split of metal revision 1
===============================

Metal revision 1 reads 50.67 mW at the workload in sign-off of the routed
layout as released (typical corner, the whole workload run of 552.4 us, in
``func``). ``make power-split-m1`` sums sign-off's per-instance power of that
run by kind of cell and by unit, and repeats the split with the layout tool's
power report on the three phases of the run. The figures below come from
that target at commit fa837a9 on the release 1.3 layout (final DEF
07eb51d0...).

A cell without a unit in its name (logic, buffers, tree cells) takes the
unit of the nearest registers or macros that it drives. A register's power is
split into its data share, which is the layout tool's figure for the same
register with its clock pin held still, and the rest, which is its clock
pin's.

Whole run, sign-off's figures
-----------------------------

==========================  =======  =====
Kind                        mW       Share
==========================  =======  =====
register clock pins         16.728   33.0%
clock tree cells            9.695    19.1%
register data               8.209    16.2%
lane accumulator macros     7.567    14.9%
estimate macros             3.093    6.1%
logic                       2.723    5.4%
repair and port buffers     0.964    1.9%
hold delay cells            0.922    1.8%
hit count macro             0.710    1.4%
clock gates                 0.058    0.1%
all                         50.670
==========================  =======  =====

Sign-off's macro figures take too little for the macro clock pins (see the
phases below). By unit, ``u_align`` takes 11.18 mW (4.62 of it register
clock pins and 2.74 tree), ``u_cancel`` 4.49, each lane 3.30 to 3.50,
``u_update`` 3.21, ``u_ctrl`` 2.64 (1.65 clock pins, 0.94 tree), ``u_regs``
1.54 and ``u_hits`` 1.50.

The registers and their tree take 34.6 mW, over two thirds of sign-off's
figure (41% once the macro clock pins are counted, see the phases). The
workload's activity (the traced netlist run) shows where their clock edges
go. The 7,981 registers take 3,512 clock edges a cycle on average, and
1,501 of them are clocked in nine cycles of ten or more:

==================================  =====  =======  ==================
Register group                      Bits   Clocked  Q toggles a clock
==================================  =====  =======  ==================
``u_align.line`` (delay line)       1,248  0.411    0.486
``u_update.est_wdata``              192    1.000    0.022
``lane_bus``                        64     1.000    0.226
``u_align.drive3``, ``pair_drive``  128    1.000    0.205
``u_align.drv_data_r``              64     1.000    0.500
``u_ctrl.mem_rdata``                64     1.000    0.001
``u_ctrl`` counters and settings    208    1.000    0.000
``u_align`` observation path        112    1.000    0.500
``u_regs`` settings                 104    1.000    0.000
==================================  =====  =======  ==================

The always-clocked registers take 472 edges a cycle in ``u_align``, 347 in
``u_ctrl``, 305 in ``u_update``, 128 in ``u_regs`` and 115 in ``u_hits``.
Most of them hold their value, or load random drive and observation data
that no pair uses. The delay line takes 513 edges a cycle, since all 16
entries shift in every capture cycle.

Sign-off counts a register's clock pin at about twice the layout tool's
figure for the same activity (16.73 against 8.74 mW), which is most of the
difference between the two whole-run figures (50.67 and 42.64 mW). The
Liberty's clock pin energy of ``sg13g2_sdfrbpq_1``, 10.5 fJ an edge, gives
2.4 uW at 115 MHz, the layout tool's figure. The goal is sign-off's figure,
so every clock edge that a register no longer takes counts double there.

Phases, the layout tool's figures
---------------------------------

The phases are cut at the last pair of the 24th capture (225.26 us) and at
the first pair of the four later captures (412.05 us). The figures are the
layout tool's, with the macro clock pins taken from the clock edges counted
in the bench, and the phases' energies then add up to the whole run's
(record "Phase energies of the workload run", at commit 456ef93).

=========================  ==========  ==========  ==========  ==========
Kind, mW                   Captures    Read-back   Updates     Whole run
=========================  ==========  ==========  ==========  ==========
share of the run           40.8%       33.8%       25.4%       552.4 us
lane accumulator macros    79.80       0.09        11.83       35.58
register data              16.71       1.14        3.98        8.21
estimate macros            15.31       0.02        3.94        7.25
clock tree cells           15.07       5.14        7.13        9.69
register clock pins        14.42       3.91        6.03        8.73
logic                      5.53        0.13        1.54        2.69
hit count macro            3.58        0.02        0.53        1.60
repair and port buffers    1.84        0.19        0.59        0.96
hold delay cells           1.65        0.28        0.61        0.92
all                        153.99      10.95       36.24       75.71
energy (uJ)                34.688      2.045       5.085       41.817
=========================  ==========  ==========  ==========  ==========

In the read-back, where no pair is valid, the tree and the register clock
pins take 9.0 of 10.9 mW, mostly in ``u_align`` (2.66), ``u_update`` (1.81),
``u_ctrl`` (1.78) and ``u_regs`` (1.06). The random drive and observation
data cost 0.80 mW of register data in ``u_align``.

The tool's own macro figures were close in the capture window and far too
low over the whole run. It weighs each state of a macro's clock pin by the
product of the average duties of its enables, so a lane macro whose read
enable is high in 41% of the run has its reads taken at 0.17 of its edges
where the count shows 0.92. Sign-off's macro figures are the tool's, so its
11.37 mW of macros is low in the same way. With the counted edges put in its
place the whole run reads 83.74 mW in sign-off's terms. The measures below
are sized on sign-off's register clock pins, which this does not change.

Measures and estimates
----------------------

Each estimate counts 4.8 uW of sign-off's clock pin power for each clock
edge a cycle that a register no longer takes. The tree cells below a gate
stop with it, which comes on top and is not estimated here.

==========================================  ======  ========================
Measure                                     Edges   Estimate
==========================================  ======  ========================
delay line as a circular buffer that        480     2.3 mW, and most of the
writes one valid sample a cycle                     line's 1.5 mW of data
``u_align`` port, square and pair           278     1.3 mW, and 0.8 mW of
registers load only for valid data                  random data
gates on ``u_ctrl`` and ``u_regs``          451     2.2 mW
registers that change only under an
enable
estimate pins in ``u_update`` hold          190     0.9 mW
unless the macro reads or writes
earlier macro clocks for hold               none    at most 0.9 mW, all the
                                                    hold delay cells
downsizing and placement                    none    at most 1.0 mW, all the
                                                    repair buffers
==========================================  ======  ========================

The first four rows total about 7.5 mW before the tree, near the 7.7 mW
needed, and their causes are independent, so they were taken together in
the first measure run. The last two are small beside the goal and were left
for a later run if the first fell short.
