128-bin derivative, power
=========================

The derivative's power is given on the low-power revision's basis: the whole
locked workload run of its bench, ``func``, typical corner, in sign-off of the
final layout. Its workload reads back all 512 hit-count words, so its run is
694.6 us where the low-power revision's is 552.4 us, and power is given with
the run's length and energy. The phases and the counted macro clock pins come
from ``make power-split-b128`` (``THREADS=4``) at commit ac48154 on the
layout built at commit b15142a, which the record run signed off, by the rules that gave the
low-power revision's figures in the record "Phase energies of the workload
run". Sign-off's own run (``power_mw``) is that of the record run.

The split's traced build first stopped in Verilator with an internal error:

.. code-block:: text

   %Error: Internal Error: build/b128/src/tb/dcal_tb.sv:1066:7: ../V3Localize.cpp:210: AstVarRef not under function

The derivative's bench writes ``test_mode`` and ``scan_en`` from the forked
loop that follows the bench's reset levels, and Verilator's SAIF trace
(``--trace-saif``) fails on those writes; without the trace, or with the
two lines taken out, it builds. The bench now drives the two test pins from a
block of its own at module level, which the traced build takes. The sign-off
bench (16 of 16 items) and the twelve runs in the four-state simulator pass
with the change.

Whole run
---------

==============================  ====================  ====================
Figure                          Low-power revision    Derivative
==============================  ====================  ====================
run length                      552.367 us            694.647 us
clk cycles                      63,490                79,845
sign-off's power                40.323 mW             35.304 mW
sign-off's energy               22.27 uJ              24.52 uJ
macro clock pins counted        73.389 mW, 40.54 uJ   74.240 mW, 51.57 uJ
==============================  ====================  ====================

Sign-off's figure falls by 5.0 mW although the derivative does more work,
because the read-back phase, in which no pair is valid, grows from 187 to
310 us. The counted figure takes each macro clock edge at the typical
Liberty's energy for its port state, as for the low-power revision; the
macros' clock pins then take 32.98 uJ of the derivative's 47.88 uJ in the
layout tool, against 24.02 of 37.32 uJ.

Phases
------

Energies in uJ from the layout tool, with the macro clock pins counted,
beside the low-power revision's from the same tool:

=========================  =======================  =======================
Phase                      Low-power revision       Derivative
=========================  =======================  =======================
captures                   32.243 (225.265 us)      40.318 (234.226 us)
read-back                  0.974 (186.789 us)       1.692 (309.946 us)
updates                    4.107 (140.314 us)       5.872 (150.475 us)
whole run                  37.324                   47.884
=========================  =======================  =======================

The phases add up to the whole run within 0.01% in both. The captures take
25% more energy in 4% more time: the larger accumulator macros draw more a
read and a write (lane accumulators 21.86 against 16.60 uJ), and the
estimate macros more a read. The updates take 43% more, for twice the bins
a chain at one bin every 10 cycles and the larger estimate macros. The
read-back takes 74% more over a phase 66% longer.

Sign-off's whole-run split by kind, in mW: register clock pins 10.15,
register data 5.91, clock tree 5.78, lane accumulator macros 5.77, estimate
macros 2.87, logic 2.22, repair and port buffers 1.29, hit count macro 0.63,
hold delay cells 0.55, clock gates 0.14; all 35.30.

Not checked
-----------

The macro pins other than the clock keep the tools' weighting. The edge
counts come from a run without cell delays. The derivative has no power
goal, so nothing here is held to a limit.
