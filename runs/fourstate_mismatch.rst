Four-state simulator mismatch on metal revision 1
=================================================

The locked testbench builds the observation of each ``clk`` cycle from the
drive entry that it presented ``tx_delay`` cycles earlier. Entries are kept
in a history of 32 (``applied``, with ``prb_history`` and
``prb_en_history``), written at ``cycle[4:0]`` and read back at
``5'(cycle - tx_delay)``. Both ``cycle`` (``longint``) and ``tx_delay``
(``int``) are signed, and a size cast keeps the sign of its operand, so the
read index is a signed 5-bit value. In every cycle where
``(cycle - tx_delay) mod 32`` is 16 or more it is negative (-16 to -1) and
lies outside the array.

The language makes such a read return the element's default, which is
``'0`` for the bench's two-state entries (IEEE 1800-2017, 6.24.1 for the
sign of a size cast and 7.4.6 for an invalid index). The four-state simulator does
that, so in half of all cycles the bench presents ``obs_valid`` = 0 and
random ``obs_data`` where it meant to present the observation of a pair.
Verilator reads the entry at the index's five bits taken as unsigned, the
wrapped one, which is what the bench intended. Nothing in the RTL is
involved, and the cause is neither an unknown value in the design, nor a race
between bench and design, nor a fault of the simulator.

Runs
----

All runs were made at commit 9aa7d7a on metal revision 1's sources
(``build/metal/src``, equal to the released copy) and the low-power
revision's (``build/lp/src``), whose testbench folders are identical. The
fix is ``tests/cases/bench_source_slot.patch``.

.. code-block:: text

   make bench-fourstate    # both benches in the four-state simulator, 48 runs, 47 s
   make bench-trace        # cap and workload traced in both simulators, 6 minutes

The Verilator figures below come from scratch builds of the same sources,
released and fixed, with the options of ``make lockstep``:

.. code-block:: text

   verilator --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ns/1ps -DFUNCTIONAL \
     -Wno-fatal -Wno-lint -Wno-style --top-module dcal_tb -I SRC/tb KIT_MODELS RTL SRC/tb/dcal_model.sv SRC/tb/dcal_tb.sv
   obj_dir/Vdcal_tb +verilator+seed+1 +verilator+rand+reset+2 PLUSARGS

``make bench-fourstate`` runs the twelve runs of each revision's design
description with the released bench and with the fixed one. It passes only
if every fixed run prints ``BENCH PASS`` and the released bench fails exactly
the eight runs listed below. With ``FOURSTATE_FAILING="workload forward
cap"`` it failed, naming the five other released runs as unexpected
failures. The simulator's command line is in the document "Tools", section
Simulation.

``make bench-trace`` makes three copies of metal revision 1's sources with
``tests/bench_trace/trace_bench.py``. Each dumps the design from time 0 and
gives the bench's main thread, its ``clk`` step and its ring step a random
stream each, so that both simulators present the same stimulus. The
bench's own ``$urandom`` calls give other numbers in each simulator, and the
two simulators take the ``clk`` and ring steps of one time step in different
orders. The copies are the released bench, the fixed bench, and the released
bench with the out-of-range read written out as ``'0``. The ``cap`` and
``workload`` runs are dumped in both simulators, Verilator with
``+verilator+seed+1 +verilator+rand+reset+2``, and
``tests/bench_trace/vcd_compare.py --known`` lists the first differences of
the 3,056 signals that both dumps hold from 30 ns on. Before that the
reset and the clock gates' start still differ.

The minimal case ``tests/cases/signed_cast_index.sv`` reads a 32-entry
array through ``5'(cycle - delay)`` and through an unsigned slot for 63
cycles. It ran in the four-state simulator (document "Tools", section
Simulation), in Verilator (``verilator --binary --top-module
signed_cast_index``) and in Icarus Verilog (``iverilog -g2012``):

=========================  ==============================================  =================
Simulator                  First differing read                            Reads that differ
=========================  ==============================================  =================
four-state simulator       cycle 17, index -16 reads 0, slot 16 reads 17   31 of 63
Icarus Verilog 13.0        cycle 17, index -16 reads x, slot 16 reads 17   31 of 63
Verilator 5.046            none                                            0 of 63
=========================  ==============================================  =================

