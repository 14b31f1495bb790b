Pompano-DCAL integration notes
==============================

``dcal`` is a hard block of 2,619 by 1,746 um in IHP SG13G2 for the top
level of the transmit SoC. It holds 16 SRAM macros and runs on two
asynchronous clocks, ``clk`` at 8.70 ns (115 MHz) and ``ring_clk`` at 40 ns
(25 MHz). Its ports and registers are specified in the Pompano-DCAL
interface reference.

The block is delivered in three revisions with the same macros, clock tree
and scan chains, and in two layouts of their own, the 130 MHz grade and the
low-power revision. The base and drive bus revisions have the RTL frozen at
be8eca4 and differ only in the place of the drive bus and in two port
budgets. Metal revision 1 is the drive bus revision with the functional
change given in the interface reference under Metal revision 1, made on
spare cells in the metal and via layers alone:

==================  ===============================  ===================  ================  ==================
Revision            Drive bus                        Drive in, probe out  ``ID``            Built by
==================  ===============================  ===================  ================  ==================
base                west edge, above the probe pins  3.5 ns               0xDCA10100        ``make layout``
drive bus revision  north edge, west of x = 800 um   4.35 ns              0xDCA10100        ``make eco``
metal revision 1    north edge, west of x = 800 um   4.35 ns              0xDCA10101        ``make metal``
130 MHz grade       north edge, west of x = 800 um   4.35 ns              0xDCA10101        ``make grade``
low-power revision  north edge, west of x = 800 um   4.35 ns              0xDCA10101        ``make lp``
128-bin derivative  north edge, west of x = 800 um   4.35 ns              0xDCA20100        ``make b128``
compact revision    north edge, west of x = 427 um   4.35 ns              0xDCA10101        ``make compact``
==================  ===============================  ===================  ================  ==================

The top should take metal revision 1. It has the drive bus revision's pins,
outline, base layers, clock tree and port budgets, so a top floorplanned
and timed with the drive bus revision takes it without change. The masks
that differ are listed in the run record "Metal revision 1". The drive bus
revision is a timing ECO on the routed base. The 67 drive pins move with their port buffers, and
every other cell, pin and wire stays. Metal revision 1 uses 34 spare gates
and one spare flop of the drive bus revision and moves no cell.

A top that runs ``clk`` at 7.69 ns (130 MHz) takes the 130 MHz grade in
metal revision 1's place. The grade has metal revision 1's function, outline,
ports, pin shapes, pin order and port budgets, so the top's floorplan and
routing to the block stay as they are. Its macros sit where the base
floorplan puts them, but its cells, clock tree, scan chains and every layer
are its own, so the top times it from its own views and runs its own LVS
against its own netlist. Its three estimate macros are clocked 0.27 to
0.30 ns before their capture registers on purpose (plan, section 130 MHz
grade), and the clock tree's skew figures for ``clk`` include that.

A top at 115 MHz that needs less power takes the low-power revision in
metal revision 1's place. It has metal revision 1's behaviour at the ports,
outline, ports, pin shapes, pin order and port budgets, and draws 62.9 mW at
the workload against metal revision 1's 75.7 mW, a saving of 16.9% (section
Supply). Like the
grade, its cells, clock tree, scan chains and every layer are its own, so the top times it from its own views and runs its own
LVS against its own netlist. Its macros sit where the base floorplan puts
them and are clocked from the same tree as its registers, with no skew
taken on purpose.

A transmitter whose amplifiers need finer AM-PM curves takes the 128-bin
derivative ``dcal-b128`` in place of the 64-bin block. It is not a drop-in
part. Its die is 3,141 by 2,094 um, its pins lie on the drive bus
revision's edges in metal revision 1's order but at positions of their own
(``doc/pins_b128.txt``), and its three estimate, twelve accumulator and one
hit count macros are the larger 1024x64, 512x32 and 512x16 memories. At the
ports and registers it differs from the low-power revision in the points
that the interface reference lists under 128-bin derivative:

* ``ID`` reads 0xDCA20100;
* the firmware memory map takes a two-port word in address bits 8:0 and an
  estimate word in bits 10:1, and answers an address with a nonzero bit
  above these with error;
* the initial sweep ends later, so the drive and observation ports open at
  edge 1,029 after the main reset, and the first capture can start at edge
  1,041;
* an update of one chain takes 1,310 cycles, and a settings write clears
  all 512 two-port words;
* a memory read is answered one ``clk`` cycle later.

