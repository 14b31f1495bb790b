Phase energies of the workload run
==================================

The power splits of metal revision 1 and the low-power revision gave the 24
captures of the workload run 146.49 and 135.63 mW in the layout tool, while
the tool read 42.64 and 34.51 mW for the whole run (sign-off 50.67 and 40.32
mW) and the captures fill 40.8% of it. The captures' energy alone then
exceeded the whole run's. The figures below come from ``make
power-split-m1`` and ``make power-split-lp`` at commit 456ef93, on the final
layouts of release 1.4 (typical corner, ``func``, seed 1 of the locked
workload run in Verilator).

Trace
-----

The windows are cut at 225.265 us and 412.054 us. Each window's SAIF file
has a time unit of 1 ps and a DURATION of its own length (225.265, 186.789
and 140.314 us), and the three add up exactly to the whole run's 552.367 us.
Over the 407,945 traced nets of the low-power revision (406,002 of metal
revision 1), every net's toggles in the three windows add up to its toggles
in the whole run within 2, and its high time within 0.05 ns. The split divides no
figure by another window's length, since each report is the tool's mean
power over the file's own DURATION.

The layout tool reads the files as written. For one lane macro
(``u_lane0.u_acc_i.u_macro``) its clock pin power equals, to four digits,
the Liberty's energy for each port state weighed by the product of the
pins' duties and multiplied by the clock's toggles over the DURATION in
ps:

=========  ==============  ==================  =============
Window     Product of      The tool's figure   Edges counted
           duties (mW)     (mW)                (mW)
=========  ==============  ==================  =============
whole      0.5603          0.5603              2.894
captures   5.9849          5.9849              6.493
updates    0.0303          0.0303              0.959
=========  ==============  ==================  =============

Every kind of cell but the macros adds up, within 0.1% or 0.1 nJ. The
macros do not: the lane macros' phase energies add up to four times their
whole-run energy, the estimate and hit count macros' to twice.

Cause
-----

A macro's clock pin energy depends on the port's state at the edge. For
``RM_IHPSG13_2P_256x32_c2_bm_bist`` a read takes 26.0 pJ, a write 33.5 pJ
and an edge with ``A_MEN`` low nothing. Both tools weigh each state by the
product of the average duties of ``A_MEN``, ``A_WEN`` and ``A_REN`` over the
window, as if independent of each other and of the clock. In a lane macro
``A_MEN`` and ``A_REN`` are one net, high 41% of the whole run, so a read is
weighed at 0.41 squared, 0.17, while the counted edges show that 26,284 of
its 28,492 edges (92%) are reads. The write port is the same. Over the whole
run the lane macros' clock pins are therefore taken at a fifth of their
energy. In the capture window the enables are high 93% to 97% of the time
and the tool's figure for all macro clock pins comes within 8% of the
count. In the update window, where four short captures sit among idle
cycles, it is a fifteenth of the count.

The capture window's figure was thus close, and the update window's and the
whole run's were far too low in both tools. Sign-off's macro power is the layout tool's to the digit (11.370 and
11.302 mW), so sign-off's whole-run figure shares the error.

Fix
---

The traced bench binds ``tests/power/macro_edges.sv`` to every macro port,
which counts the rising clock edges in each of the eight states and prints
the counts when the run ends. A window's counts are those of the run that
ends with it less those of the run that ends with the window before.
``scripts/power_phases.py`` takes each window's energy by kind from the
layout tool's table, and for the macro clock pins puts the counted edges at
the typical Liberty's energies in place of the tool's own share (the macros'
power less their power with the clock pins held still). All other figures
stay the tool's. The target fails unless the windows tile the run, every
net's toggles add up within two a window, the last window's counts equal the
whole run's and the phases' energies meet the whole run's within 1%
(``PW_TOLERANCE``). ``tests/test_power_phases.py`` runs before it and sees
it fail on a gap of one cycle between windows, on one net's toggles halved,
on one edge count changed and on a lane macro's power at 40 times in the
capture window.

Figures
-------

Energies in uJ, the layout tool's with the macro clock pins counted:

=======================  ================  ==================
Energy                   Metal revision 1  Low-power revision
=======================  ================  ==================
captures, 225.265 us     34.688            32.243
read-back, 186.789 us    2.045             0.974
updates, 140.314 us      5.085             4.107
sum of the phases        41.818            37.323
whole run, 552.367 us    41.817            37.324
macro clock pins         24.022            24.022
=======================  ================  ==================

The phases add up to the whole run within 0.01%. Mean power in mW, before
and after:

=======================  ======  ======  ======  ======
Phase                    m1      m1      lp      lp
                         before  after   before  after
=======================  ======  ======  ======  ======
captures                 146.49  153.99  135.63  143.13
read-back                10.82   10.95   5.09    5.21
updates                  21.65   36.24   14.68   29.27
whole run, layout tool   42.64   75.71   34.51   67.57
whole run, sign-off      50.67   83.74   40.32   73.39
=======================  ======  ======  ======  ======

The sign-off rows after the fix are sign-off's per-instance figures with its
macro clock share replaced by the counted energy. Both builds make the same
macro accesses, so the counted energy is the same in both to the last digit
and the saving of the low-power revision stays 10.35 mW. The revision's
goal of 43.0 mW is set on sign-off's own figure, which it meets. On the
counted basis the macros take 44.4 mW, 53% of metal revision 1's run and
60% of the revision's, which none of the revision's measures addressed.

The read-back phase, which has no valid pair, is the one that the
derivative's longer read-back will stretch, at 5.21 mW in the low-power
revision.

The 128-bin derivative
----------------------

``make power-split-b128`` runs the same split and phase energies on the
derivative, with its macros (``B128_MACROS``) and settings
(``B128_SETTINGS``, ``b128/settings.tcl``). It needs the final layout in
``build/b128/final``, its typical SPEF view in ``build/views/b128`` and
``signoff/dcal_b128.toml``, and was not run here. The macro kinds of the
split take any two-port macro of 32 or 16 bits, so the new macros count as
lane accumulators and hit counts.

Not checked
-----------

The other macro pins (address, data, mask and enables) keep the tool's
weighting. They take 0.52 uJ of metal revision 1's run and 0.49 uJ of the
revision's, and their phases add up to the whole run within 1 nJ. The counts take
the state before each rising edge of a zero-delay run, and the falling edge,
which has no energy in these libraries, is not counted. Sign-off's power
check was not changed and still reads its own figure. The slow and fast
corners were not split.