Icarus also treats the index as out of range, and gives ``x`` where the
language asks for ``'0``.

First difference
----------------

With the same stimulus, the first signal that differs between the two
simulators on the released bench is the observation valid at the pins,
driven at a falling ``clk`` edge. From 30 ns on, every signal with a known
value in both agrees before it.

============  ============  =====================  ==================  ======================
Run           ``tx_delay``  First differing cycle  Signal              Four-state, Verilator
============  ============  =====================  ==================  ======================
``cap``       1             1,905 (16,582.2 ns)    ``dut.obs_valid``   0, 1
``workload``  5             1,909 (16,617.0 ns)    ``dut.obs_valid``   0, 1
============  ============  =====================  ==================  ======================

From ``build/bench-trace/compare_released_cap.txt``:

.. code-block:: text

   16582200 differs dcal_tb.dut.obs_valid 0 1
   16586550 differs dcal_tb.dut.u_align.obs_valid_r 0 1
   16603950 differs dcal_tb.dut.pair_valid 0 1
   16603950 differs dcal_tb.dut.u_ctrl.end_current 1 0
   16612650 differs dcal_tb.dut.u_ctrl.active 0 1

Cycle 1,905 is the first cycle with a valid pair whose source index
``5'(1905 - 1)`` is -16. The pair then has no observation, so the capture
ends, and from there on captures end after at most 16 pairs. With the
out-of-range read written out as ``'0``, Verilator gives the four-state
simulator's released-bench dumps in both runs. It prints the same mismatch
lines, clock cycle counts and error counts, and its dump differs only in the
``u_update`` signals and the last time step described below.

How the eight runs fail
-----------------------

The design and the model see the same pins, so they agree on what the gaps
do to the captures. The bench, however, was written for traffic in which
captures end only where its plan ends them. Here captures end early,
capture counts reach ``CAPTURES`` during the traffic, and updates start
while pairs are still presented. The model cannot place the end of such an
update, counts those pairs as uncertain and fails the run, and the counts
and sums read back afterwards depend on them. In ``cap`` the design ran two
updates in its third phase (``UPDATES`` read 2, the model expected 1).
Whether the model and the design agree on such traffic was not judged.

The four runs that pass (``ring``, ``sweep``, ``errors``, ``seeds``) present
no pairs. The low-power revision's eight failing runs print the same
mismatch lines as metal revision 1's.

==============  ==========  ===================================================  ===================
Run             Mismatches  First line                                           clk cycles, fixed
==============  ==========  ===================================================  ===================
``workload``    1           presented 960 pairs while an update or clear had     61,513, 63,490
                            no known end
``forward``     1           the same, 7 pairs                                    25,044, 25,090
``cap``         21          cycle 83,761, ``DROPS`` read 0x3c2, expected 0x3f2    85,927, 89,320
``amplitude``   21          cycle 7,283, an estimate word read 0x86018b9c,       9,812, 39,467
                            expected 0x5c030b0c
``ewls``        1           the same as ``workload``, 2,154 pairs                53,352, 57,844
``settings``    21          cycle 6,773, ``DROPS`` read 0x754, expected 0x7b4     13,950, 53,430
``access``      1           the same as ``workload``, 288 pairs                  22,777, 23,347
``resets``      1           cycle 2,616, ``CAPTURE_COUNT`` read 0x02020402,      82,644, 84,368
                            expected 0x02020002
==============  ==========  ===================================================  ===================

A run that fails 20 times outside a named case stops early, which is why
``amplitude`` and ``settings`` end so soon. The workload run of the released
bench ends after 535 us in the four-state simulator and presents 13,008
pairs, where the fixed bench and Verilator present 26,000 and end after
552 us.

Fix
---

The patch keeps the slot in an unsigned variable,
``bit [4:0] source_slot = 5'(cycle - tx_delay)``, and reads ``applied``,
``prb_en_history`` and ``prb_history`` there. It applies with
``--fuzz=0`` to ``build/metal/src`` and ``build/lp/src``, and to the base
bench ``tb/dcal_tb.sv`` at an offset of 30 lines. It is for the 128-bin
derivative's bench patch, since the locked testbench is not changed. The
model's own history read, ``history[5'(at - regs[REG_DELAY][3:0])]``,
subtracts an unsigned field, so its index is unsigned and it needs no
change. No other size cast in the bench, the model or the RTL is used as an
index.

