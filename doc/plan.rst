Pompano-DCAL block plan
=======================

Pompano-DCAL estimates the complex gain of each Doherty branch of a
four-chain small-cell transmitter, per envelope bin, while live traffic runs.
It sends Walsh-coded probe chips for all eight branches to the transmit
datapath, pairs each drive sample with the observation that the shared
receiver returns for it, subtracts the predicted traffic from the
observation, and correlates the residual with the probe chips of the observed
chain's two branches. Between captures an update engine turns the
correlations into exponentially weighted least-squares estimates, which
firmware reads over the register ring. The chip has one instance of the
block.

The block is one level, ``dcal``, in IHP SG13G2 at 115 MHz, with 16 SRAM
macros and about 31,000 standard cells. It is built three times: the base
revision with the pins below, the drive bus revision, a timing ECO on the
routed base database, and metal revision 1, a functional change made on the
spare cells of the drive bus revision in its metal and via layers. The
130 MHz grade, ``dcal130``, lays out metal revision 1's function afresh with
``clk`` at 7.69 ns. The ports, registers and ring protocol are specified in
the Pompano-DCAL interface reference.

Clocks, resets and modes
------------------------

==============  ===========  ===========================================================
Name            Value        Use
==============  ===========  ===========================================================
``clk``         8.70 ns      main domain: datapath, update engine, every macro
``ring_clk``    40 ns        register ring node and registers, asynchronous to ``clk``
``rst_n``       active low   resets the main domain
``ring_rst_n``  active low   resets the ring domain
==============  ===========  ===========================================================

Both resets are asserted asynchronously and released through a reset
synchronizer on their own clock. ``test_mode`` bypasses both synchronizers.

===========  =======================================  ===================================
Mode         Settings                                 Clocks
===========  =======================================  ===================================
``func``     ``test_mode`` = 0, ``scan_en`` = 0       ``clk`` 8.70 ns, ``ring_clk`` 40 ns
``shift``    ``test_mode`` = 1, ``scan_en`` = 1       both at 40 ns
``capture``  ``test_mode`` = 1, ``scan_en`` = 0       both at 40 ns
===========  =======================================  ===================================

Each reset alone leaves the other domain running. Every handshake crossing
has flops on both sides, and either reset clears both sides. The domain that
is not in reset clears its side synchronously, from a two-flop synchronized
copy of the other domain's reset, because an asynchronous clear in a running
domain would change the inputs of registers that drive macro pins inside
their setup window. The toggle synchronizers have four stages, two more than
that copy, so the clear always arrives before a toggle that the reset has
changed. A transfer in flight is therefore dropped whole and never delivered
in part or twice. The held data registers of a crossing take no reset.

Both resets must be held low for at least eight ``ring_clk`` periods
(320 ns, which is 37 ``clk`` periods). That covers the two-stage copy of the
reset on the slower clock plus the four-stage toggle synchronizers, with
margin.

After ``rst_n`` ends, an initial sweep writes zero to every word of the 16
macros. The two-port macros take 256 cycles in parallel and the estimate
macros 512. No sample pair and no memory request is accepted until the sweep
ends, so the estimates do not survive a main reset. Registers that drive
macro pins take no asynchronous reset.

After either reset ends, the ring node sends every main-domain register
again, followed by a load marker. The main domain refuses captures until the
marker has arrived, which the status bit ``LOADED`` shows. A ring reset
alone returns the ring registers to their reset values, and the resend
copies those values into the main domain. The resend goes in address order,
and its writes of ``DELAY``, ``BIN_SHIFT``, ``RHO_MAIN`` and ``RHO_PEAK``
count as settings writes, so every resend starts a clear of the sums, counts
and capture counts.

Data flow
---------

Probe generator
~~~~~~~~~~~~~~~

The generator drives ``prb_data`` and ``prb_en`` from registers. While the
``PROBE_EN`` register bit is 0, ``prb_en`` and ``prb_data`` are 0, the
scrambler state ``S`` (23 bits) holds ``SEED`` and the Walsh counter ``w``
(3 bits) holds 0. In each cycle with ``prb_en`` = 1 the chips are formed from
the current state, and then the state advances:

.. code-block:: text

   b0 = S[22] ^ S[17]
   b1 = S[21] ^ S[16]
   h(i) = parity(i & w)                   for branch i = 0 .. 7
   prb_data[2i]   = b0 ^ h(i)             I sign of branch i
   prb_data[2i+1] = b1 ^ h(i)             Q sign of branch i
   S = {S[20:0], b0, b1}
   w = w + 1

This is the PRBS-23 scrambler (x^23 + x^18 + 1) advanced two steps a cycle,
times Walsh code ``i`` of length 8. A sign bit of 1 means -1, so the chip
value is (1 - 2 I sign) + j (1 - 2 Q sign). Branch ``i`` = chain x 2 +
(0 main, 1 peaking). ``prb_en`` rises in the cycle after the main domain sees
``PROBE_EN`` = 1 and the sweep has ended. The chips driven in cycle ``t``
are those that the transmit datapath adds to the drive sample that it
presents in cycle ``t``, and the block records them with that sample. A
sample of a cycle with ``prb_en`` = 0 therefore carries the chips +1+j of
every branch. ``SEED`` is meant to be written while ``PROBE_EN`` is 0.

Pairing, alignment and binning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample pair at cycle ``t`` is the observation presented in cycle ``t``
with the drive sample presented in cycle ``t - D``, where ``D`` is the
``DELAY`` register (0 to 15). The pair is valid when ``obs_valid`` was 1 in
cycle ``t`` and ``drv_valid`` was 1 in cycle ``t - D``. Its chain is that
drive sample's ``drv_chain``. The chips of the pair are the chips of cycles
``t - D + 1`` (early), ``t - D`` (on time) and ``t - D - 1`` (late), counted
in cycles whatever the valids were.

The bin of a pair comes from the main drive of its drive sample
(``mI`` = ``drv_data[15:0]``, ``mQ`` = ``drv_data[31:16]``, signed):

.. code-block:: text

   envelope = mI*mI + mQ*mQ                 32 bits unsigned
   bin      = min(63, envelope >> BIN_SHIFT)

Traffic canceller
~~~~~~~~~~~~~~~~~

The canceller reads the main and peaking on-time estimates of (chain, bin)
from ``est0`` and ``est1`` at word ``chain x 64 + bin``, and uses the top 16
bits of each component: ``g = G >> 8`` (floor), where ``G`` is the 24-bit
estimate. With the drive components ``mI``, ``mQ``, ``pI`` (bits 47:32) and
``pQ`` (bits 63:48), and the observation ``oI`` = ``obs_data[13:0]`` and
``oQ`` = ``obs_data[27:14]`` (signed):

.. code-block:: text

   predI = (mI*gmI - mQ*gmQ + pI*gpI - pQ*gpQ) >>> 12
   predQ = (mI*gmQ + mQ*gmI + pI*gpQ + pQ*gpI) >>> 12
   rI = clip(oI - predI, -32767, 32767)
   rQ = clip(oQ - predQ, -32767, 32767)

``>>>`` is an arithmetic shift (floor). Each complex product uses three real
multiplies of 16-bit operands, whose exact result equals the four-multiply
form above. The residual is clipped symmetrically, so the lane product below
fits 17 bits even for a residual of (-32,768, -32,768).