Its port budgets are those of the drive bus revision. Its cells, clock
tree, scan chains and every layer are its own, so the top times it from its
own views and runs its own LVS against its own netlist. Its three estimate
macros are clocked early on purpose (plan, Floorplan of the 128-bin
derivative), and the clock tree's skew figures for ``clk`` include that.

A top that re-floorplans around a smaller block takes the compact
revision ``dcal-compact``. It has the low-power revision's RTL, function,
``ID``, ports, modes, resets and port budgets, so it behaves at the ports as
metal revision 1 does, but it is not a drop-in part: its die is 2,484 by
1,656 um (4,113,504 um², 90% of the released 2,619 by 1,746 um), and its
pins lie on the drive bus revision's edges in metal revision 1's order at
positions of their own (``doc/pins_compact.txt``):

==================  =====  ==========================  =======================================
Group               Edge   Span (um along the edge)    Change from metal revision 1
==================  =====  ==========================  =======================================
drive               north  40 to 426.78                none
``clk``, ``rst_n``  north  1,715 to 1,727              15 um west
test and scan       north  2,200 to 2,440              closer together, 44 um further west
probe               west   1,205 down to 1,042         90 um lower
observation         south  100 to 700                  none
ring                east   1,270 to 1,620              all 132 pins above the lane columns
==================  =====  ==========================  =======================================

A top that takes it moves its block outline and its routes to the east,
north and west pins, and times and checks the block from its own views
(GDS, LEF, Liberty, netlist, SPEF and SDC in ``build/views/compact``). Its
cells, clock tree, scan chains and every layer are its own, so the top runs
its own LVS against its own netlist. Its sixteen macros are clocked 0.31 to
1.30 ns before the registers that their outputs reach, on purpose (plan,
section Compact revision, and ``make compact-clocks`` at the slow corner),
and the clock tree's skew figures for ``clk`` include that. The clocks enter
through a buffer next to each clock pin, as in the low-power revision.

The tables whose captions name a sign-off run are written by
``make slack-note`` from the last whole sign-off of all seven builds,
with the commit whose sources it read. A later whole sign-off renews them
when ``make slack-note`` is run again.

Views
-----

``make views`` builds one set of views for each revision and the grade, into
``build/views/base``, ``build/views/eco``, ``build/views/m1``,
``build/views/g130`` and ``build/views/lp``:

======================  ==================================================================
View                    Contents
======================  ==================================================================
GDS                     the layout as signed off
netlist                 the routed Verilog netlist, for timing and simulation at the top
netlist with supplies   the same with its VDD and VSS connections, for the top's LVS
LEF                     outline, signal pins on their layers and edges with their antenna
                        areas, supply pins on TopMetal1, obstructions from Metal1 to
                        TopMetal1
Liberty                 timing models of ``func``, ``shift`` and ``capture`` at the slow,
                        typical and fast corners
SPEF                    parasitics at the same three corners
SDC                     ``func``, ``shift`` and ``capture``, each standing alone with the
                        revision's port budgets
======================  ==================================================================

The corners are those of sign-off, slow (1.08 V, 125 °C), typical (1.20 V,
25 °C) and fast (1.32 V, -40 °C). A Liberty model is written for each mode
at each corner, named ``dcal_<mode>_<corner>.lib``, in a session of its own
corner and from the mode's constraints without driving cells, since the top
times its own drivers into the pins. The models time the resets as plain
inputs, without the exceptions that bound them in the block, so the top must
apply those exceptions (the maximum delays from ``rst_n`` and ``ring_rst_n``
of the ``func`` constraints) to the block's reset pins itself.

The setup and hold check arcs of the models hold the block's 5% early and
late derates of cells and wires. The delay arcs, from a clock or an input
to an output, hold none. The top must therefore apply the derates of the
delivered constraints (``set_timing_derate`` on cell and net delays), which
take in the delay arcs, and must not derate the models' check arcs again
with ``-cell_check``. ``make view-check`` times each model as a cell of a
small top under the mode's constraints and compares it with the block
interface by interface, leaving out on both sides the paths under a maximum
delay, which a model cannot hold. On the layout of release 1.1 every model
agrees with the block within 18 ps, and reads better than it by at most
13 ps, at every interface, corner and mode of both revisions, with one
exception. In ``func`` every reset path of the block is under a maximum
delay, so there the resets are not compared, and the models' recovery arcs
from ``rst_n`` and ``ring_rst_n`` stand without the bound that the top must
apply (run records "First hand-off views", "Timing models of both modes"
and "Release 1.1").

The pins of each revision, with direction, edge, layer and position in
order along each edge, are listed in doc/pins_base.txt and
doc/pins_eco.txt.

