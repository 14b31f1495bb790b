Spare cells
===========

Release 1.0 had no spare cells, so a fix after tape-out could not be made in
the metal layers alone, which may use only cells that are already placed.
Commit 3daae99 adds 93 groups of spare cells to the base layout in the final
placement pass, and commits 85fdf5d and 9c49d4f add the spare map and count
the spares apart in the floorplan check. The mix, the pitch and the tie-off
are derived in the block plan, section "Spare cells". The figures below come
from the layout of commit c3afd9f, whose design files are those of 3daae99.

Cause and fix
-------------

The first layout placed the groups on the grid and moved every centre that
fell on a macro to the nearest free row. That put many groups right at the
macros' pin edges, among the registers that capture the estimate macros'
read data, and sign-off's setup slack fell from +0.908 to +0.746 ns, on the
firmware read multiplexer of ``u_ctrl`` and on the canceller's capture of
``est0`` (+0.870 ns, from about +1.0). Group centres now keep a gap above
and below every macro's keep-out. The spare flops were also moved off the
clock tree. On the tree, with their clock pins on the nearest registers'
clock, the 93 extra sinks grew the clock buffers from 17,250 to 23,400 um²
and the power at the workload to 52.2 mW. Tied low with their other inputs,
they cost 1.5 mW less at the same placement.

The gap was tried at several widths, each a full layout and a sign-off slack
run (slow-corner setup and fast-corner hold in ns):

============================================  ========  =======  ==========
Layout                                        Setup     Hold     Power (mW)
============================================  ========  =======  ==========
release 1.0, no spares                        +0.908    +0.097   49.2
flops clocked, centres 8 um from keep-outs    +0.746    +0.096
flops clocked, gap 20 um                      +0.927    +0.097   52.2
flops clocked, gap 30 um                      +0.964    +0.082
flops clocked, gap 35 um                      +0.915    +0.091
flops clocked, gap 40 um                      +0.885    +0.099
flops clocked, gap 50 um                      +0.661    +0.092
flops tied, gap 20 um                         +0.919    +0.085   50.7
flops tied, gap 30 um (taken)                 +0.913    +0.097
flops tied, gap 40 um                         +0.828    +0.088
============================================  ========  =======  ==========

Setup recovers once the groups leave the pin edges, and beyond that the
readings scatter, in hold too. The clock tree and the repairs answer small
moves of the placement with different trees and buffers (with tied flops and
a gap of 20 um, 2,079 clock buffers on ``clk`` against 1,956 without spares,
on the same 7,189 sinks), so the gap of 30 um is the best of these draws and
not an optimum. At placement, a grid of 220 or 240 um needed 115 groups
against 95 at 200 um, because the groups added for cells out of reach
outnumbered those saved.

Report lines
------------

.. code-block:: text

   spare groups: 93, 2 of them for cells out of reach of the grid, spare cells: 744 with ties, flops: 93
   93 groups, 558 spares and 186 ties; 52078 standard cells, the farthest 140.6 um from group g73 (_45710_)
   unit u_probe    reaches   30 spare gates and   6 flops within 150 um
   FAIL _32095_ lies 156.8 um from the nearest spare group g23, over the reach of 150 um
   pass  utilization over the core 58.9% within 3 of 56%, and 0.24% more of spare cells

The second and third lines come from ``make spare-map`` on the base layout,
the fourth from its copy without group g22, and the last from the floorplan
check on the revision's routed layout, which read 59.1% with the spares
counted as design cells and failed.

Before and after
----------------

================================  ==============================  ==============================
Figure                            release 1.0                     c3afd9f
================================  ==============================  ==============================
placed cells                      44,021                          44,765 (744 spares and ties)
utilization, placed               57.0% (check: 56.8%)            57.2% (check: 56.8% and 0.24%)
standard cells, final             51,899                          52,822
cell area, final                  921,683 um²                     938,625 um² (+1.8%)
utilization, final                58.9%                           59.3%
setup slack, flow, final          +0.691 ns                       +0.712 ns
hold slack, flow, final           +0.090 ns                       +0.097 ns
global routing overflow           0                               0
router violations                 0                               0
setup slack, sign-off, slow       +0.908 ns                       +0.913 ns
hold slack, sign-off, fast        +0.097 ns                       +0.097 ns
power at the workload             49.2 mW                         49.9 mW
wire length                       3.657 m                         3.735 m (+2.1%)
================================  ==============================  ==============================

The release figures of the flow come from a rebuild of commit fe8b577, whose
design files are those of release 1.0. ``make eco`` made the drive bus
revision again on the new base: 0 cells added or resized, the 67 port
buffers moved, 0 router violations, and sign-off's frozen check passed with
every spare where the base has it (``build/signoff/spares-eco-frozen``). Its
slack and electrical checks passed with +0.913 ns of setup and +0.097 ns of
hold (``build/signoff/spares-eco-slack``). ``make scan-sim``, ``make
xprop-sim``, ``make check-floorplan``, ``make grt-guard``, ``make
eco-checks``, ``make pin-order``, ``make equivalence`` and ``make
eco-equivalence`` passed.

A whole sign-off of the base revision, ``signoff run signoff/dcal.toml
--out build/signoff/spares-whole`` on the layout of c3afd9f, passed 28
checks, DRC with the kit's extra rules and LVS among them, and failed two:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1895 s
   FAIL  sdc          20 of 21 items passed, 194 s
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] capture matches no mode
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 3.7347e+06, recorded as 3.6569e+06 (within 7.31e+04)
   SIGNOFF FAIL dcal (not signed off): 28 passed; failed: sdc, record; not applicable: lock, frozen, levels, faults

The ``sdc`` failure comes from the locked limits of fe8b577, which bind a
third mode, ``capture``, that the sign-off configuration does not yet have.
An early run on the placed DEF of release 1.0 failed it in the same way, so
it does not come from the spares. The wire length grew by 2.1%, over the
record's 2%, which was not traced further. Power (+1.3%), cell area (+1.8%)
and both slacks stayed within the record.

Not checked
-----------

No fix was made with the spares, so the rewiring of a spare and its timing
are untried. The whole sign-off of the drive bus revision was not run, only
its frozen, slack and electrical checks. The hand-off views, the view check
and the interface slack note were not made again. ``runs/signoff.csv`` was
not renewed, so the record check fails on the wire length until a run with
``--record`` renews it. The global route after timing repair first left 43
tracks of overflow, which the router's own rerouting cleared, as the stage's
stop on overflow shows. The per-unit reach counts a unit's cells by their
register names, so logic that synthesis named only by number counts for no
unit.