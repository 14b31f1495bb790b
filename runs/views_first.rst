First hand-off views
====================

The hand-off views of both revisions were built at commit 27de77c from an
empty ``build/views`` with ``make views``, ``make pin-order`` and
``make view-check``, which passed in 2 minutes 46 s with four threads. The
databases came from ``make layout`` and ``make eco`` at the same commit. Their
final DEFs are byte for byte the files that the whole sign-off of the drive
bus revision (a03f6a7, SIGNOFF PASS) read for both revisions.

Views
-----

Each revision's views lie in ``build/views/base/`` and ``build/views/eco/``.

==================  =====================================  ====================================================
View                File                                   Made by
==================  =====================================  ====================================================
GDS                 ``dcal.gds``                           copy of the final GDS
netlist for timing  ``dcal.v``                             routed netlist, fill cells left out
netlist for LVS     ``dcal.pg.v``                          the same with VDD and VSS connections
LEF abstract        ``dcal.lef``                           whole-layer obstructions with the pins cut out
parasitics          ``dcal_<corner>.spef``                 one extraction, capacitance scaled by corner
timing models       ``dcal_<corner>.lib``                  one session a corner, that corner's SPEF only
constraints         ``dcal_func.sdc``, ``dcal_shift.sdc``  written by the timer after reading the mode
pin order           ``pins.txt``                           equal to ``doc/pins_base.txt``, ``doc/pins_eco.txt``
==================  =====================================  ====================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SPEF of both revisions equals, but for the date line,
the SPEF that sign-off's parasitics step extracted from the same DEFs, with
capacitance units of 1.12, 1 and 0.88 pF. A GDS merged again from the
drive bus revision's DEF differed from the view only in date records
(``strmcmp`` found no difference).

The LEF check passed on both revisions (size, 267 pins, 86 supply shapes on
TopMetal1, obstructions on Metal1 to TopMetal1, nothing on TopMetal2, no pin
under an obstruction) and failed on the copy with ``clk`` moved:

.. code-block:: text

   FAIL pin clk: LEF shapes [('Metal2', 1000, 1745280, 1200, 1746000)] differ from the DEF's [('Metal2', 1729820, 1745280, 1730020, 1746000)]

Both modes' constraints read without a warning in a fresh session of each
corner. Their port delays count from the clock arrival at
``u_lane4.fwd_q[1]`` for ``clk`` and ``u_ring.mem_tag[1]`` for ``ring_clk``,
registers picked near the mean arrival at all three corners.

Timing models against the block
-------------------------------

At each corner the block was timed from ``dcal.v``, that corner's SPEF and
``dcal_func.sdc``, and its Liberty model as the one cell of
``tests/views/dcal_top.v`` under the same constraints. The model has no
registers, so each port delay of the top was moved by the clock arrival at the
reference register of its clock, the late arrival for maximum delays and the
early one for minimum delays:

=========  =================  =================
Corner     ``clk`` (ns)       ``ring_clk`` (ns)
=========  =================  =================
slow       1.649 to 1.874     1.164 to 1.320
typical    1.040 to 1.189     0.731 to 0.834
fast       0.696 to 0.800     0.489 to 0.560
=========  =================  =================

The 11 constraint commands on the block's own cells (crossings and reset
synchronizers) were left out at the top. Worst slack of each interface in ns,
block / model, drive bus revision:

==============  =====  ==================  ==================  ==================
Interface       Check  slow                typical             fast
==============  =====  ==================  ==================  ==================
drive in        setup  +2.318 / +2.324     +3.023 / +3.028     +3.400 / +3.404
drive in        hold   +0.339 / +0.332     +0.179 / +0.174     +0.100 / +0.095
observation in  setup  +2.196 / +2.201     +2.949 / +2.954     +3.363 / +3.367
observation in  hold   +0.379 / +0.372     +0.199 / +0.194     +0.099 / +0.094
probe out       setup  +1.916 / +1.906     +2.812 / +2.805     +3.298 / +3.292
probe out       hold   +0.522 / +0.528     +0.297 / +0.302     +0.171 / +0.174
ring in         setup  +16.061 / +16.061   +19.192 / +19.191   +20.887 / +20.885
ring in         hold   +0.457 / +0.455     +0.230 / +0.229     +0.113 / +0.113
ring out        setup  +22.810 / +22.807   +23.175 / +23.173   +23.376 / +23.375
ring out        hold   +0.416 / +0.418     +0.244 / +0.246     +0.150 / +0.150
resets          setup  +2.201 / +3.538     +3.334 / +4.072     +3.963 / +4.364
resets          hold   none / +0.788       none / +0.450       none / +0.275
scan in         setup  +2.640 / +2.646     +3.576 / +3.582     +4.090 / +4.093
scan in         hold   +0.466 / +0.464     +0.234 / +0.232     +0.107 / +0.106
scan out        setup  +2.119 / +2.112     +3.285 / +3.277     +3.898 / +3.892
scan out        hold   +0.626 / +0.627     +0.353 / +0.354     +0.201 / +0.202
==============  =====  ==================  ==================  ==================

The base revision gave the same figures but for its own budgets on the drive
inputs and probe outputs:

==============  =====  ==================  ==================  ==================
Interface       Check  slow                typical             fast
==============  =====  ==================  ==================  ==================
drive in        setup  +3.517 / +3.523     +4.084 / +4.089     +4.390 / +4.394
drive in        hold   +0.341 / +0.335     +0.181 / +0.175     +0.101 / +0.096
probe out       setup  +2.766 / +2.756     +3.662 / +3.655     +4.148 / +4.142
==============  =====  ==================  ==================  ==================

Every interface but the resets lies within 9 ps of the block, in both
directions, against the check's bound of 20 ps. These remainders were not
traced further. The probe outputs of the block lie within 7 ps of sign-off's
own figures in the record of the first drive bus revision (+1.920 slow,
+3.305 fast).

The resets differ by design. The block bounds ``rst_n`` and ``ring_rst_n``
with maximum delays of 8.70 and 40 ns that ignore clock latency, and takes
them off hold, while the model leaves out every exception that names a cell
(the layout tool warns of this when it writes the model). At the top the
model therefore times the resets as ordinary inputs, 0.40 to 1.34 ns more
optimistic in setup and with a removal check that the block does not make.
The top should bound the reset pins by its own constraints.

The model's clock-to-output arcs carry no derate, so the top must apply the
block's 5% derates. Timed without the derate lines, the outputs came out 0.09
to 0.22 ns too optimistic at the slow corner (probe out setup +2.100 against
+1.916), while the input checks, which the top does not derate, moved by 3 ps
at most. The models were written from constraints without driving cells. A
fast model written with the driving cells in place was the same file but for
its library name.

With the slow model in place of the fast one, the check failed as it must:

.. code-block:: text

   FAIL drive_in hold at fast_1p32V_m40C: model differs from block by -0.665 ns

Not checked
-----------

No timing model was written for ``shift`` mode, and its constraints were only
read. The netlist with supplies was not compared with the GDS, and the LEF's
antenna figures were not checked. The LEF was read by a top router only in a
trial of five nets and a TopMetal2 grid over the base revision's block, which
passed with both the cut and the uncut abstract.