Runs passed, from ``make bench-fourstate`` and the scratch Verilator builds:

=========================  ================  ==============  =============  ==============
Bench                      Metal rev. 1,     Metal rev. 1,   Low-power,     Low-power,
                           four-state        Verilator       four-state     Verilator
=========================  ================  ==============  =============  ==============
released                   4 of 12           12 of 12        4 of 12        0 of 12 (*)
fixed                      12 of 12          12 of 12        12 of 12       0 of 12 (*)
=========================  ================  ==============  =============  ==============

(*) With ``+verilator+seed+1 +verilator+rand+reset+2``. The low-power
revision passes all twelve runs in Verilator with either bench when its
registers start at zero (``+verilator+rand+reset+0``), and with the fixed
bench at ``+verilator+seed+4``. See Open items.

With the fixed bench and the same stimulus, both simulators give the same
value of every signal with a known value in both, in the whole of both
runs, except the bit lengths below and the last time step, where the two
stop at different points of the ``$finish`` step (``ring_in_data`` and a
clock gate's latch).

A scratch run of the base bench (``rtl/`` and ``tb/``, the ten runs of
``design.json``) in the four-state simulator passed 2 of 10 runs as released
and 10 of 10 with the patch. A scratch Verilator build of the released bench
with the out-of-range read written out as ``'0`` and the bench's own random
calls passed 4 of 12 runs and failed the same eight.

Unknown values in the design
----------------------------

The fixed runs leave unknown values in the four-state simulator only where
they are not used. In ``u_update`` the first update after reset starts with
``mul0_product`` and ``divider_quotient`` unknown, because both have no reset
and their gated clocks have not run before. ``bit_length`` tests each bit
with ``if``, so an unknown input gives 0. ``gain_length``, ``norm_length``,
``norm_shift``, ``sum_length`` and ``norm_amount`` are therefore known in
both simulators but differ in the first cycles of that update, from
724.51 us in ``cap`` and from 416.64 us in ``workload``. Verilator has
random values there. ``tests/bench_trace/unknown_writes.py`` finds no macro
write with an unknown enable, address or data bit after 30 ns in either
fixed four-state dump, and no unknown value on ``prb_en``, ``prb_data``,
``ring_out_valid``, ``ring_out_data`` or ``scan_out``. Before 30 ns, at the
first ``clk`` edge of the reset, word 0 of the lane and hit memories is
written with unknown data, and the sweep then clears every word. The other
unknown values sit in registers without reset that are loaded only when used,
such as the memory access address, the lanes' forwarding stages and the
ring's response header.

Exposure of the released builds
-------------------------------

The fault lies in the locked testbench alone, and every released build was
verified with a bench that carries it. The base and drive bus builds take
``tb/``, metal revision 1 and the grade take metal revision 1's copy, and
the low-power revision takes its own copy. Sign-off's bench check and ``make lockstep`` run the
affected runs in Verilator, which presents the intended traffic, so their
results stand. The RTL is not involved, and silicon behaviour is unchanged.
With the same stimulus, the fixed bench shows the design cycle for cycle
equal in both simulators. Any run of the released bench in a simulator that
follows the language on this point presents half of its observations as
invalid and fails.

Open items
----------

- The low-power revision's twelve runs fail in Verilator at
  ``+verilator+seed+1 +verilator+rand+reset+2``, with or without the fix,
  on the first counter read (``UPDATES`` read 0x3a263421, expected 0). The
  pin ``rst_n`` is low from time 0, so ``rst_main_n`` starts low and never
  falls. The revision's registers on gated clocks with an asynchronous reset
  (``stat_updates`` on ``updates_clk``) see neither a reset edge nor a clock
  edge during reset and keep their random start value. In the four-state
  simulator the start from X counts as a falling edge, and such a register is
  reset as in silicon. Whether the run passes depends on Verilator's random
  start of ``rst_n``. At seeds 1 to 6 only seed 4 passed ``sweep``. Sign-off's
  release run of the revision passed. Its seeds and build were not checked
  here.
- ``make lockstep`` still runs the eight runs in Verilator and the
  released bench in the four-state simulator, as before.
- The traces cover ``cap`` and ``workload`` only. The other runs were
  compared by their verdicts.
