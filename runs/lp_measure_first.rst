Low-power revision, first measure
=================================

The power split of metal revision 1 (record "Power split of metal revision
1") put two thirds of its 50.67 mW in the registers and their tree, with
3,512 clock edges a cycle at the registers, 1,501 registers clocked in every
cycle and the delay line shifting all 16 entries in every capture cycle. The
four largest measures of that record were taken together in one run,
because their causes are independent and together they were estimated near
the 7.7 mW needed. The RTL is a set of copies of metal revision 1's units
in ``lp/rtl``, and every new clock gate takes ``scan_en`` on its test enable.

====================  ===========================================================
Unit                  Change
====================  ===========================================================
``dcal_align``        the delay line is a circular buffer of 16 entries, each
                      behind a gate that opens only when a valid sample is
                      written at the write pointer; the pointer moves in every
                      cycle in which the shift register would have shifted, so
                      the read at ``write_ptr - 1 - delay`` gives the same
                      sample cycle for cycle; the drive and observation
                      registers load only with a valid sample, the squares and
                      the first pair registers only for a pair, the second pair
                      registers only while ``pair_valid`` is high
``dcal_update``       the estimate macros' address and write data load only
                      when the macro is enabled, and written
``dcal_ctrl``         gates on the capture length, counts, settings in force,
                      the three status counters, the memory request, the write
                      data (open for a write and for its return to zero) and
                      the read data; each opens exactly when its registers
                      change
``dcal_regs``         a gate on the settings, open when a write arrives
``dcal``              ``scan_en`` to the control's new gates
====================  ===========================================================

The changed registers of ``dcal_align`` and ``dcal_update`` hold values
that no output reads where metal revision 1's took new ones, so for these two
units the evidence is the lockstep run (record "Lockstep of the low-power
revision") and the locked testbench. The gates of the other units keep
every register as it was, and ``make lp-gate-proof`` proves the revision's
placed netlist equal to metal revision 1's RTL with only the two changed
units taken from the revision, with scan held off. A proof of the whole
netlist against metal revision 1's RTL alone ends not equivalent at the
estimate macros' address pins, which now hold while the macros are off.

Planted gate faults
-------------------

The same proof runs on copies of the placed netlist with one planted enable
fault each. Only a proved equality passes. The address fault must end not
equivalent with a counterexample, and the drop counter fault must not pass.
Figures from ``make lp-gate-proof`` at commit 23e67e8 on the release 1.4
layout, four threads:

=================  ==========================================  ==============  ======
Case               Change                                      Verdict         Time
=================  ==========================================  ==============  ======
revision           none                                        equivalent      129 s
address            the first estimate macro's address gate     not equivalent  22 s
                   tied low
drops              the drop counter's gate takes the skip      no answer       65 s
                   counter's enable
=================  ==========================================  ==============  ======

The address gate tied low holds the nine address registers of ``u_est0``
where the reference loads them. The macro's address pins are compared
directly, so the difference shows at ``u_est0.u_macro`` pin ``A_ADDR[8]`` in
the second frame of the counterexample, and the checker names the address
gate as the suspect cell (its lines are in the tools notes, section
"Power").

The drop counter fault stays undecided. The proof has no reset and lets the
reference power up in whatever state serves, so it must relate the two
designs' registers before it can show a difference. The drop count leaves
the block only through a register read over the ring, which needs a request
decoded from a state that both designs know. The checker's runs made the
paired counters differ, but no port showed it, and with the gate wrong it
found no relation between the registers to prove the rest. With the resets
named it had not ended after 15 minutes. A first choice for the new case,
the address gate on the data gate's enable, also ended without an answer,
because its addresses differ only on a read after a write to another word.

First layout
------------

The first layout of the new RTL (by the revision's stages, chains stitched by
location) read 40.41 mW in sign-off's power check, with setup +1.013 ns and
hold +0.091 ns. It had 3,024 hold delay cells and buffers against metal
revision 1's 2,418, and its floorplan check failed at 59.2% utilization
over the core, beyond 56% + 3. Of the new hold cells, 324 sat on the
shift paths between the delay line's entries. The chains are stitched by
location, so neighbours in a chain belonged to different entries' gates,
and each shift path took the skew between two gated trees as hold.

The scan stitching now has an option, ``scan_by_gate``, which the revision
sets and the released builds do not: the flops behind one clock net follow
each other in a chain, so that a chain crosses from one gated tree to
another once a net. The released builds, rebuilt from scratch with the
changed script, gave the same final DEFs byte for byte.

Result
------

Figures of the layout at commit 3deb363, from its sign-off (SIGNOFF PASS,
with the kit's extra DRC rules) and ``make power-split-lp`` (the phase
energies, the layout tool's with the macro clock pins counted, from the
record "Phase energies of the workload run"); metal revision 1's from
release 1.3. The
setup slack falls by 0.10 ns, on the estimate read into ``u_cancel.gm_i``,
a path that the measures did not touch, so it is the new layout's and not a
trade for power; the first layout of the same RTL had +1.013 ns.

=============================  ================  ==================
Figure                         Metal revision 1  Low-power revision
=============================  ================  ==================
power, sign-off (mW)           50.67             40.32
setup, sign-off (ns)           +0.924            +0.821
hold, sign-off (ns)            +0.087            +0.098
register clock pins (mW)       16.73             11.21
clock tree cells (mW)          9.70              6.03
register data (mW)             8.21              6.99
macros (mW)                    11.37             11.30
logic (mW)                     2.72              2.74
repair and port buffers (mW)   0.96              1.19
hold delay cells (mW)          0.92              0.74
clock gates (mW)               0.06              0.14
clock edges a cycle            3,512             2,170
captures, energy (uJ)          34.69             32.24
read-back, energy (uJ)         2.05              0.97
updates, energy (uJ)           5.09              4.11
whole run, energy (uJ)         41.82             37.32
standard cells                 52,943            53,340
clock tree buffers             2,233             2,796
hold cells and buffers         2,418             1,966
clock gates                    31                68
=============================  ================  ==================

``u_align`` fell from 11.18 to 5.99 mW, ``u_ctrl`` from 2.64 to 0.48,
``u_update`` from 3.21 to 1.84 and ``u_regs`` from 1.54 to 0.72 mW. The
delay line's entries take 0.026 clock edges a cycle each, against 0.411 for
the shift register's. The macros and the lanes are unchanged, as planned.

The goal of 43.0 mW is met with 2.7 mW to spare, so the measures that the
split estimated at under 1 mW each (earlier macro clocks for hold,
downsizing) were not taken. The registers still clocked in every cycle are
440, among them ``lane_bus`` (64), the hit counter's read path (64),
``hit_bus`` (16), the probe's state and output (39) and the chip history
(32); they were left as they are.

Sign-off's power figures take the macro clock pins at a quarter of the
energy that their counted edges give (record "Phase energies of the workload
run"). With the counted edges both builds read 33.07 mW more, 83.74 and
73.39 mW, and the saving stays 10.35 mW. The goal of 43.0 mW is set on
sign-off's own figure and was not restated.

Not checked here: the estimate per measure was not measured one by one,
since the four were taken in one run.
