First placement of the full RTL
===============================

The first placement of the full RTL (38,477 cells, 7,978 flops swapped to
scan flops, 16 macros) used the outline of the plan's first estimate,
2,568 by 1,712 um. Timing with ideal clocks, scan flops, clock gates, 5%
derates and 0.26 ns uncertainty closed at the slow corner, but the core was
too full.

.. code-block:: text

   setup WNS 0.342 ns, TNS 0.000 ns
   utilization over the core 59.3%
   canceller channel density 43.2%

The floorplan check failed on utilization (56 ± 3% allowed). The cause was
the cell count, about 39,000 against the 31,000 of the first estimate. The
die was recomputed from the measured area of the stitched scan netlist,
0.800 mm², which gives a core of 4.398 mm² and a die of 2,619 by 1,746 um.
The extra height went to the canceller channel, the front end and the update
band, and the extra width to the east strip.

=================  =============  ==================================
Figure             Before         After
=================  =============  ==================================
die (um)           2,568 x 1,712  2,619 x 1,746
utilization        59.3%          56.0% (scan netlist), 57.0% placed
setup WNS (ideal)  +0.342 ns      +0.536 ns
=================  =============  ==================================

Hold was not repaired and no clock tree was built in these runs.