Antenna areas
~~~~~~~~~~~~~

Every signal pin of the LEF carries the antenna areas of the cells that its
net reaches inside the block, as the layout tool writes them into the
abstract. An input carries the gate area of those cells (``ANTENNAGATEAREA``)
and an output the diffusion area of the cell that drives it
(``ANTENNADIFFAREA``). Each area is given on the highest layer of the block's
wire from the pin to the cells, because the cells join the pin only once that
layer is made. For most pins this is the pin's own layer. ``clk`` reaches the
root buffer of its tree over TopMetal1, and carries on that layer both the
buffer's gate area and the diffusion of an antenna diode placed on its net.

=======================  =================================  ===============================
Pins, in both revisions  Cells on the net                   Area (um²)
=======================  =================================  ===============================
100 inputs               ``sg13g2_dlygate4sd3_1`` or        gate 0.1092
                         ``sg13g2_dlygate4sd2_1``
71 inputs                ``sg13g2_buf_1``                   gate 0.1807
2 inputs                 ``sg13g2_buf_2``                   gate 0.2132
``ring_clk``             ``sg13g2_buf_8``                   gate 0.7254
``clk``                  ``sg13g2_buf_8``,                  gate 0.7254, diffusion 2.0154
                         ``sg13g2_antennanp``
90 outputs               ``sg13g2_buf_1``                   diffusion 0.7086
=======================  =================================  ===============================

Each pin also carries the block's metal and cut areas on every layer of that
wire (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``,
``ANTENNAPARTIALCUTAREA``), and each input the block's largest cumulative
ratios (``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR``) under ``ANTENNAMODEL OXIDE1``. ``make views`` holds
every gate and diffusion area to the sum of the kit LEF's values for the cell
pins on the pin's net in the final DEF, and its layer to the highest layer of
that net's wires. It fails if one of those cell pins has no value in the kit
LEF.

Inside the block every net, the port nets included, passed the router's
antenna check and sign-off's antenna check with nothing joined to the pins.
The stricter copy of the kit's antenna deck (``make antenna-strict``) found no
marker on the GDS of the drive bus revision and of metal revision 1, and was
not run on the base revision. The charge that the top's wires
gather still reaches the block's gates through the pins. The top's router
must therefore check each wire that it draws up to an input against the gate
area given, together with the block's partial areas, and where that wire is
too long it must place a diode near the pin or change layer close to it. No
input but ``clk`` has a diode inside the block. The output buffers discharge
the wires that the top draws from the outputs, from the layer given, and the
gates that those wires reach at the top are the top's to check.

Pins and keep-outs
------------------

Signal pins lie on Metal2 on the north and south edges and on Metal3 on the
east and west edges. In the base revision the groups are placed as follows:

===================================  =====  ===================================
Group                                Edge   Positions (um along the edge)
===================================  =====  ===================================
drive                                west   1,713 down to 1,326
probe                                west   1,295 down to 1,132
observation                          south  100 to 700
``clk``, ``rst_n``                   north  1,730 to 1,742
test and scan                        north  2,244 to 2,550
ring, ``ring_clk``, ``ring_rst_n``   east   102 to 1,673
===================================  =====  ===================================

The drive bus revision moves the drive group to the north edge, west of
x = 800 um, and keeps every other pin.

====================================  ================================================
Keep-out                              Rule
====================================  ================================================
TopMetal2                             free over the whole block, and left to the top
TopMetal1                             signal wires and the supply straps of the block
north edge west of x = 800 um (base)  no pin, kept for the revision's drive bus
macro halos                           6 um of placement keep-out around each SRAM,
                                      inside the outline
====================================  ================================================

The top can therefore route across the block only on TopMetal2. A halo for
the top's own cells around the block is not derived here.

Supply
------

The supply pins are the block's TopMetal1 straps of VDD and VSS, 4 um wide,
running north to south over the whole core. Each net has one strap every
60 um, and the two nets alternate 30 um apart. The top joins them from its
own TopMetal2 straps, which cross them, with vias only.

The static drop is limited to 3% of the supply per rail, for the block and
the top together. Sign-off solves the block's grid with ideal sources over
the full length of every strap, so its figure holds only the drop inside the
block. The top's drop from its bumps or pads down to the straps adds to it,
and may take the rest of the 3%. The figures are for the testbench's
workload at its mean power, at the typical corner.