Correlator lanes and hit counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` = branch x 3 + tap, with branch 0 main and 1 peaking, and tap 0
early, 1 on time and 2 late. For a pair of chain ``c`` the lane takes the
chip ``(cI, cQ)`` of branch ``c x 2 + branch`` at its tap and accumulates
the residual times the conjugate chip into word ``c x 64 + bin`` of its I
and Q memories:

.. code-block:: text

   pI = rI*cI + rQ*cQ
   pQ = rQ*cI - rI*cQ
   A_I[c][bin] += pI
   A_Q[c][bin] += pQ

The hit memory holds the count ``H[c][bin]`` of accumulated pairs. A pair is
accumulated only while ``H`` < 32,767, counting every earlier pair, and then
``H`` and all six lanes change together. A pair that finds ``H`` = 32,767 is
skipped in every lane and counted in ``CAP_SKIPS``. Sums therefore stay
within 32,767 x 65,534 < 2^31 and never wrap.

Each accumulate is a read, an add and a write. The read address is
registered at the macro, the read data is captured next to the pins, the sum
is registered, and the write comes from that register a cycle later. A
pair's write lands three cycles after its read, so each lane compares the
address with those of the three previous pairs and forwards the newest
matching sum. The macro model does not show a read and a write of one
address in one cycle, so the lane asserts in simulation that such a read is
always replaced by a forwarded sum. The hit counter uses the same scheme, one
stage ahead of the lanes, so its accept decision reaches every lane through
a register.

Captures
~~~~~~~~

A capture is a run of valid pairs of one chain. A new capture starts with a
valid pair while ``RUN`` = 1, ``HOLD`` = 0, ``LOADED`` = 1, the sweep has
ended, and no clear, settings change, drain or update is pending or running.
The capture ends in the first cycle that has no valid pair, or whose pair
has another chain, or in which ``RUN``, ``HOLD`` or ``LOADED`` leaves the
values above. It also ends right after its ``MAX_LENGTH``-th pair
(0 means 65,536). A capture that already holds ``MAX_LENGTH`` pairs or more
when a smaller value arrives ends after its next pair. A pair that ends a capture by its chain starts the next
capture at once if a new capture may start in that cycle. The end of a
capture of chain ``c`` adds one to that chain's capture count.

Every pair of a capture is accumulated or skipped at the cap. Every other
valid pair from the end of the initial sweep on is dropped and counted in
``DROPS``.

A capture count is 8 bits and wraps. When the end of a capture brings a chain's count
to ``CAPTURES`` or above (0 means never), an update of that chain is due. The count is compared
before it wraps, so an end that takes it from 255 to 0 makes the update due for any ``CAPTURES``
but 0. From that cycle on no pair is accepted, including the
pair that ended the capture by a change of chain. The lane pipelines drain
for a fixed 16 cycles, so every accepted pair has been written, and the update
engine then runs for that chain. With ``HOLD`` = 0, when the capture that makes
an update due ends in cycle ``t`` (the cycle of its ``MAX_LENGTH``-th pair, or
else the first cycle that adds no pair to it), the first pair that can be
accepted again is that of cycle ``t + 18 + UPDATE_CYCLES``: ``t + 1,066``, or
``t + 1,328`` in the derivative. An update that is due while ``HOLD`` = 1
waits until ``HOLD`` returns to 0. An update that has started always
finishes.

A write of ``DELAY``, ``BIN_SHIFT``, ``RHO_MAIN`` or ``RHO_PEAK`` takes
effect at the next capture boundary, at once if no capture is active, and
after any update that is due. A settings change that waits for an update
takes its values and starts its clear in the cycle after the update ends, with
no second drain. The new values are taken when the clear starts, after the 16-cycle drain,
and the clear of every accumulator, every hit count and every capture count
takes 256 cycles, so no update mixes two settings. The observation presented
for edge ``e`` is paired by the ``DELAY`` in force after edge ``e + 1``. A write that arrives
during a clear starts another drain and clear. The write starts a clear
even when the value is unchanged. The estimates and weights are kept,
because they do not depend on these settings. The other registers take
effect as soon as the main domain receives them, and ``LAMBDA`` is read when
an update starts.

Update engine
~~~~~~~~~~~~~

The update is exponentially weighted least squares with forgetting factor
``λ`` = ``LAMBDA`` / 2^16. For each bin of the chain, with ``n`` = ``H``
hits and lane sums ``A``, it first forms the weight

.. code-block:: text

   W_new = λ W_old + n

and then, for each lane and component, with ``|chip|^2`` = 2 and ``ρ`` the
programmed reciprocal of the chip amplitude of the lane's branch
(``RHO_MAIN`` for lanes 0 to 2, ``RHO_PEAK`` for lanes 3 to 5):

.. code-block:: text

   g_new = g + (ρ A - 2 n g) / (2 W_new)

The stored estimate is then the branch gain in observation LSB per drive LSB,
which is what the canceller multiplies by the drive. A bin with ``n`` = 0
keeps its estimates, and its weight decays. When ``W_old`` is zero (the first
update after the sweep) the old estimate is taken as zero, so the update
gives ``ρ A / (2 n)`` directly. The engine clears the sums and counts of each bin after reading them, and
the chain's capture count is cleared when the update ends. Its exact integer form is given below under
Number formats.

One reciprocal of the weight mantissa per bin gives both coefficients, so
each lane component needs two multiplies, 24 per bin, shared by two
pipelined multipliers. Each estimate macro takes four accesses per bin (two
reads, two writes), in parallel over the three macros. A chain must finish
within 1,500 cycles from the engine's start to its end, which the register
``UPDATE_CYCLES`` reports.

Units and size
--------------

=======================  ===============  ===================  ==============
Unit                     Module           Planned cells        Synthesized
=======================  ===============  ===================  ==============
probe generator          ``dcal_probe``   500                  138
alignment and binning    ``dcal_align``   3,500                4,424
traffic canceller        ``dcal_cancel``  8,000                9,527
correlator lanes (6)     ``dcal_lane``    7,800                9,700
hit counter              ``dcal_hits``    700                  390
update engine            ``dcal_update``  6,000                9,089
ring node and registers  ``dcal_ring``,   3,500                3,312
                         ``dcal_regs``
capture control          ``dcal_ctrl``    1,000 with the rest  1,596
wrappers and glue        ``dcal``                              820
sum of the units                          31,000               39,024
flat netlist                                                   38,461
=======================  ===============  ===================  ==============

The counts by unit come from a synthesis of the frozen RTL that keeps the
hierarchy for the count alone, at 8.70 ns with every register kept. The
layout takes the flat netlist, which shares logic across the unit
boundaries and has 38,461 cells, the figure ``synth_cells`` of every whole
sign-off since the RTL freeze (first recorded at commit 31af86e in the run
table). The number of taps per branch sets the size and may be 2 or 3, but
the 16 macros of the plan exist only at 3 taps, so the block is built with
3. At that setting the block needs about 38,500 cells, which is the planned
size from here on. The overrun lies in the
multipliers: the kit has no full-adder cell, so every adder maps to
exclusive-OR and AND-OR-invert gates, and the update engine's two
multipliers alone take about 3,700 cells.

Number formats
--------------

======================  ==========================================================
Quantity                Format
======================  ==========================================================
drive component         16-bit signed, drive LSB
observation component   14-bit signed, observation LSB
residual                16-bit signed, clipped to ±32,767
lane sum ``A``          32-bit signed
hit count ``H``         16-bit unsigned, at most 32,767
estimate ``G``          24-bit signed, ``g = G / 2^20`` observation LSB per drive LSB
weight ``W``            IEEE 754 binary32, sign 0, no subnormals
``LAMBDA``              16-bit unsigned fraction, ``λ = L / 2^16``
``RHO_*``               16-bit unsigned fraction, ``ρ = P / 2^16`` per drive LSB
======================  ==========================================================

An estimate word is 64 bits: ``G`` of I in bits 23:0, ``G`` of Q in bits
47:24, and a half of the weight in bits 63:48. ``est0`` words hold the upper
half ``W[31:16]``, ``est1`` words the lower half ``W[15:0]``, and ``est2``
words hold zero there. The engine reads the weight from the on-time words of
``est0`` and ``est1`` in parallel. A weight whose exponent field is zero is
taken as zero, and bit 31 is ignored on reading and written as 0.

=========  ===============================  ==================
Macro      Words 0 to 255                   Words 256 to 511
=========  ===============================  ==================
``est0``   main on time (lane 1)            main early (lane 0)
``est1``   peaking on time (lane 4)         peaking early (lane 3)
``est2``   main late (lane 2)               peaking late (lane 5)
=========  ===============================  ==================

Within each half the word is ``chain x 64 + bin``.

The update of one bin, in exact integer arithmetic (unbounded intermediate
values, ``floor`` toward minus infinity):

.. code-block:: text

   W_new = trunc(L * W_old / 2^16 + n)     exact value, truncated to binary32
                                           (toward zero; below 2^-126 gives 0)
   if n == 0:
       keep G of every lane
   else:
       m  = 2^23 + fraction(W_new)         24-bit mantissa
       E  = exponent field of W_new        at least 127, because W_new >= 1
       R  = floor(2^40 / m)                17 bits, 2^16 < R <= 2^17
       k  = E - 109
       (C2m, s2) = norm(2 * n * R)
       for each lane:
           (C1m, s1) = norm(16 * P * R)    P of the lane's branch
           G0 = 0 if W_old == 0 else G
           T1 = A * C1m * 2^s1
           T2 = G0 * C2m * 2^s2
           G  = clamp(G0 + floor(T1 / 2^k) - floor(T2 / 2^k), -2^23, 2^23 - 1)

   norm(x): if x < 2^16 then (x, 0) else (x >> (len(x) - 16), len(x) - 16)

``len(x)`` is the number of bits of ``x``. This follows from
``1 / (2 W) = 2^(149 - E) / m`` and ``g = G / 2^20``. Note that
``|floor(T2 / 2^k)|`` never exceeds ``|G0|`` + 1, because ``n <= W_new``, so
only the first term can overflow, and the clamp then decides.

Memories
--------

=======================================  ===================================  ========
Instances                                Macro                                Address
=======================================  ===================================  ========
``acc_i``, ``acc_q`` of lanes 0 to 5     RM_IHPSG13_2P_256x32_c2_bm_bist      chain x 64 + bin
hit memory                               RM_IHPSG13_2P_256x16_c2_bm_bist      chain x 64 + bin
``est0``, ``est1``, ``est2``             RM_IHPSG13_1P_512x64_c2_bm_bist      see above
=======================================  ===================================  ========

Each macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1, the
BIST inputs to 0 and the bit masks to ones, and writes whole words. Port A
of a two-port macro reads and port B writes. The users of the estimate
macros never overlap: the sweep runs alone after reset, the canceller reads
only during captures, the update engine only between them, and firmware only
while the block is drained.

Floorplan
---------

The die is a 3:2 rectangle, width to height, with the core inset by 20 um.
Its size follows from the measured standard-cell area, scan flops included:

.. code-block:: text

   core area = (cell area + 1.663 mm^2 of macros) / 0.56

The first estimate of 0.70 mm² of cells gave a die of 2,568 by 1,712 um.
The stitched scan netlist of the full RTL measures 0.800 mm², so the core is
(0.800 + 1.663) / 0.56 = 4.398 mm² and the die is 2,619 by 1,746 um, with the
core from (20, 20) to (2,599, 1,726). The outline is fixed at RTL freeze.
Every macro pin lies on one long edge on Metal2, and macros block Metal1 to
Metal4, so every macro faces its pins into a channel that holds the logic
that uses them. Positions are lower-left corners in um.

===================================  ================================  ===================================  =============================================================================
Region or macro                      Position                          Orientation                          Holds
===================================  ================================  ===================================  =============================================================================
observation band                     x 20 to 825, y 20 to 183                                               observation port registers and delay
``est1``                             (40, 183)                         MX, pins north
canceller channel                    x 20 to 825, y 375 to 897                                              canceller
``est0``                             (40, 897)                         R0, pins south
front end                            x 20 to 825, y 1,089 to 1,726                                          drive port registers (north-west corner), alignment, binning, probe generator
lane pairs, column A (lanes 0 to 2)  x 964, y 40, 450 and 860          Q macro MX, I macro R0 256.97 above  a 120 um lane channel between them
lane pairs, column B (lanes 3 to 5)  x 1,766, same rows                same
update band                          x 924 to 2,469, y 1,254 to 1,532                                       update engine, hit counter
``est2``                             (924, 1,532.34)                   R0, pins south
hit memory                           (1,760, 1,586.71)                 R0, pins south
east strip                           x 2,469 to 2,599                                                       ring node, registers, crossings
===================================  ================================  ===================================  =============================================================================

The added height over the first estimate went to the canceller channel, the
front end and the update band, and the added width to the east strip. The
top row ends at 1,723.68 um on the site grid, which sets the heights of
``est2`` and the hit memory. Macro heights are 136.97 um (two-port) and
191.34 um (estimate). The residual broadcast runs from the canceller channel
east through the 139 um gap between x 825 and 964 into the lane channels,
with a register at each lane's input. Lane read data reaches the update
engine over a shared 64-bit bus through the 99 um gap between the columns.
Both gaps also carry the update engine's links to ``est0`` and ``est1``, so
their placement density is capped at 40% to leave routing room. The gap
beside ``est0`` is the only way on Metal2 to Metal4 between the canceller
channel and the front end. At 99 um wide, global routing overflowed there by
up to 3 tracks on 13 gcell edges, so both lane columns stand 40 um further
east than first planned, which narrows the east strip to 130 um. Metal5 and
TopMetal1 are free for signals over the macros except where the grid uses
them.

Pins
~~~~

============================  =========================  ==================================
Group                         Edge                       Note
============================  =========================  ==================================
drive                         west, upper half           registers in the north-west corner
probe                         west, below the drive bus
observation                   south, west part
ring                          east
``clk``, ``rst_n``            north, middle
``ring_clk``, ``ring_rst_n``  east
test and scan                 north, east part
============================  =========================  ==================================

The north edge west of x = 800 um carries no pin, and the front end keeps
placement density below 50%, so that the drive bus revision can bring the
drive bus there and buffer it.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, Metal5 straps across the core and over each macro,
and TopMetal1 straps as the block's supply pins. TopMetal2 belongs to the
top. A macro's Metal4 supply stripes run across its whole width, with
``VDD!`` only in the band next to the pin edge and ``VDDARRAY!`` in the
array band, so every macro gets at least one VDD strap in each band (the
bands swap sides under MX) and VSS straps anywhere across it. Static drop is
limited to 3% per rail of the block's supply pins.

Clock
~~~~~

The clock enters at the north edge between ``est2`` and the hit memory. One
balanced tree serves about 6,000 flops and 29 macro clock pins, in clusters
of 8 at most, which is the kit's fanout limit. ``ring_clk`` has its own tree
in the east strip.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses mux-D scan flops swapped in after the floorplan, and eight
chains stitched by location after the first global placement. Chains 0 to 6
hold ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain mixes
clocks, and no chain ends on a synchronizer's first stage. Each chain
starts and ends at the free flops nearest its own scan pins, because a long
wire on a port net is timed in the Liberty models from an ideal input and
reads there up to 25 ps better than in the block. Clock gates
(sg13g2_slgcp_1 behind the clock gate wrapper) take ``scan_en`` on their test
enable. The gated groups are the delay line, each lane, the canceller, the
update engine and the register banks.

Timing budgets
--------------

Slow corner (1.08 V, 125 C), 5% derates early and late, 0.26 ns setup and
50 ps hold uncertainty. Hold is also met at the fast corner.

====================================  =============================================  ==========================================================
Path                                  Budget                                         Plan
====================================  =============================================  ==========================================================
drive pin to port register            8.70 - 3.5 - 0.26 = 4.94 ns                    register within 300 um of the pin
drive pin to port register, revision  8.70 - 4.35 - 0.26 = 4.09 ns                   north pins within 500 um of the same registers
observation pin to register           4.09 ns                                        register at the south edge
probe register to pin                 4.94 ns, revision 4.09 ns                      register at the west edge
ring pins                             40 - 16 - 0.26 = 23.7 ns                       registers in the east strip
``est`` read to capture register      clock to output 6.42 to 6.59 ns, 6.92 derated  register within 100 um, no logic
``acc`` read to capture register      5.25 to 5.40 ns, 5.67 derated                  register next to the pins
flop to macro input                   setup up to 0.85 ns, hold 0.85 to 1.38 ns      about 0.7 ns of hold delay per input at the slow corner
accumulate loop                       one cycle                                      about 4 ns of logic in the lane channel
====================================  =============================================  ==========================================================

Hold into the macros binds at the slow corner, so about 0.7 ns of delay (one
dlygate4sd3_1) is planned per macro input, with room for 900 to 1,800 delay
cells in the channels. The multipliers of the canceller and the envelope
squarers are pipelined in two stages each, so that no path in the RTL needs
more than about 6 ns at the slow corner before placement.

Hold is repaired three times: after the clock tree and after global routing
on estimated wires, each with 0.1 ns of margin, and once more on the routed
design. The last repair reads the extracted wires at each corner as
sign-off does (the kit's rules at nominal, with 12% more capacitance at the
slow corner and 12% less at the fast one) and keeps 0.05 ns of margin above
the 50 ps uncertainty. A margin of 0.09 ns took 1,525 more hold buffers and
put the routed design over the utilization that the floorplan check allows. Detailed routing alone took about 90 ps of the fast
corner's hold margin on the short paths into ``est0`` and ``est1``, which
the earlier repairs could not foresee. The same repair takes setup up to
1.0 ns of margin as its timer reads it, which is up to 0.18 ns below
sign-off, because a change upstream (new scan chains were one) moves the
worst placed paths by up to 0.15 ns. The block aims at +30 ps of hold at
the fast corner in sign-off, because hold inside a block reads a few ps
worse in flat timing at the top than alone.

The block is one level, so no flat timing across a hierarchy is needed.

Spare cells
-----------

A metal-only change may use only cells that are already placed, and wires.
The base layout therefore carries groups of spare cells, so that a fix of up
to about 20 gates and 4 flops in any unit can be made in the metal layers.

Mix
~~~

The mix follows the fixes that this block is likely to need. Control fixes
in the capture control, the register banks and the ring node need 2- and
3-input gates of both polarities and inverters. A changed select or enable
needs a multiplexer, a comparison, parity or count bit needs an exclusive-OR,
and a fix whose wires are long needs a buffer. The netlist's most frequent
gates, the AND-OR-invert and OR-AND-invert cells of the adders, are made from
two or three of these. The flop is sg13g2_dfrbp_1, with an asynchronous
reset like the block's own registers and without scan, because the spares
are added after the chains are stitched and stay off them.

Two kinds of group alternate over the grid like the squares of a
chessboard, each with five gates and a flop:

======  ======================================================================
Kind    Cells (sg13g2\_)
======  ======================================================================
A       inv_1, nand2_1, nor2_1, nand3_1, mux2_1, dfrbp_1
B       buf_1, and2_1, or2_1, nor3_1, xor2_1, dfrbp_1
======  ======================================================================

Every input is tied low by tie cells of the group's own (sg13g2_tielo), the
flops' clock and reset pins included, so that no spare switches, every
spare flop is held in reset, and the clock trees carry no spare. Kind A has
14 inputs and kind B 13, so the kit's fanout limit of 8 gives each group two
tie cells. Outputs are left open. A fix that uses a spare flop connects its
clock pin to a nearby leaf net of the tree that drives fewer than 8 sinks.
Spare flops on the clock tree were tried, and they cost 1.5 mW more at the
workload than tied ones, through a larger tree (run record "Spare cells").

Number and place
~~~~~~~~~~~~~~~~

Every standard cell must lie within 150 um of a group's centre (the reach).
On a square grid of pitch ``p`` the farthest point lies in the middle of a
square, ``p / √2`` from its four corners, so a pitch of 200 um gives 141 um
and leaves 9 um for legalization, which moves a group's cells by a few um.
The grid is centred on the core, 13 centres by 9. A centre on a macro or its
keep-out moves to the nearest free point of a row, and one that then lies
within half a pitch of an earlier centre is dropped. Centres keep 30 um
above and below every macro's keep-out, because the registers that capture
the macros' outputs sit along the pin edges, and 10 um (half a group's
width) from the ends of rows and the sides of keep-outs. The flow then aims
at 140 um, and every cell that the grid leaves farther away gets a group of
its own at the nearest free point.

===========================  =============================================
Figure                       Value
===========================  =============================================
groups                       93 (91 from the grid, 2 for cells out of reach)
kinds                        45 of A, 48 of B
spare cells                  558, 1.06% of the 52,822 placed cells
tie cells                    186
area with the ties           10,700 um², 0.24% of the core
farthest standard cell       140.6 um from a group
===========================  =============================================

A unit reaches every group within 150 um of any of its cells. The gates and
flops within reach of each unit in the base layout are:

=========================  =====  =====
Unit                       Gates  Flops
=========================  =====  =====
probe generator            30     6
alignment and binning      170    34
traffic canceller          165    33
correlator lanes, fewest   35     7
hit counter                50     10
update engine              220    44
ring node                  75     15
registers                  120    24
capture control            140    28
=========================  =====  =====

The probe generator, the smallest unit, reaches six groups, so every unit
can take a fix of 20 gates and 4 flops.

Flow
~~~~

The groups are made in the final placement pass, after global placement and
before legalization, which finds their sites among the placed cells. Every
spare and tie cell is then fixed in place, so that no later legalization
moves it (after the clock tree, in the repairs of global routing and of the
routed design, in the drive bus revision). The gates, the ties and the tie
nets are dont_touch, so that no repair sizes, removes, merges or buffers
them. The flops are left without dont_touch, as a spare flop on the clock tree
must be, since the tree builder stops on a register of its tree that it may
not touch. Tied, they have no timing path, and nothing in the flow sizes or
removes them, which the spare map checks.

``make spare-map`` writes the spare map of each revision (group, cell,
master and position) from the final layouts, and sign-off holds it to the
committed copies, ``doc/spares_base.txt`` and ``doc/spares_eco.txt``. It fails if a group does not hold one kind with its
inputs on its own ties and its outputs open, if a standard cell other than
fill lies beyond the reach, if a unit reaches fewer than 20 spare gates or 4
spare flops, or if a spare of the placed design has changed its master or
place. It then must fail on a copy of the base layout without one group.
The floorplan check counts the spares apart from the design's cells, as it
counts fill, so that utilization stays the design's own. The drive bus
revision keeps every spare where the base has it, which its frozen
placement check confirms.

Metal revision 1 connects spares by wires alone, and its ECO script writes
the list of the spares it uses, one line for each signal pin with its net and
what the spare now serves. ``make spare-map-m1`` holds each listed spare to
that list (master, place and the net of every pin) and every other spare to
the rules above. It fails on a spare that drives a net or has an input off
its group's ties without being listed, on a listed cell that is no spare and
on a listed pin that is on another net. A tie of a group with a used spare may
be left without loads. The map marks each used spare with what it serves and
counts only free spares in each unit's reach, while the minimum of 20 gates
and 4 flops, a property of the placement, is still checked on all of them.
The target then must fail on a copy of the list without the first spare it
names. ``tests/cases/spare_m1.py`` makes such a change by hand on the drive
bus layout, with its list, to try the check without the ECO.

RTL freeze
----------

The RTL was frozen at commit be8eca4, once the testbench passed on it with
90% line and branch coverage and the mutant check met its bars. From then on
an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline was derived from the stitched scan netlist
of that RTL and is fixed:

===========================  ==========================
Figure                       Value
===========================  ==========================
die                          2,619 by 1,746 um
die area                     4,572,774 um²
core                         (20, 20) to (2,599, 1,726)
utilization after scan       56.2%
utilization after placement  56.8%
===========================  ==========================

The utilization figures are those of the project's floorplan check and the
flow's own report, over the core, macros included.

Drive bus revision
------------------

The revision moves the drive bus to the north edge, west of x = 800 um, and
tightens the drive input and probe output delays to 4.35 ns. RTL, clock
tree, macros and every other pin stay unchanged, and at most 600 standard
cells are added or moved. It is a script on the routed base database, with
its own sign-off configuration, which includes the same limits and adds a
frozen table and named port entries for the tighter delays.

Metal revision 1
----------------

Metal revision 1 makes three changes, given in the interface reference
under Metal revision 1, on the final layout of the drive bus revision, the
revision that the top integrates. Every base layer stays as it is.

=========================  ====================================================================  =================================================================
Change                     Reason                                                                Cells
=========================  ====================================================================  =================================================================
scrambler loads ``SEED``   with ``SEED`` = 0 the PRBS-23 state loads 0 and stays there, so the   one spare inverter on a tie gives a constant 1 for the state's
with bit 0 forced to 1     chips are bare Walsh codes of length 8, which repeat every 8          bit-0 load
                           cycles and correlate with periodic traffic
``ERROR_SEEN`` in          firmware that does not check every response can see that one was      one spare flop on ``ring_clk`` and gates for the set, the clear
``RING_LOST`` bit 16       refused, and see the next one without a ring reset, which would       and bit 16 of the read data
                           resend ``CTRL`` = 0 and stop the block
``ID`` reads 0xDCA10101    the low byte gives the metal revision                                 gates for bit 0 of the read value at index 0
=========================  ====================================================================  =================================================================

A zero detect on the scrambler state would also keep it from sticking, and
would leave the seed's bit 0 free. It needs a 23-input NOR and a gate on
the load, about 12 gates of the spare mix, while the probe generator reaches
30 spare gates in all, and the forced bit needs one.

The read value at index 0 is shared by register reads and by the resend of
the registers after a reset, whose last step, the marker, carries index 0.
The change to ``ID`` therefore also sets bit 0 of the held configuration
value in the marker step. The main domain ignores the marker's data, so
nothing else changes.

The spare flop of ``ERROR_SEEN`` has its clock on a leaf net of the ring
clock tree that reaches ``ring_clk`` through buffers alone, since a leaf
behind a clock gate does not run in the cycle in which an error response is
placed. Its reset joins the ring domain's reset net. It is on no scan chain:
its own fault sites are not tested by scan, and its output is seen by scan
capture only through bit 16 of the register read data.

The change is made as an ECO, as the drive bus revision was. RTL, model,
testbench and scripts of release 1.1 stay as they are, so that the base and
drive bus revisions are rebuilt exactly. The change to RTL, model and
testbench is a patch that make applies to a copy. The ECO stage reads the
drive bus revision's final database, adds the patch logic on spares within
reach of the changed registers, and routes only the changed nets on Metal2
to Metal4, with every other net held, so that Metal5 and TopMetal1 do not
change. No cell is added, removed, resized or moved. The spares come from
the groups within the spare reach of the ring node, the registers and the
probe generator, the units whose registers change. Of their 29 groups the
change uses 14: 34 gates and one flop (run record "Metal revision 1").

130 MHz grade
-------------

The 130 MHz grade, ``dcal130``, is made for a top that runs its transmit
datapath, and with it ``clk``, at 130 MHz. It has the function of metal
revision 1 (that revision's patched RTL) and its outline, pins, pin shapes
and pin order, so that it drops into the top's floorplan in metal revision
1's place. ``clk`` has a period of 7.69 ns. Every other target is the drive
bus revision's, among them the 40 ns ring and scan clocks, the port budgets
of 4.35 ns, the outline of 2,619 by 1,746 um and the update bound of 1,500
cycles.

The grade is a new layout from synthesis, with base layers of its own and
release 1.1's spare plan (Spare cells), every spare free. Its flow is the
drive bus revision's, with the same pin table and constraints, and adds net
repair at placement and the useful skew below. The locked
limits of the grade hold only the die area, which another rectangle of the
same area would also meet, so sign-off's frozen check holds the ports, pins,
pin order and outline to metal revision 1's final layout. The pin order is
``doc/pins_eco.txt``, 265 pins with 64-bit ring flits.

``ID`` reads 0xDCA10101, as in metal revision 1, because ``ID`` names the
function and not the mask set. A later metal change of either part takes a
low byte that no other mask set has used. The resets keep their minimum
length of eight ``ring_clk`` periods (320 ns, 42 periods of the grade's
``clk``). The testbench is release 1.2's unchanged, and it judges the grade
on its RTL and on its final netlist.

Budgets
~~~~~~~

A period shorter by 1.01 ns takes 1.01 ns from every setup slack of release
1.2 before anything else changes. The budgets below follow from release
1.2's figures and from the macro timing under Timing budgets. The measured
columns give the worst setup slack of each row in ns at the slow corner, with
5% derates, 0.26 ns of uncertainty and the scan flops in place, from the
grade's flow at commit e30c8cc. First placement has ideal clocks, with nets
driven and sized by placement. The final layout is timed with sign-off's
slow-corner parasitics by the flow's own timer, which reads up to 0.18 ns
below sign-off.

========================================  ===================================================  ===============  ============
Path                                      Budget at 7.69 ns                                    First placement  Final layout
========================================  ===================================================  ===============  ============
``est`` read to ``u_cancel``              7.69 - 0.26 - 6.92 = 0.51 ns for setup and wire      +0.193           +0.233
``est`` read to ``u_update``              0.51 ns for setup and wire                           +0.178           +0.383
firmware read data                        +0.924 - 1.01 = -0.09 ns                             +1.526           +0.708
``acc`` read to capture register          7.43 - 5.67 = 1.76 ns for setup and wire             +1.495           +1.384
flop to ``est`` input                     7.43 - 0.85 = 6.58 ns, bound by hold                 +5.107           +4.488
flop to ``acc`` input                     6.58 ns, bound by hold                               +5.943           +5.360
drive pin to port register                7.69 - 4.35 - 0.26 = 3.08 ns, slack +2.283 - 1.01    +2.348           +1.332
probe register to pin                     3.08 ns, slack +1.714 - 1.01                         +2.459           +2.108
observation pin to register               3.08 ns, slack +2.575 - 1.01                         +2.002           +1.275
canceller stages (``u_cancel``)           7.43 ns, about 0.4 ns of it scan flop setup          +0.211           +0.421
alignment and squarers (``u_align``)      7.43 ns                                              +0.230           +0.403
accumulate loop (``u_lane``)              7.43 ns                                              +0.354           +0.419
update engine (``u_update``)              7.43 ns                                              +0.276           +0.433
hit counter, control, registers, probe    7.43 ns                                              +0.759           +0.583
========================================  ===================================================  ===============  ============

The ``est`` rows count every register that a macro output reaches, 256 in
the canceller and the update engine together. The register rows give the
worst path from any flop into the unit's flops, and the last row the worst of
the four units. The ring budgets stay at 23.7 ns.

A stage that misses 7.69 ns at first placement, with ideal clocks, the scan
flops' setup and no skew, is cut in the RTL before any skew is planned. None
missed, so the RTL is metal revision 1's unchanged (run record "130 MHz
grade, first placement"). A scratch run of the same stages without net
repair at placement missed on one path only, ``u_cancel`` ``gm_q[0]`` to
``m2_lo[24]`` in the canceller's 8 x 17 multiply, at -0.180 ns. It spent
1.2 ns in the first two inverters of the fanout of ``gm_q[0]``, which no
repair had buffered yet.

Release 1.2's worst path, the firmware read data from ``u_ctrl.read_wait[0]``
to ``u_ctrl.mem_rdata[9]``, ran through the select decode, a chain of nine
buffers that synthesis built for the select's fanout to 64 multiplexer bits,
and a nand3_1 driving a long wire (1.42 ns). It would miss 7.69 ns by about
0.09 ns. With nets driven and sized at placement the select reaches the bits
through two buffers, in 0.9 ns instead of about 2.5 ns, while the long-wire
stage remains (1.38 ns). Since the RTL is unchanged, the capture cycle is
exactly metal revision 1's. Sign-off's RTL and equivalence checks compare
the grade's netlist with metal revision 1's RTL and with the grade's
synthesis.

Useful skew
~~~~~~~~~~~

At 8.70 ns the ``est`` read left 1.52 ns for setup and wire, at 7.69 ns only
0.51 ns, and its capture registers already sit within 100 um of the pins
with no logic in the path. The grade therefore clocks the three estimate
macros earlier. Once the clock tree is built and before it is repaired, the
clock pin of each macro is moved from its leaf net to the tree net one level
nearer the root, through buffers alone, so that the macro reads about
0.3 ns earlier. The time is taken from the paths from the flops into the
macros' inputs. These are bound by hold at the slow corner and keep about
5 ns of setup slack.

A clock later by 0.3 to 0.5 ns at the capture registers would take 0.32
to 0.53 ns, derated, from the paths that leave them. One is the canceller's
``gm_sum`` into its 8 x 17 multiply, and the canceller's stages keep
+0.211 ns at first placement. The other is scan shift, where every delayed
flop takes its scan input from an undelayed neighbour, and release 1.2's
hold of +0.087 ns at the fast corner would turn negative.

Skew is taken only where a timing run at 7.69 ns leaves each receiving end
1.05 times the skew plus 0.1 ns, that is, the macros' inputs in setup and
the capture registers in hold. The target is 0.4 ns. Hold is repaired after
the move at both corners. The flow's constraints leave ``scan_en`` and
``test_mode`` free, so the shift paths are repaired with the functional
ones, and sign-off times hold in every mode. On the built
tree of commit e30c8cc, with placement parasitics and before repair, the
receiving ends allowed 1.951 ns, and the largest skew taken, 0.297 ns,
needed 0.412 ns (run record "130 MHz grade, useful skew"):

============  =======================  =====================  ==================  ==========
Macro         Leaf net                 Tree net               Clock arrival (ns)  Earlier by
============  =======================  =====================  ==================  ==========
``u_est0``    ``clknet_leaf_115_clk``  ``clknet_7_4_0_clk``   1.951 to 1.678      0.274 ns
``u_est1``    ``clknet_leaf_105_clk``  ``clknet_7_3_0_clk``   1.950 to 1.662      0.288 ns
``u_est2``    ``clknet_leaf_266_clk``  ``clknet_7_10_0_clk``  1.978 to 1.681      0.297 ns
============  =======================  =====================  ==================  ==========

The mean clock arrival at the 256 capture registers is 1.964 ns.

===================================  ===========  ==========
Worst slack at the macros (ns)       Before skew  After skew
===================================  ===========  ==========
setup into the macros                +4.970       +4.841
setup out of them (``est`` read)     -0.003       +0.232
hold into the macros                 -0.878       -0.623
hold out of them                     +2.149       +2.084
===================================  ===========  ==========

The hold into the macros is the planned shortfall that hold repair fills
with delay cells, as in every revision.

Sign-off, power and update
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of ``dcal130`` at commit e30c8cc ran every check without the
release bars. It passed 31 checks, among them the frozen check, the
testbench on the RTL, gate simulation of the synthesized and final netlists,
equivalence, DRC (without density) and LVS. Its verdict was FAIL only because the
record check found no row for the grade among the recorded sign-off
figures. A recording run of the same layout then wrote them (run record
"130 MHz grade, closure").

================================  ==============================  =============================
Figure                            Metal revision 1, release 1.2   130 MHz grade, e30c8cc
================================  ==============================  =============================
``clk`` period                    8.70 ns                         7.69 ns
setup, slow corner                +0.924 ns                       +0.279 ns
hold and removal, fast corner     +0.087 ns                       +0.087 ns
hold, slow corner                 +0.215 ns                       +0.226 ns
setup in shift and capture, slow  +16.33 ns                       +15.86 ns
firmware read data, slow corner   +0.924 ns                       +0.853 ns
power at the workload, typical    50.7 mW                         53.3 mW
static IR drop                    0.043%                          0.049%
synthesized cells                 38,478                          38,847
placed cells                      52,930                          53,206
update of one chain               1,048 cycles                    1,048 cycles
================================  ==============================  =============================

The grade's worst setup path runs from ``u_est0`` ``A_DOUT[41]`` to
``u_cancel.gm_q[9]``. Its +0.087 ns at the fast corner is the removal of
``rst_n`` at the main reset synchronizer in shift and capture, and its worst
hold, +0.095 ns, runs from ``u_lane2.wr_en_i`` to the ``B_MEN`` pin of the
lane's accumulator macro.

Scaled with the clock from metal revision 1's 50.67 mW, power would be
about 57 mW at 130 MHz. Sign-off of ``dcal130`` reads 53.3 mW, because the
workload run is only 6% shorter (517 against 552 us): its register traffic
runs on ``ring_clk``, which stays at 40 ns, and the energy of the run is
about the same (27.6 against 28.0 uJ). One chain's update still takes 1,048
cycles, which is 8.1 us at 7.69 ns.

Low-power revision
------------------

The low-power revision, ``dcal-lp``, is the next mask set of the 115 MHz
part, which a top at 115 MHz takes in metal revision 1's place for lower
power. It keeps metal revision 1's behaviour at the ports (``ID``
0xDCA10101), its ports, pin shapes, pin order and outline, which sign-off's
frozen check holds to metal revision 1's final layout, and every target of
the drive bus revision: ``clk`` at 8.70 ns, the 40 ns ring and scan clocks,
the port budgets of 4.35 ns and 16 ns, 3% static drop, Metal1 to TopMetal1,
one pair per cycle and an update within 1,500 cycles. Its goal is at most
43.0 mW at the released workload, 15% below metal revision 1's 50.67 mW,
measured as for the released revisions over the whole workload run of
552.4 us in ``func`` at the typical corner, with a buf_4 at each input and
20 fF at each output. It is a new layout from synthesis with base layers of
its own and release 1.1's spare plan. The testbench is metal revision 1's as
released, and it judges the revision on its RTL and its final netlist.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off of metal revision 1 splits its 50.67 mW as below (run record
"Power split of metal revision 1"). A register's data share is the layout
tool's figure with its clock pin held still, and the rest is its clock
pin's.

==========================  =======  ==========================================
Kind                        mW       Cause
==========================  =======  ==========================================
register clock pins         16.73    3,512 clock edges a cycle; 1,501 registers
                                     clocked in every cycle, most of them
                                     holding their value or loading data that
                                     no pair uses
clock tree cells            9.70     the tree above those registers
register data               8.21     the delay line's shift (0.49 toggles an
                                     edge) and random data in idle cycles
macros                      11.37    the macros' own reads and writes, with
                                     their clock pins undercounted
logic                       2.72
repair and port buffers     0.96
hold delay cells            0.92
==========================  =======  ==========================================

Sign-off, like the layout tool, weighs each state of a macro's clock pin by
the product of its enables' average duties over the run, so a lane macro's
reads count at 0.17 of its clock edges where the bench counts 0.92. With the
counted edges at the Liberty's energies the macros take 44.4 mW, and the
whole run reads 83.74 mW (run record "Phase energies of the workload run").
The goal stays on sign-off's own figure, and the measures below are sized on
its register clock pins, which this does not change.

Of the workload run, 40.8% holds the 24 captures, 33.8% the read-back of the
hit counts over the ring and 25.4% the four captures with their updates.
Each phase's energy is the layout tool's with the macro clock pins taken
from the counted edges, and the three add up to the whole run's within 1%.
In the read-back no pair is valid, and the tree and the register clock pins
take 9.0 of its 10.9 mW.

==========================  ============  ===========  ==========
Phase of metal revision 1   Length (us)   Energy (uJ)  Mean (mW)
==========================  ============  ===========  ==========
captures                    225.265       34.688       153.99
read-back                   186.789       2.045        10.95
updates                     140.314       5.085        36.24
whole run                   552.367       41.817       75.71
==========================  ============  ===========  ==========

Measures
~~~~~~~~

Each measure below is taken at a cause that the split shows, largest first,
with the saving that the split estimates at 4.8 uW for each clock edge a
cycle that a register no longer takes.

=========================================  ==========  ===========================
Measure                                    Estimate    Keeps
=========================================  ==========  ===========================
the delay line as a circular buffer that   2.3 mW and  the delay of 0 to 15
writes one valid sample a cycle, at a      most of     samples, cycle for cycle
pointer that moves whenever the shift      1.5 mW of
register would shift                       data
drive, observation, square and pair        1.3 mW and  the result of every valid
registers that load only for valid data    0.8 mW of   sample, and the ports'
                                           data        capture cycle
gates on the control's and settings'       2.2 mW      every register as it was
registers, open only when they change
estimate macro address and write data      0.9 mW      every macro access
loaded only for an access
earlier macro clocks against hold          under       not taken
                                           0.9 mW
downsizing and placement against           under       not taken
repair buffers                             1.0 mW
=========================================  ==========  ===========================

The first four were taken together. Every new gate takes ``scan_en`` on its
test enable, and every flop stays on a chain. The gated trees made
neighbours in a chain hang on different gates, so the revision's chains take
the flops behind one clock net together, which cut its hold cells from
3,024 to 1,966 (run record "Low-power revision, first measure").

An RTL change for power is a copy of metal revision 1's unit in ``lp/rtl``,
so that the released RTL and builds stay as they are. Its behaviour at the
ports equals metal revision 1's cycle for cycle, as a lockstep run of both
under every run of the testbench and under random traffic shows
(``make lockstep``). The same run compares the pins of all 16 macros at
every edge of each macro's clock, so a macro access must also match. The one
difference allowed is a lane or hit-count read that the revision leaves out
where metal revision 1 replaces that pair's read with a forwarded sum two
cycles later. A lane that leaves out a read at distance four must fail the
run. Where a change only adds gates, the equivalence tool
proves the revision's netlist equal to metal revision 1's RTL, scan held off,
with the two units whose registers change taken from the revision
(``make lp-gate-proof``). The same proof must show a copy with the first
estimate macro's address gate tied low as not equivalent, and must not pass
a copy whose drop counter gate takes another gate's enable.

==============================  ================  ==================
Figure                          Metal revision 1  Low-power revision
==============================  ================  ==================
power at the workload, typical  50.67 mW          40.32 mW
the same, macro clocks counted  83.74 mW          73.39 mW
run energy, counted             41.82 uJ          37.32 uJ
register clock pins             16.73 mW          11.21 mW
clock tree cells                9.70 mW           6.03 mW
clock edges a cycle             3,512             2,170
clock gates                     31                68
standard cells                  52,943            53,340
==============================  ================  ==================

Re-spin for the counted power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's revision saves 10.75% against metal revision 1 on the basis
that takes every kind of power at the typical Liberty's energies (the
layout tool's per-instance power with the macro clock pins counted), where
the requirement is 15%. The re-spin keeps every port, pin and target and
changes only the units in ``lp/respin``, which are put over the released
low-power units; these stay in ``lp/rtl`` as the derivative's base.

* A pair's lane and hit-count read is held off where forwarding certainly
  replaces its data: a valid pair at distance one with the same bin, or at
  distance three with no aux write in that cycle, and never beside an aux
  read. A match at distance two still reads, because a write in the next
  cycle can reload the write address that it compares. The read data
  registers then keep the previous read, and forwarding is taken.
* The hit counter runs on a unit gate while a pair, read or write is in
  flight, and the top's read select, lane read bus and hit read bus load
  only for a read of their own. Between reads they hold, where metal
  revision 1 reloads them; only the control and the update engine read
  them, four cycles after their own read.
* A lane's forwarded sums load only for a match, and its delayed sums only
  where the next cycle's match three takes them.
* The tree's leaves aim at a slew of 0.6 ns at the slow corner, and a
  post-tree step sizes up the buffer of any register clock pin over
  0.26 ns, to keep sign-off's 150 ps at typical.
* The tree's skew limit is 0.5 ns, near the 515 ps at which the tree builder
  reports room for skew on purpose. Under the base's 0.15 ns, which is less
  than the builder keeps back for cells and routing, it balanced the tree
  with large buffers alone, and tree and hold cells took the routed layout
  over the floorplan check (run record "RTL mends, layouts").

Each new gate takes ``scan_en`` on its test enable. The goal is checked by
``make lp-power-goal`` on both builds' splits in one run.

128-bin derivative
------------------

The 128-bin derivative, ``dcal-b128``, serves a transmitter whose
amplifiers need finer AM-PM curves. It has the low-power revision's
function, clock gates and power measures with 128 envelope bins in place of
64, which takes larger memories and a faster update engine, and it reads
``ID`` 0xDCA20100. What changes at the ports and in the registers is given
in the interface reference under "128-bin derivative". Ports, clocks,
modes, resets, the ring protocol, the register map apart from ``ID``, the bin
cap and the capture rules stay as they are, and so does every target of the
drive bus revision at 8.70 ns, release 1.1's spare plan, eight scan chains
with chain 7 on ``ring_clk``, chains stitched by clock gate and every gate on
``scan_en``.

The RTL is the low-power revision's sources with one patch per changed unit
in ``b128/rtl``, and the testbench and model change by ``b128/bench.patch``,
both applied to a copy by ``make b128-src``. The released RTL, patches,
testbench and builds stay as they are.

Memories and size
~~~~~~~~~~~~~~~~~

=======================================  ===================================  ==================  ===================
Instances                                Macro                                Size (um)           Address
=======================================  ===================================  ==================  ===================
``acc_i``, ``acc_q`` of lanes 0 to 5     RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77     chain x 128 + bin
hit memory                               RM_IHPSG13_2P_512x16_c2_bm_bist      402.61 x 219.77     chain x 128 + bin
``est0``, ``est1``, ``est2``             RM_IHPSG13_1P_1024x64_c2_bm_bist     784.48 x 336.46     block x 512 + chain x 128 + bin
=======================================  ===================================  ==================  ===================

The macros take 2.688 mm², 62% more than the 1.663 mm² of the released
set. Synthesis was expected to give about 41,000 cells against the
low-power revision's 38,573, for the third multiplier of the update engine
and one more address bit in every lane, the hit counter, the delay line
and the ring node. The first synthesis of the whole RTL gave 43,120 cells
(record "128-bin derivative, outline and gaps"), 5% more, because the
update engine grew from 9,256 to 13,382 cells with its third multiplier,
its operand selection over ten phases and the registers that hold the
on-time words for two bins. The expected size is therefore about 43,100
cells, and the frozen RTL gives 43,086.

Update engine
~~~~~~~~~~~~~

A bin takes 28 multiplies: the 24 of the six lanes, ``n R``, ``ρ_main R``
and ``ρ_peak R`` for the coefficients, and ``λ W`` for the weight. Two
multipliers at 16 cycles a bin would give 2,072 cycles a chain at 128 bins,
beyond the limit of 1,500. Three pipelined multipliers have 24 slots in 8
cycles, too few for 28, and the divider needs 9 cycles for ``R``, so the
engine takes a bin every 10 cycles (28 of 30 multiplier slots, 9 of 10
divider cycles, 4 of 10 accesses per estimate macro). With about 40 cycles
from the entry of the last bin to the engine's end, a chain takes

.. code-block:: text

   127 x 10 + 40 = 1,310 cycles      11.4 us at 8.70 ns

against the limit of 1,500. Eleven cycles a bin would give 1,437 and twelve
1,564. The interface reference fixes the count at 1,310 for every update.

Outline
~~~~~~~

The die is a 3:2 rectangle with the core 20 um inside it, at 56% over the
core, macros included, from the stitched scan netlist:

.. code-block:: text

   core area = (cell area + 2.688 mm^2 of macros) / 0.56

With 0.86 mm² of cells the core is (0.86 + 2.688) / 0.56 = 6.336 mm², the
die about 3,133 by 2,089 um and the core 3,093 by 2,049 um. The outline is
fixed at the derivative's RTL freeze from the measured area. The locked
limits cap the die at 6,625,000 um², the 3:2 die of 0.90 mm² of cells
(about 3,150 by 2,100 um) with its sides rounded up to the site and row
grid, and the project's floorplan check holds the utilization. The pins
keep the drive bus revision's edges (drive bus on the north edge, west
part, probe west, observation south, ring east, clock, reset and test
north), in metal revision 1's order along each edge, placed for the new
outline.

Timing budgets
~~~~~~~~~~~~~~

Slow corner, 5% derates and 0.26 ns of setup uncertainty, with clock to
output from the kit's Liberty at a fast clock slew and 1 to 64 fF of load.

=================================  ===============================================  ==============================================================
Path                               Budget                                           Plan
=================================  ===============================================  ==============================================================
``est`` read to capture registers  clock to output 7.27 to 7.44 ns, 7.81 derated,   capture registers within 50 um of the pins with no logic
(``u_cancel``, ``u_update``,       8.70 - 0.26 - 7.81 = 0.63 ns for wire, setup     before them, and the estimate macros clocked early on the
firmware read)                     and skew                                         built tree (see Clock)
``acc`` read to capture register   6.56 to 6.70 ns, 7.04 derated, 1.40 ns left      register next to the pins
flop to macro input                hold about 0.85 ns at the slow corner            flop next to the pins, hold repaired at both corners
firmware read data                 +0.924 - 1.08 = about -0.16 ns in one cycle      read data registered once near the macros before the node
accumulate loop                    one cycle                                        unchanged logic with a 9-bit address compare, in the lane channel
drive, observation, probe          8.70 - 4.35 - 0.26 = 4.09 ns                     registers at the pins
ring pins                          40 - 16 - 0.26 = 23.7 ns                         registers next to the ring pins
=================================  ===============================================  ==============================================================

The 1024x64 macro is 0.86 ns slower from clock to output than the 512x64
at every slew and load (7.27 against 6.42 ns), 0.90 ns derated, so the
low-power revision's +0.821 ns from ``est0`` to ``u_cancel.gm_i`` would
become about -0.08 ns. Metal revision 1 keeps +0.924 ns on the firmware
read data with 5.4 of its 7.3 ns in wires across a die of 2,619 um. The
derivative's die is about 20% wider, which adds about 1.08 ns of wire, so
the gathered read data is registered near the macros and takes one more
``clk`` cycle. The ring's answer timing allows it, and the interface
reference gives the new latency.

Clock
~~~~~

One balanced tree of ``clk`` serves the flops and 29 macro clock pins (two
on each of the 13 two-port macros, one on each estimate macro), in clusters
of 8 at most. ``ring_clk`` has its own tree beside the ring node. The
estimate read cannot close with the macros clocked as the flops are, so the
130 MHz grade's useful skew step runs on the built tree from the first
layout on. It clocks the estimate macros about 0.25 to 0.4 ns early, from a
tree net nearer the root, and takes skew only where a timing run leaves
each receiving end 1.05 times the skew plus 0.1 ns. Hold is then repaired
in every mode at both corners. The step is judged by propagated-clock slack
after the clock tree, because the grade's first placement read +0.13 to
+0.19 ns on this path with ideal clocks and its built tree took it to
-0.003 ns. The clock report gives the estimate macros' skew apart. The
tree's skew limit is 0.3 ns, just over the 271 ps at which the tree builder
reports room for skew on purpose, for the reason given for the low-power
revision.

Power
~~~~~

Power has no goal. It is reported on the low-power revision's basis, the
whole workload run in ``func`` at the typical corner. The workload reads
back all 512 hit-count words, since the sample rate would otherwise count
two chains of four, so the run is about 118 us longer than the low-power
revision's with a quiet read-back phase. Power is therefore given with the
run's length and energy, and with the energy of each phase (captures,
read-back, updates) beside the low-power revision's, from the same tool for
both. ``make power-split-b128`` gives them by the rules of the low-power
revision's split, with the macro clock pins taken from the clock edges
counted in the bench. The low-power revision's run takes 37.32 uJ over
552.367 us: 32.24 uJ in the captures, 0.97 in the read-back and 4.11 in the
updates (run record "Phase energies of the workload run").

Sign-off figures
----------------

The workload run of the testbench prints ``FIGURE sample_rate_pct N``, the
pairs accumulated per 100 cycles of capture, counted from the hit counts read
back over the ring. Every run that updates a chain prints
``FIGURE update_cycles N``, read from ``UPDATE_CYCLES``. The limits hold
these at 100 or more and at 1,500 or fewer.

Floorplan of the 128-bin derivative
-----------------------------------

The derivative keeps the released rules: every macro faces its pins into
the channel that holds the logic that uses them, each lane pair faces one
lane channel, ``est0`` and ``est1`` face the canceller, and the update engine
sits between the lane read data and the estimate macros. The released
arrangement of two lane columns of three pairs does not fit. Three pairs of
the 219.77 um high two-port macros with 120 um lane channels stand about
1,710 um, and ``est2`` (336.46 um) with the update band above them would
need more than the core's height of about 2,050 um. The lanes therefore
stand in three columns of two pairs, and ``est2`` and the hit memory move to
the top row over the update band.

Outline
~~~~~~~

The stitched scan netlist of the full RTL measures 0.878 mm² of cells
(43,086 cells), so the outline is fixed from it:

.. code-block:: text

   core area = (0.878 + 2.688) / 0.56 = 6.368 mm^2
   3:2 die, core 20 um inside: 3,140.6 by 2,093.7 um, rounded up to 3,141 by 2,094 um (6,577,254 um^2)

The rows start at (20.16, 22.68) on the site grid and end at
(3,120.96, 2,071.44). The floorplan check reads 56.7% over the core after
placement, with the spare cells apart.

The derivative's RTL was frozen at commit a02b3aa, once its testbench passed
every run with 100% line and branch coverage and the mutant check met its
bars (28 of 30 mutants caught, 19 of 20 in control logic, in the sign-off run of
commit f9347f2). From then on a
change of its patches needs a reason from a report or a failing test, named
in its commit. The stitched scan netlist of the frozen RTL measures 0.878 mm²
of cells (43,086 cells), so the outline above stands.

Arrangement
~~~~~~~~~~~

================================  =====================================  ===========  ===========================================================
Region or macro                   Position                               Orientation  Holds
================================  =====================================  ===========  ===========================================================
observation band                  x 20 to 805, y 23 to 183                            observation port registers
``est1``                          (20.16, 183)                           MX           pins north
canceller channel                 x 20 to 805, y 519 to 1,041                         canceller, estimate capture registers of ``u_update``
``est0``                          (20.16, 1,041)                         R0           pins south
front end                         x 20 to 920, y 1,377 to 2,071                       drive port registers, alignment, binning, probe generator
west gap                          x 805 to 920, y 23 to 1,377                         residual broadcast, links of ``est0`` and ``est1``
lane pairs, row 1 (lanes 0 to 2)  x 920, 1,685.49 and 2,435.47, y 28.68  Q MX, I R0   Q at y, I 369.77 um above it, a 150 um lane channel between
lane pairs, row 2 (lanes 3 to 5)  same columns, y 634.22                 same
column gaps                       x 1,605 to 1,685 and 2,371 to 2,435                 lane read bus
update band                       x 920 to 3,121, y 1,224 to 1,735                    update engine, hit counter, control, registers, ring node
``est2``                          (920, 1,734.98)                        R0           pins south
hit memory                        (1,756, 1,851.67)                      R0           pins south
================================  =====================================  ===========  ===========================================================

The estimate macros stand flush with the west edge of the core, which
leaves a west gap of 115.36 um. Three lane columns of 685.49 um leave
144.5 um from x 920 to the east edge of the core, and the east column ends
on that edge, since no pin lies on the east edge below 1,240 um. The west
column gap is 80 um and the east one 64.49 um, because the update engine
lies west of centre and the lane read bus takes the west gap more. At
58 um each, global routing overflowed the west column gap by 46 tracks on
33 gcell edges (run record "128-bin derivative, outline and gaps"). A row
of pairs is 2 x 219.77 + 150 = 589.54 um high, and the two rows stand 16 um
apart, which holds both keep-outs of 6 um. The lane channels are 30 um
taller than the released 120 um, and the rest of the height goes to the
update band (511 um), which holds the update engine of 13,450 cells with
its third multiplier. ``est2`` and the hit memory end on the top row at
2,071.44 um. The canceller channel keeps the released height of about
520 um, and the front end takes the remaining 694 um.

Placement density is capped at 40% in the west gap and both column gaps,
and at 50% in the front end, as in the released builds. The placed design
fills them to 8%, 4%, 9% and 17%.

Pins
~~~~

The pins keep the drive bus revision's edges and metal revision 1's order
along each edge (``doc/pins_b128.txt``, written from the final layout by
``scripts/pin_order.py``).

============================  =====  ======================  ==============================================
Group                         Edge   Span (um)               Note
============================  =====  ======================  ==============================================
drive                         north  40 to 426.78            over the front end, with the port registers
probe                         west   1,590 down to 1,427     beside the probe generator in the front end
observation                   south  100 to 700              under the observation band
``clk``, ``rst_n``            north  1,724 to 1,736          between ``est2`` and the hit memory
test and scan                 north  2,400 to 2,706          east of the hit memory
ring                          east   1,240 to 2,050          beside the ring node, above the east lane column
============================  =====  ======================  ==============================================

Track demand
~~~~~~~~~~~~

Macros block Metal1 to Metal4 and now take 42% of the core, so
``make b128-channels`` counts after global routing the nets that cross each
cut of the settings' ``channel_cuts``, by layer, against the tracks left
there after the router's held-back share (``build/b128/reports/grt_channels.txt``).
The layout at commit 2f8e5c9 gave:

=======================================  ===========  ======  ======  =====
Cut                                      Position     Nets    Tracks  Share
=======================================  ===========  ======  ======  =====
west gap beside ``est0``                 y 1,209      219     446     49%
over ``est0``, TopMetal1                 y 1,209      60      344     17%
west column gap beside row 2 Q           y 744        194     309     63%
east column gap beside row 2 Q           y 744        54      249     22%
west column gap beside row 2 I           y 1,108      140     309     45%
over the second row of lanes             y 1,108      301     1,462   21%
row 2 lane channel, columns A to B       x 1,645      237     553     43%
row 2 lane channel, columns B to C       x 2,403      212     553     38%
=======================================  ===========  ======  ======  =====

Compact revision
----------------

``dcal-compact`` is the low-power re-spin's RTL as released in 1.6, laid out
in a smaller die for a top that re-floorplans around the block to cut die
cost. Its function, ``ID`` 0xDCA10101, ports, clocks, modes, resets and
behaviour at the ports are the re-spin's, and so is every timing and
electrical target. It is not a drop-in part: the outline and pin positions
are its own, with the drive bus revision's edges and metal revision 1's
order along each edge. Its settings are in ``compact/``, its build in
``build/compact``, and its sign-off configuration is ``signoff/dcal_compact.toml``.

Outline
~~~~~~~

The 56% starting utilization of the released parts was set for die cost.
This part's requirement on die cost is stricter and replaces it: a 3:2 die
of at most 0.90 × 4,572,774 = 4,115,496 um², which the locked limits cap.
The die is 2,484 by 1,656 um in whole microns (4,113,504 um²), with the core
20 um inside it (3,949,504 um²) and rows from 22.68 to 1,632.96 um. Rounding
both sides up to the site and row grid, as the derivative's cap was derived,
would give 2,484 by 1,659.42 um, over the cap.

.. code-block:: text

   stitched scan netlist   0.807 mm^2 of cells, 38,965 cells
   macros                  1.663 mm^2
   starting utilization    (0.807 + 1.663) / 3.9495 = 62.55%
   floorplan check         62.55% with the released tolerance of 3 points, so 65.55% at most
   growth budget           0.03 x 3.9495 = 0.118 mm^2 from the stitched netlist to the routed layout

The area left to standard cells falls from 2.735 to 2.287 mm². The
re-spin's own growth was 0.121 mm² by the same count, so growth is a budget
with steps of its own (closure plan below).

Arrangement
~~~~~~~~~~~

The released arrangement is 2,619 um wide: 40 um to ``est0`` and ``est1``
(784.48 um), the west gap (139.5 um), two lane columns (702.83 um) with a
column gap of 99.17 um, and the east strip (130 um). The west gap
overflowed at 99 um in the base, so both gaps keep their widths. The compact
part gives up the east strip and 15 um of the west margin. Up the east side,
the lane pairs keep their rows, and ``est2`` and the hit memory end on the
top row, which leaves an update band of 187.7 um. Up the west side the
observation band gives up 90 um, so that the canceller channel and the front
end keep their heights.

================================  =============================  ===========  ==============================================
Region or macro                   Position                       Orientation  Holds
================================  =============================  ===========  ==============================================
observation band                  x 20 to 809, y 20 to 93                     observation port registers and delay
``est1``                          (25, 93)                       MX           pins north
canceller channel                 x 20 to 809, y 284 to 807                   canceller, estimate write data
``est0``                          (25, 807)                      R0           pins south
front end                         x 20 to 809, y 999 to 1,636                 drive port registers, alignment, binning, probe
west gap                          x 809 to 949                                residual broadcast, links of ``est0`` and ``est1``
lane pairs, column A (lanes 0-2)  x 949, y 40, 450, 860          Q MX, I R0   I 256.97 um above Q, a 120 um lane channel
lane pairs, column B (lanes 3-5)  x 1,751, same rows             same
column gap                        x 1,652 to 1,751                            lane read bus
update band                       y 1,254 to 1,442                            update engine, hit counter, control, registers
``est2``                          (909, 1,441.62)                R0           pins south
hit memory                        (1,745, 1,495.99)              R0           pins south
ring corner                       x 2,165 to 2,464, y 1,496 up                ring node and its port registers
================================  =============================  ===========  ==============================================

Region area
~~~~~~~~~~~

The areas below are the cells of each unit in the synthesized netlist with
its hierarchy kept (``make compact-synth``, 0.696 mm² before scan), scaled
by 1.16 to the stitched netlist's 0.807 mm². Each region's room is its area
net of keep-outs, at the placement density of 62%.

========================================  ==========  =============================  ===========  =======
Region                                    Room (mm²)  Units                          Cells (mm²)  Share
========================================  ==========  =============================  ===========  =======
front end                                 0.50        ``u_align``, ``u_probe``       0.134        27%
canceller channel                         0.41        ``u_cancel``                   0.150        36%
six lane channels                         0.51        ``u_lane0`` to ``u_lane5``     0.216        43%
update band and ring corner               0.35        ``u_update``, ``u_hits``,      0.294        83%
                                                      ``u_ring``, ``u_regs``,
                                                      ``u_ctrl``
========================================  ==========  =============================  ===========  =======

The band cannot hold its units at 62%. The plan first moved the register
bank and the capture control (0.109 mm²) into the front end, but the first
placement with them held there asked the global router for 60% more wire
(942,928 against 589,299 gcell tracks) and overflowed by 9,838 tracks,
because the register bank's settings reach every unit and its ring-domain
half talks to the ring node at the east pins (run record "Compact revision,
first layouts"). The measured demand therefore keeps them in the band and
the ring corner, where the placer puts them, and the update engine's
surplus spreads into the canceller channel, the west gap and the top lane
channel of column A. Density caps keep that spread off the places where the
first global routes overflowed, and off the middle lane channel of column A,
which overflowed by a track at both ends once the RTL mends moved the
placement:

=============================  ==========================  ====  ================
Cap                            Box (um)                    Cap   Placed
=============================  ==========================  ====  ================
front end                      20, 999 to 809, 1,636       50%   29%
west gap                       809, 20 to 949, 1,636       40%   22%
column gap                     1,652, 20 to 1,751, 1,254   40%   20%
top lane channel, column A     949, 997 to 1,652, 1,117    45%   22%
middle lane channel, column A  949, 587 to 1,652, 707      45%   24%
under ``est0``'s pins          20, 740 to 809, 807         45%   23%
update band                    809, 1,254 to 1,745, 1,442  50%   27%
=============================  ==========================  ====  ================

Pins
~~~~

The pins keep the drive bus revision's edges and metal revision 1's order
along each edge (``doc/pins_compact.txt``, written from the final layout by
``scripts/pin_order.py``). Metal2 carries the north and south pins, Metal3
the west and east ones.

============================  =====  ======================  ==============================================
Group                         Edge   Span (um)               Note
============================  =====  ======================  ==============================================
drive                         north  40 to 426.78            over the front end, with the port registers
probe                         west   1,205 down to 1,042     beside the probe generator in the front end
observation                   south  100 to 700              under the observation band
``clk``, ``rst_n``            north  1,715 to 1,727          in the 51.5 um between ``est2`` and the hit memory
test and scan                 north  2,200 to 2,440          east of the hit memory
ring                          east   1,270 to 1,620          beside the ring node, above the east lane column
============================  =====  ======================  ==============================================

Clocks
~~~~~~

The tree is built for power as the re-spin's is, with its leaves aimed at a
slew of 0.45 ns, since at 0.60 ns the final layout kept four slew misses
and used up the growth budget, and with the re-spin's skew limit of 0.5 ns. From the first tree on, each clock enters
through an ``sg13g2_buf_8`` 20 um inside the core next to its pin, which
drives the tree's first buffers. Those nets, ``clk_root`` (1,313 um) and
``ring_clk_root`` (1,017 um), still cross half the die from the pins at the
edges to the middle of their registers, so they take a non-default rule,
``clock_trunk``, of double width and spacing on Metal2 to Metal5. The
tree's own upper nets keep the router's rule of double spacing.

Every macro is clocked earlier on the built tree (``compact/early_clocks.tcl``).
Hold into the macros misses by 0.2 to 0.8 ns on the built tree, so each
macro's clock pins move together to a tree net nearer the root under the
same clock gate, by 0.6 ns or by what hold into it misses, where setup into
the macro and hold out of it each keep 1.05 × skew + 0.1 ns. The lane and hit
registers stay on the later branches under their gates. Each candidate net
is tried and timed with the pins on it, since a net that runs far from the
macro arrives later than its own loads show. Only nets driven by tree buffers
and inverters are candidates: the clock gate's own output is a weak driver,
and a macro on it read 0.76 ns of clock slew at the slow corner once routed,
over the macros' 0.595 ns.

Closure plan
~~~~~~~~~~~~

Area is the constraint. Growth from the stitched netlist is spent on the
placement's buffers, the tree, the tie cells that repair gives each macro
pin, hold cells and repair, and each step that trades area is recorded:

- Earlier macro clocks, as above.
- The buffers that timing-driven placement adds on placement estimates are
  taken out after the tree, and the repairs on the built tree put back those
  that its timing needs.
- Hold is repaired to 0.05 ns on the tree and the global routes, and setup
  on the extracted wires to 0.1 ns, not 1.0 ns: the router's timer reads
  setup up to 0.18 ns below sign-off, and no later change is planned on this
  layout.

Every gap and channel gets a track count at global routing against the
tracks left after the router's held-back share (``make compact-channels``,
cuts in ``compact/settings.tcl``), and the flow routes in detail only
without overflow. The taken layout (commit 297b7b2) gave no overflow and:

====================================  ===========  ======  ======  =====  ==========================
Cut                                   Position     Nets    Tracks  Share  Most used layer
====================================  ===========  ======  ======  =====  ==========================
west gap beside ``est0``              y 900        378     540     70%    Metal4 219 of 290 (76%)
over ``est0``                         y 900        124     344     36%    TopMetal1 107 of 344 (31%)
west gap beside ``est1``              y 190        119     540     22%    Metal2 51 of 188 (27%)
over ``est1``                         y 190        94      344     27%    TopMetal1 86 of 344 (25%)
west gap beside the band              y 1,300      151     540     28%    Metal2 60 of 188 (32%)
column gap, lower lane row            y 370        236     383     62%    Metal2 105 of 134 (78%)
column gap, top lane row              y 1,190      230     383     60%    Metal2 99 of 134 (74%)
lane channel 1, column A              x 1,300      203     442     46%    Metal3 112 of 157 (71%)
lane channel 2, column A              x 1,300      309     442     70%    Metal3 149 of 157 (95%)
lane channel 3, column A              x 1,300      255     442     58%    Metal3 127 of 157 (81%)
lane channel 1, column B              x 2,100      201     442     46%    Metal3 111 of 157 (71%)
lane channel 2, column B              x 2,100      224     442     51%    Metal3 118 of 157 (75%)
lane channel 3, column B              x 2,100      200     442     45%    Metal3 109 of 157 (70%)
update band                           x 1,700      183     691     26%    Metal3 96 of 245 (39%)
ring corner and band east             x 2,300      477     1,409   34%    Metal3 298 of 500 (60%)
====================================  ===========  ======  ======  =====  ==========================

The middle lane channel of column A is the tightest, on Metal3, and a
denser placement overflowed it by one track at its east end beside the
column gap. Which nets fill it was not traced.

Budgets at the new distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are the drive bus revision's, and the distances from the
pins to their port registers are those of the released builds, since the
front end, the observation band's registers and the ring node stay beside
their pins. The ring node stands next to the ring pins in the ring corner,
and the register bank beside it in the band, so the firmware read path and
the crossings' 8.70 ns bound are timed by sign-off as in the re-spin. The
macros' budgets are the block plan's, with the early clocks above taken out
of the hold of the paths into them.
