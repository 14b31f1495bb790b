Metal revision 1
================

Metal revision 1 is made by ``make metal`` on the final database of the drive
bus revision. The stage reads the patched RTL's change as the gate-level
difference of each changed register's next state (``eco/metal1_cones.tcl``),
puts it on spares chosen by query, routes the changed nets in a scratch
session and splices their wiring into the patched DEF. Sign-off compares
the result with the resynthesized patched RTL. Figures below are from the
sign-off run of ``dcal-m1`` with ``--record`` at commit 15f5d38 and the
stage's own reports, unless another run is named.

Cause and approach
------------------

No tool computes a functional patch here, and copying the whole fan-in cones
of the resynthesized registers would take more spares than a unit reaches,
since the read data bits 0 and 16 and the held configuration value are each
the end of a wide multiplexer. The patch therefore ORs a new term into each
changed register's old next state, which stays on its net, and builds the
new terms from register outputs and port buffers, whose names synthesis
keeps. The constant 1 of the scrambler's bit-0 load is a spare inverter on its
own tie.

=============================  ==============================================================
Item                           Value
=============================  ==============================================================
spares used                    34 gates and 1 flop in 14 of the 29 groups within reach of
                               the ring node, registers and probe generator (inv 3,
                               nand2 5, nor2 8, nand3 7, mux2 1, and2 2, or2 4, nor3 4,
                               dfrbp 1)
cells added, removed, resized  0, 0, 0, and 0 moved (sign-off frozen check)
flop of ``ERROR_SEEN``         ``spare_g79_dfrbp_0``, clock ``clknet_leaf_36_ring_clk``
                               (ungated, 5 sinks before), reset ``net9945`` (a buffered copy
                               of the ring domain's reset)
changed nets                   95: 90 routed again whole, 5 kept with a branch from
                               their driver, because their wiring uses Metal5
                               (``u_ring.reg_addr[0..2]``, ``u_ring.reg_write`` and the
                               buffer of ``ring_in_data[60]``)
sign-off ``nets_rerouted``     95, equal to the changed nets
scratch session                53,066 nets held as special wiring, 0 router violations
                               on the changed nets
whole layout after splicing    0 router violations, 0 antenna violations, no slew,
                               capacitance or fanout limit broken
stage run time                 under a minute for edit, scratch route, splice and checks
=============================  ==============================================================

What failed on the way
----------------------

* Branches first ran from the new pin to the nearest old pin of the net. The
  net's own via on that pin, held as another net's wiring, left the router's
  pin access without a point on 16 pins (DRT-0073). With the via's Metal1
  left out and its cut and Metal2 kept as obstructions, 12 spacing and
  short violations remained on two small input pins. Branches now start at
  the driver's output pin, which is long enough for a second via: 0.
* Held wires were first built from the wire's path shapes, which leave out
  the router's patches. The check of the spliced layout found 7 shorts on
  Metal3 and 7 spacing violations on Metal2 between rerouted and held nets,
  besides the branch violations above. Held wires are now built from the
  shape iterator, patches included, and with the driver as the branches'
  start the check found none.
* The spares were first chosen nearest the mean of each gate's connections.
  Six pins broke the slow corner's slew limit of 2.507 ns, by up to 0.57 ns,
  on ``m1_read_ok`` and ``m1_lost_read_n``, which a weak spare gate drove
  across 600 um. Minimizing the sum of the squared half perimeters left
  four (2.87 ns); the fourth power left none.
* The first reset net was that of the nearest ring-domain register with room
  for a load. It belongs to another branch of the reset trees, and sign-off's
  equivalence found the spare flop's reset different. The reset is now taken
  from the buffered copies of the net on which ``ring_lost[0]`` is reset.
* Sign-off's equivalence pairs registers by name, so the resynthesized
  ``u_regs.error_seen`` and the spare flop stayed unpaired and
  ``reg_rdata[16]`` differed. The reference netlist now names that register
  after the spare flop. Equivalence then passed against the resynthesized
  RTL, and the RTL check against the patched RTL.
* One intermediate choice, with the flop on ``clknet_leaf_41_ring_clk``,
  read -0.273 ns of hold at one endpoint in the flow's own timer. It was not
  followed up, since the next choice read +0.078 ns there and sign-off
  +0.087 ns.
* Spares were first taken from every group. Six gates of the node decode
  then sat beside the ring input buffers, 620 to 820 um from the nearest
  cell of the ring node. The stage now takes spares only from the 29
  groups whose centre lies within the spare reach (150 um) of a cell of the
  ring node, registers or probe generator.

New paths
---------

Slack in ``func`` at the slow corner (setup) and the fast corner (hold),
from sign-off's timing of the drive bus revision (release 1.1 run) and of
metal revision 1 (record run):

================================  ===========================  ===========================
End                               Drive bus revision           Metal revision 1
================================  ===========================  ===========================
``spare_g79_dfrbp_0/D``           (tied)                       +19.997, hold +0.388
``spare_g79_dfrbp_0/RESET_B``     (tied)                       recovery +35.935, removal +1.243
``u_regs.reg_rdata[16]/D``        +32.429, hold +0.285         +29.499, hold +0.451
``u_regs.reg_rdata[0]/D``         +32.293, hold +0.366         +30.396, hold +0.513
``u_regs.cfg_value_held[0]/D``    +34.333, hold +0.236         +31.166, hold +0.692
``u_probe.state[0]/D``            +5.456, hold +0.279          +5.451, hold +0.400
================================  ===========================  ===========================

The worst setup and hold of the block are unchanged: +0.924 ns at the slow
corner and +0.087 ns at the fast corner in every mode. In ``shift`` and
``capture`` the worst setup falls from +16.921 to +16.332 ns, on a path from
``ring_in_data[60]``, whose buffer now also drives the branch to the node
decode.

Masks and the stricter antenna deck
-----------------------------------

``make masks`` compares the two revisions' GDS layer by layer (flat XOR):

.. code-block:: text

   10  0  Metal2.drawing   4230616  4230891    632.279500  yes
   19  0  Via1.drawing     3171021  3171060      2.579500  yes
   29  0  Via2.drawing     1711967  1712106     12.826900  yes
   30  0  Metal3.drawing   1650911  1651835   3003.486850  yes
   49  0  Via3.drawing      933669   933899      9.963600  yes
   50  0  Metal4.drawing    215541   215956   3681.565000  yes
   verdict: 6 of 34 layers changed: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0,
   Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0

Metal1 gains 39 shapes, the landing pads of new vias on pins, with no change
of area. ``make antenna-strict`` ran the stricter copy of the kit's antenna
deck on metal revision 1's GDS in 12 minutes: ``verdict: no markers in 31
rules``. Nothing needed the allowance up to a ratio of 220.

Not checked
-----------

The spare flop is on no scan chain, so scan does not test its own fault
sites, and its output reaches scan capture only through ``reg_rdata[16]``.
The strict antenna deck was run on metal revision 1 and, earlier, on the
drive bus revision, not on the base revision.