The top budgets each build's supply on its counted power below. It is the
mean power of the testbench's workload run at the typical corner, with every
kind of power at the typical Liberty's energies for the run's activity on
the final layout, and each macro clock pin taken from the clock edges that
the testbench counts in each port state. Sign-off's figure weighs a macro
clock pin's states by the product of its enables' duties, which takes a lane
macro's reads at about a fifth of their edges, so it is given for
comparison only. The 128-bin derivative reads back all 512 hit-count words,
so its run is longer and its energy is given beside its power.

==================  =======  ========  ===========  ===========  ========
Build               clk      Run       Counted      Energy       Sign-off
                    (ns)     (us)      (mW)         (uJ)         (mW)
==================  =======  ========  ===========  ===========  ========
base                8.70     552.367   75.6         41.77        50.6
drive bus revision  8.70     552.367   75.7         41.81        50.7
metal revision 1    8.70     552.367   75.7         41.82        50.7
130 MHz grade       7.69     517.447   80.8         41.82        53.3
low-power revision  8.70     552.367   62.9         34.74        34.7
128-bin derivative  8.70     694.647   68.9         47.88        35.3
==================  =======  ========  ===========  ===========  ========
The figures are those of the run record "Workload power of every build";
the low-power revision's are release 1.6's re-spin.

.. include:: interface_slack.rst
   :start-after: .. supply begins
   :end-before: .. supply ends

Clocks
------

==============  ===========  =====  ================================================
Clock           Period       Edge   Tree
==============  ===========  =====  ================================================
``clk``         8.70 ns      north  one balanced tree, entering between ``est2`` and
                                    the hit memory, to the registers and macros
``ring_clk``    40 ns        east   its own tree in the east strip
==============  ===========  =====  ================================================

In the 130 MHz grade ``clk`` has a period of 7.69 ns.

The two clocks are asynchronous. Every crossing between them lies inside the
block and is synchronized there, so the top needs no relation between them.

.. include:: interface_slack.rst
   :start-after: .. clocks begins
   :end-before: .. clocks ends

The port budgets of the delivered constraints count from the clock at a
reference register whose arrival is nearest the mean of its tree (last
column), not from the clock pin. The Liberty views start every arc at the
clock pin, so each holds the insertion delay of its corner. The budgets are met when the
top's tree reaches the top's registers at the same time as the block's tree
reaches the block's registers. The top must therefore bring each clock to
the block's pin earlier than to its own registers by the mean arrival of the
table, at the corner being timed.

Resets
------

Both resets are active low, asserted asynchronously, and released through a
two-stage synchronizer on their own clock.

================  ============  ===============================================
Reset             Domain        Held low for at least
================  ============  ===============================================
``rst_n``         ``clk``       eight ``ring_clk`` periods (320 ns, 37 ``clk``
                                periods)
``ring_rst_n``    ``ring_clk``  eight ``ring_clk`` periods (320 ns)
================  ============  ===============================================

The minimum covers the two-stage copy of each reset in the other domain and
the four-stage toggle synchronizers of the crossings. It is counted in clock
periods, so both clocks must run while a reset is held. No order between the
two resets is required. Either may be asserted and released alone, or both
together, and the testbench's ``resets`` run covers each case at the minimum
length.

=================  ==============================================================================
Reset asserted     Effect
=================  ==============================================================================
``rst_n`` alone    The main domain resets, and after release an initial sweep writes zero to
                   every word of the 16 macros (512 ``clk`` cycles), so the estimates are lost.
                   No sample pair and no memory request is accepted until the sweep ends, and
                   ``prb_en`` and ``prb_data`` stay 0. The ring node keeps its registers and
                   answers register reads. A write to a main-domain register is answered with
                   retry until every register has been resent and ``LOADED`` is set again.
``ring_rst_n``     The ring registers return to their reset values. The node takes no flit while
alone              the reset is low and until the third rising edge of ``ring_clk`` after it
                   rises (the fourth when the release falls in that edge's setup or hold
                   window). The flits at the first two edges are lost, the node takes the one
                   at the third, and ``ring_out_valid`` is 0 until then. The main domain keeps
                   running and keeps its estimates. It ends the current capture when ``LOADED``
                   falls, and the resend of the reset values clears every sum, count and
                   capture count.
both               Both of the above.
=================  ==============================================================================

``STATUS`` shows the block ready again with ``LOADED`` = 1 and
``SWEEPING`` = 0 (interface reference, section "Registers"). While ``test_mode`` is 1 both synchronizers are bypassed,
and the resets act straight from their pins. Each reset then reaches the
other domain only through that domain's two-stage copy, as in functional
operation.

Interface timing
----------------

