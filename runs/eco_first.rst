First drive bus revision
========================

The drive bus revision moves ``drv_valid``, ``drv_chain[1:0]`` and
``drv_data[63:0]`` from the upper west edge to the north edge, west of
x = 800 um, and tightens the drive input and probe output delays in
``func`` from 3.5 to 4.35 ns. It was made as an ECO with ``make eco`` on the
routed base database of ``make layout`` (RTL frozen at be8eca4), and its
constraints read the base ``func`` SDC and raise the two maximum delays.

The pins lie on Metal2 from x = 39.8 to 426.7 um at the base pitch of
5.86 um, in this order from west to east:

.. code-block:: text

   drv_valid drv_chain[1] drv_chain[0] drv_data[63] drv_data[62] ... drv_data[1] drv_data[0]

The order carries on from the west edge round the north-west corner, so
each bit stays next to its register in the column below. The 67 port
buffers were moved under their pins and legalized with every other cell
locked. The wires of the 134 nets on the moved pins and buffers were
destroyed, and the incremental global route and the detailed router wired
them again with no violation and no antenna violation.

No buffer was added and no cell resized, because the interfaces kept over
1.8 ns of setup slack and the extracted layout broke no slew, capacitance or
fanout limit. A first try ran ``repair_design`` and antenna repair on the
global routes of the whole design. It inserted 31 buffers (one
sg13g2_buf_16) and resized 8 cells on nets away from the drive and probe
paths, and bridged 58 untouched nets. Both steps were dropped, and the
script now stops if a limit or an interface delay is missed.

Worst slack in ns from the flow's timer on extracted wires, base layout
against the revision:

==========================  ==============  ==============  ==============
Interface and check         base, 3.5 ns    base, 4.35 ns   revision
==========================  ==============  ==============  ==============
drive in, setup, slow       +3.629          +2.779          +2.434
drive in, setup, fast       +4.388          +3.538          +3.404
drive in, hold, slow        +0.302          +0.302          +0.303
drive in, hold, fast        +0.093          +0.093          +0.093
probe out, setup, slow      +2.724          +1.874          +1.874
probe out, setup, fast      +4.039          +3.189          +3.189
probe out, hold, slow       +0.429          +0.429          +0.428
probe out, hold, fast       +0.134          +0.134          +0.133
==========================  ==============  ==============  ==============

The moved pins cost the drive inputs 0.35 ns at the slow corner. The port
buffers of most drive bits are hold delay cells, which now drive the wire
from the north edge down to the register column; the worst path,
``drv_data[7]``, spends 0.95 ns in its sg13g2_dlygate4sd3_1. The probe
outputs did not move.

Sign-off's own timing gives the probe outputs +1.920 ns of setup slack at
the slow corner (+3.305 fast). No drive input path is among its worst
paths, which stay where they were in the base (setup +0.893 ns, fast-corner
hold +0.010 ns).

Sign-off
--------

``signoff run signoff/dcal_eco.toml --only lock,logic,timing`` passed
first, in 4 minutes. The whole run,
``signoff run signoff/dcal_eco.toml --out build/signoff/dcal_eco --record``,
took 31 minutes (DRC 30 of them) and gave SIGNOFF PASS. Its frozen check
compares the layout with the base DEF, and its equivalence checks compare
the routed netlist with the base synthesized netlist and the RTL.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 107 s
   PASS  frozen       6 of 6 items passed, 212 s
           note: pins: frozen.except allows 67 changes
           note: placement: frozen.except allows 67 changes
   PASS  slack        42 of 42 items passed, 106 s
   PASS  rtl          7 of 7 items passed, 417 s
           note: not a full proof: 425 of 28750 compare points rest on 20000 random cycles (u_align.i_hh[10], ...)
   PASS  lvs          12 of 12 items passed, 618 s
   PASS  drc          3 of 3 items passed, 1831 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcal-eco: 30 passed; not applicable: rebuilt, levels, faults, record

================  ==========  ==========
Figure            Base        Revision
================  ==========  ==========
cells added                   0
cells resized                 0
cells moved                   67
nets rerouted                 134
wire length (m)   3.757       3.778
power (mW)        50.51       50.59
================  ==========  ==========

The rtl check rests partly on random cycles. For that reason
``make eco-equivalence`` also proves the routed netlist of the revision
equal to the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0, in one
minute), and it fails on a copy with the AND gate ahead of the
``drv_valid`` register turned into an OR. The script's own stop on the
interface slack was seen to fail on constraints with a 10 ns drive input
delay.

Not checked on the revision: the scan shift, the known-output bench and the
floorplan check, which ``make signoff`` runs on the base alone (the
floorplan check holds the base pin table), the stricter antenna deck, and
DRC density. The record figures of ``dcal-eco`` were written for the first
time, so nothing was compared.
