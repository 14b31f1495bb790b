Compact revision, first layouts
===============================

The compact part's flow ran from synthesis to GDS with ``make compact`` and
with copies of ``compact/settings.tcl`` that changed one setting or step, in
build folders of their own, at 5 to 8 threads. The runs before the taken
layout were made on uncommitted settings over commit be62d6d, and the taken
one is commit 71759af with the clock trunks of 297b7b2. Synthesis gives the re-spin's
netlist byte for byte (38,983 cells), and the stitched scan netlist measures
0.807 mm² of cells, 62.55% of the core with the macros. The floorplan check
holds every layout to 62.55% ± 3, so the routed layout may carry at most
0.118 mm² more cells than the stitched netlist. A layout of the flow takes
about 2 minutes.

Runs
----

Each row changes the row before it. Utilization is the floorplan check's,
with the spare cells apart; hold cells are the cells that hold repair added,
delay cells and buffers together.

=============================================  ========  ============  ==========  =========  ===================================
Run                                            Overflow  Hold cells    Final util  Verdict    What it showed
=============================================  ========  ============  ==========  =========  ===================================
released arrangement, re-spin's tree           not run   1,414 (tree)  65.6% tree  fails      hold into the macros takes 1,134
                                                                                              of the tree stage's hold cells
earlier macro clocks, 0.6 ns                   142       627 (tree)    65.4% tree  overflow   Metal3 in the top lane channel of
                                                                                              column A, where 0.020 mm² of the
                                                                                              update engine lay
register bank and control held in the front    9,838     not run       not run     overflow   60% more wire; the bank's settings
end                                                                                           reach every unit
cap 45% on the top lane channel of column A    2         not run       not run     overflow   under ``est0``'s pins
cap 45% under ``est0``'s pins                  1         not run       not run     overflow   after repair, in the update band
cap 50% on the update band                     0         1,324         66.1%       fails      routed repair added 1,476 buffers
                                                                                              to reach 1.0 ns of setup
routed setup repaired to 0.4 ns                0         1,294         65.7%       fails
each macro early by what hold into it misses   2         not run       not run     overflow   column gap and lane channel ends
placement buffers out after the tree           0         1,316         65.6%       fails      0.003 mm² fewer at the tree
hold to 0.05 ns, routed setup to 0.1 ns        0         1,322         65.5%       passes     65.54%, four slew misses left
tree leaves at 0.45 ns                         0         1,154         65.5%       passes     65.52%, no slew miss
trunks on double width and spacing             0         1,227         65.5%       passes     65.53%, taken
=============================================  ========  ============  ==========  =========  ===================================

Three runs that led nowhere are left out of the table: placing without
timing (65.7%, and 4,764 tie cells), caps of 45% and 50% on all six lane
channels (31 and 40 tracks of overflow, 12% more wire), and a placement
density of 0.55 (2 tracks of overflow). Ties are the largest single item that
repair adds: it gives each tied macro pin a tie cell of its own, 3,816 cells
and 0.028 mm², and a copy whose ties each served eight neighbouring pins
was split again by the next repair.

Area by kind
------------

Cell area in mm² by the kind that each stage adds, in the taken layout
(commit 297b7b2), from its DEF:

====================  =========  =========  =========  =========  =========
Stage                 Logic      Repair     Tree       Ties       Hold
====================  =========  =========  =========  =========  =========
stitched netlist      0.807
placement             0.796      0.056
tree and repair       0.798      0.046      0.036      0.028      0.005
global routing        0.798      0.049      0.036      0.028      0.009
final                 0.798      0.049      0.036      0.028      0.012
====================  =========  =========  =========  =========  =========

Port buffers add 0.003 mm². The final layout carries 0.925 mm² of cells,
0.118 mm² more than the stitched netlist, and reads 65.5% (65.53%) in the
floorplan check.

Earlier macro clocks
--------------------