A budget is the largest input or output delay that the top may use, counted
from the reference register above. The smallest is 0 ns in every mode, so
hold is checked with the top's path taken as instant. Sign-off applies 5%
early and late derates, 0.26 ns of setup uncertainty and 50 ps of hold
uncertainty. The constraints take every input as driven by an sg13g2_buf_4
and every output as loaded with 20 fF.

In ``func`` the drive inputs and probe outputs have 3.5 ns in the base and
4.35 ns in the drive bus revision, metal revision 1, the grade and the
low-power revision, the observation inputs 4.35 ns, the ring
16 ns, and ``rst_n`` and the scan ports 3.5 ns. In ``shift`` and
``capture`` every port has 16 ns. The resets assert asynchronously, so in
``func`` only their release is timed, at the synchronizer, and their hold
check is cut. In the test modes the tester moves each reset on the edges of
its own clock, and the bypass takes it to every flop it clears, so recovery
and removal are timed from the pin at those flops.

Every port has a buffer next to its pin and a register behind it, except the
ring inputs, which reach the node's decode logic before their first register
so that a flit is forwarded in one cycle. Sign-off keeps one path per
endpoint, the worst, so the figure of an input covers only the endpoints
whose worst path starts at that input. Where a ring input meets a register's
path in the decode logic, its own path to that endpoint is not shown.

.. include:: interface_slack.rst
   :start-after: .. slack begins
   :end-before: .. slack ends

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold inside a block has read a few ps worse in flat timing across the
hierarchy than in the block alone. The block's own target for hold at the
fast corner is therefore +30 ps over the 50 ps hold uncertainty. Where the
last column below is negative, the block misses that target by the amount
shown, and flat timing at the top must be checked for hold inside the block.

.. include:: interface_slack.rst
   :start-after: .. hold begins
   :end-before: .. hold ends

Test
----

Scan uses mux-D scan flops in eight chains, stitched by place after the
first global placement. No chain mixes clocks, and none ends on the first
stage of a synchronizer. Each chain starts at the flop of its clock nearest
its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin, so
that no long wire lies between a scan port and its register. Between them
the chain runs through a band of the die. Each chain's last flop drives
its ``scan_out`` through a buffer. The chains are added in layout, so
``scan_out`` is 0 in the RTL.

=====  ============================  ================  =============================  ===============
Chain  First flop                    From ``scan_in``  Last flop                      To ``scan_out``
=====  ============================  ================  =============================  ===============
0      ``u_ctrl.stat_cap_skips[1]``  178 um            ``u_ctrl.stat_cap_skips[30]``  295 um
1      ``u_ctrl.stat_cap_skips[0]``  183 um            ``u_ctrl.stat_cap_skips[13]``  323 um
2      ``u_ctrl.stat_cap_skips[2]``  173 um            ``u_ctrl.stat_cap_skips[15]``  262 um
3      ``u_ctrl.stat_cap_skips[3]``  194 um            ``u_ctrl.stat_cap_skips[14]``  280 um
4      ``u_ctrl.stat_updates[15]``   132 um            ``u_ctrl.stat_cap_skips[31]``  243 um
5      ``u_ctrl.stat_updates[13]``   122 um            ``u_ctrl.stat_cap_skips[29]``  215 um
6      ``u_ctrl.stat_updates[14]``   156 um            ``u_ctrl.stat_updates[31]``    273 um
7      ``u_regs.st_updates[12]``     187 um            ``u_regs.st_cap_skips[14]``    217 um
=====  ============================  ================  =============================  ===============

The distances are wire lengths (x plus y) from the pin to the flop in the
placed base revision. The drive bus revision moves none of these flops.

.. include:: interface_slack.rst
   :start-after: .. scan begins
   :end-before: .. scan ends

===========  =======================================  ===================================
Mode         Settings                                 Clocks
===========  =======================================  ===================================
``func``     ``test_mode`` = 0, ``scan_en`` = 0       ``clk`` 8.70 ns, ``ring_clk`` 40 ns
``shift``    ``test_mode`` = 1, ``scan_en`` = 1       both at 40 ns
``capture``  ``test_mode`` = 1, ``scan_en`` = 0       both at 40 ns
===========  =======================================  ===================================

The top must hold ``test_mode`` and ``scan_en`` at 0 in functional
operation. ``scan_en`` also opens every clock gate. In ``capture`` every
flop loads its functional input, each clock gate follows its own enable,
and the resets act from their pins. The block is signed off in all three
modes. Capture is timed only at the tester's 40 ns, so capture at the
functional clock is not covered.
