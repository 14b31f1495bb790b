Pompano-DCAL integration notes
==============================

``dcal`` is a hard block of 2,619 by 1,746 um for the top level of the
transmit SoC. It is delivered as GDS with its netlist and constraints, built
by ``make layout`` (base revision). The figures below come from the whole
sign-off run recorded in ``runs/``.

Placement and supply
--------------------

The block's supply pins are the TopMetal1 straps of VDD and VSS, 4 um wide
at a 60 um pitch, running north to south over the whole block. The top
connects them from TopMetal2, which the block leaves empty, with vias only.
Signal routing inside the block uses Metal2 to TopMetal1.

The block's own static drop is 0.06% on VDD and 0.03% on VSS with ideal
supplies at its pins. The specification allows 3% per rail in all, so the
top's grid may take the rest of that share. The workload of the testbench
draws 50.5 mW at the typical corner, 11.4 mW of it in the macros.

Pins
----

===================  ===================================  ===========================
Group                Edge                                 Positions (um along the edge)
===================  ===================================  ===========================
drive                west                                 1,713 down to 1,326
probe                west                                 1,295 down to 1,132
observation          south                                100 to 700
``clk``, ``rst_n``   north                                1,730 to 1,742
test and scan        north                                2,244 to 2,550
ring, ``ring_clk``   east                                 102 to 1,673
===================  ===================================  ===========================

The order of the pins within each group is the order of the pin table in
the flow's settings. The north edge west of x = 800 um is kept free for the
drive bus revision, which moves the drive bus there.

Clocks and resets
-----------------

``clk`` (8.70 ns) enters at the north edge between ``est2`` and the hit
memory, and its tree has a latency of 1.76 ns at the slow corner from the
pin to the mean register. ``ring_clk`` (40 ns) enters on the east edge, with
1.24 ns of latency. Port budgets count from the mean arrival of each tree,
so the top must balance its clock to the block's pin with these latencies in
mind. Both resets must be held low for at least eight ``ring_clk`` periods,
and either may be asserted alone, as the block plan describes.

Interface timing
----------------

======================  ===========  ==================================
Interface               Budget       Note
======================  ===========  ==================================
drive inputs            3.5 ns       input delay of the top, against ``clk``
observation inputs      4.35 ns      input delay of the top, against ``clk``
probe outputs           3.5 ns       output delay of the top, against ``clk``
ring inputs, outputs    16 ns        against ``ring_clk``
scan (``shift`` mode)   16 ns        both clocks at 40 ns
======================  ===========  ==================================

Every budget is met at the slow, typical and fast corners with 5% derates,
and the worst setup slack of the block in ``func`` is +0.893 ns. Each port
has a buffer next to its pin and a register in the block behind it, except
the ring inputs, which reach the node's decode logic before their first
register, so that a flit is forwarded in one cycle.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
1,022 or 1,023 ``clk`` flops each and chain 7 holds 818 ``ring_clk`` flops.
In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
40 ns. ``test_mode`` also bypasses the reset synchronizers, so the resets
act straight from the pins during test.