The step moved every macro's clock pins 0.29 to 0.94 ns earlier, 0.71 ns on
average (``build/compact/reports/early_clocks.txt``). The hit memory got
0.29 ns, all that its gate's subtree gives. Every receiving end kept its
margin: setup into the macros stayed above 4.8 ns and hold out of them above
1.37 ns.

====================================  ==================  ==================
Hold cells of the final layout        Re-spin (54e4a975)  Compact
====================================  ==================  ==================
delay cells (``dlygate4sd*``)         1,176               341
buffers                               774                 886
into macro pins, both kinds           1,500               531
area                                  0.025 mm²           0.012 mm²
====================================  ==================  ==================

The delay cells fall by 71%, and all hold cells by 37%: those into the
macros by 65%, while those between registers rise from 474 to 696. These
follow the tree's skew, 0.42 ns against the re-spin's 0.26 ns, and lie in
the alignment unit, the ring node and the canceller.

Final layout
------------

==========================  =========  =========  =======
Stage                       Setup WNS  Hold WNS   Cells
==========================  =========  =========  =======
placement, ideal clocks     −0.171                 46,167
clock tree and repair       +0.812     +0.050      52,646
global routing and repair   +0.791     +0.052      53,368
detailed routing            −0.218     +0.016      53,377
routed repair, final        +0.346     +0.079      53,798
==========================  =========  =========  =======

Setup is the slow corner and hold the fast one, from the flow's own timer;
the cell count includes the spare cells. At placement two ends miss with
ideal clocks, the reset's recovery into ``u_ctrl``, which the tree's repair
closes. Global routing gives no overflow; the most used cut is the middle
lane channel of column A, whose Metal3 carries 149 of its 157 tracks (95%),
70% over all its layers. The clock pin buffers' nets are 1,313 um
(``clk_root``) and 1,017 um (``ring_clk_root``) on the ``clock_trunk`` rule
(``scripts/clock_net_length.py``).

Counted power
-------------

``make compact-power-check`` computed both figures in one run on the
settled basis (the whole workload run in ``func`` at the typical corner,
with the macro clock pins counted) and failed:

.. code-block:: text

   FAIL the revision draws 63.899 mW against 1.00 x 62.886 = 62.886 mW (+1.013 mW, 101.6% of the re-spin)

Its copy 1 mW over the re-spin's figure failed first, as it must.
Sign-off's own figure is 35.700 mW against the re-spin's 34.692 mW, and its
split by kind puts the difference here:

=======================  =======  =======  ========
Kind, sign-off, mW       Re-spin  Compact  Change
=======================  =======  =======  ========
clock tree               4.138    4.826    +0.688
logic                    2.600    2.987    +0.387
repair and port buffers  1.254    1.561    +0.307
hold delay cells         0.764    0.364    −0.400
all others               25.936   25.962   +0.026
all                      34.692   35.700   +1.008
=======================  =======  =======  ========

The compact part's routed wire is 4.400 m against the re-spin's 4.013 m,
although its die is 10% smaller: the density caps that keep global routing
free of overflow hold their regions at 22 to 28% and spread the update
engine over the west gap, the band and the canceller channel (picture in
``runs/layout_compact.png``). Three attempts at these causes missed:

======================================  ===================================================
Attempt                                 Result
======================================  ===================================================
the re-spin's tree, leaves at 0.60 ns   sign-off's power 35.579 mW (−0.12 mW); four slew
                                        misses fail the electrical check; 65.55% utilization
denser placement, 0.70 for 0.62         7% less wire in the global route, but one track of
                                        overflow in the middle lane channel of column A, and
                                        nine with that channel capped at 45%
caps raised to 55% and the band's to    three tracks of overflow in the first route
60%, so that the update engine stays
near its macros
======================================  ===================================================

The check stays in ``signoff/pending`` as ``compact-power-check`` with its
figure. The tree's share is the largest: 1,999 of the re-spin's 2,870 tree
cells are inverters, while the compact part's 3,110 are buffers alone. Why
the tree builder chose buffers here was not traced.

Not run
-------

The register bank and control were not tried in any other region, and the
macros and gaps were not moved from the planned arrangement.
