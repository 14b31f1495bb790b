Pompano-DCAL interface reference
================================

This reference gives what is seen at the ports and in the registers of
``dcal``, with the outcome of every case in which requests meet on one
address or resource. The data path and its arithmetic are specified in the
block plan, under Data flow and Number formats.

Ports
-----

===================  =====  =====  ============  ==================================================
Port                 Dir    Bits   Clock         Meaning
===================  =====  =====  ============  ==================================================
``clk``              in     1                    main clock, 8.70 ns
``rst_n``            in     1                    main reset, active low, asynchronous assertion
``drv_valid``        in     1      ``clk``       ``drv_data`` and ``drv_chain`` hold a drive sample
``drv_chain``        in     2      ``clk``       chain of the drive sample
``drv_data``         in     64     ``clk``       main I, main Q, peaking I, peaking Q, 16 bits each from bit 0
``obs_valid``        in     1      ``clk``       ``obs_data`` holds an observation
``obs_data``         in     28     ``clk``       I in bits 13:0, Q in bits 27:14
``prb_en``           out    1      ``clk``       probes are to be added
``prb_data``         out    16     ``clk``       I sign (bit 2i) and Q sign (bit 2i+1) of branch i
``ring_clk``         in     1                    ring clock, 40 ns
``ring_rst_n``       in     1                    ring reset, active low, asynchronous assertion
``ring_in_valid``    in     1      ``ring_clk``  ``ring_in_data`` holds a flit
``ring_in_data``     in     64     ``ring_clk``  incoming flit
``ring_out_valid``   out    1      ``ring_clk``  ``ring_out_data`` holds a flit
``ring_out_data``    out    64     ``ring_clk``  outgoing flit
``test_mode``        in     1                    1 in scan shift and capture, where it bypasses both reset synchronizers
``scan_en``          in     1                    1 in scan shift, 0 in capture and in operation
``scan_in``          in     8      either        scan chain inputs
``scan_out``         out    8      either        scan chain outputs, 0 in the RTL
===================  =====  =====  ============  ==================================================

Every input is captured, and every output driven, by a register at its pin.
While ``rst_n`` is low, and until the initial sweep has ended, the drive and
observation ports accept nothing, ``prb_en`` is 0 and ``prb_data`` is 0.
The cycles are given under Release of the main reset.
While ``ring_rst_n`` is low the ring node takes no flit, and so it stays
until the third rising edge of ``ring_clk`` after it rises (the fourth when
the release falls in that edge's setup or hold window). The flits at the
first two edges are lost, the node takes the one at the third, and
``ring_out_valid`` is 0 until then. Both resets must stay low for at least
eight ``ring_clk`` periods.

Drive, observation and probe
----------------------------

A drive sample is presented in a cycle with ``drv_valid`` = 1, an
observation in a cycle with ``obs_valid`` = 1. There is no back pressure.
The pairing of observation and drive by the ``DELAY`` register, the chips
that go with each sample, and the capture rules are given in the block plan,
under Data flow. The chips on ``prb_data`` in cycle ``t`` belong to the drive
sample presented in cycle ``t``.

Ring protocol
-------------

The ring is slotted and runs on ``ring_clk``. A slot holds one flit of 64
bits, a header in bits 63:32 and data in bits 31:0, so every message is
complete in one slot. The node forwards every flit that it does not take
with one cycle of latency: ``ring_out`` in cycle ``t + 1`` is ``ring_in`` of
cycle ``t``.

==========  =======  =========================================================
Bits        Field    Meaning
==========  =======  =========================================================
63:60       node     request: destination node; response: node that answers
59          resp     0 request, 1 response
58:56       op       request: 0 register read, 1 register write, 2 memory read,
                     3 memory write; response: 0 ok, 1 retry, 2 busy, 3 error
55:48       tag      copied from the request into its response
47:32       address  register or memory address
31:0        data     write data, or read data in a response; 0 otherwise
==========  =======  =========================================================

This node's number is 3. The node takes a flit that is valid, has node 3 and
resp 0, and leaves its slot empty. It places a response (node 3, resp 1, the
request's op replaced by the status, the tag and address of the request) in
the first empty slot, that is a cycle in which ``ring_in_valid`` is 0 or a
request is taken. An answer that needs no access to the main domain (a
register read, an error, a retry, busy, the ok of a ``SCRATCH`` write or of
a low-half write, a read of a kept high half) is placed in the first empty
slot from cycle ``t + 2`` of a request on ``ring_in`` in cycle ``t``, so it
is on ``ring_out`` from cycle ``t + 3``. Every other flit, including responses of this node that
have come round the ring, passes unchanged. A request op of 4 to 7 is
answered with error.

The node keeps two request classes, register and memory, each with one
request in progress at a time. Ops 0, 1, 4 and 5 are register requests and
ops 2, 3, 6 and 7 memory requests. A class is busy from the cycle its
request is taken through the cycle in which its response is placed. The data
bits of a slot whose request was taken are not defined. A request of a busy class is
discarded without a response and counted in ``RING_LOST``. When both classes
have a response ready, the register response goes first, so a register
request never waits behind a memory request.

Registers
---------

Registers are 32 bits, addressed by word. The main-domain registers live in
the ring domain and are copied into the main domain by a handshake. A write
to one of them is answered only after the main domain has acknowledged it,
and the ring copy changes only then. Such a write is answered with retry, and
changes nothing, when another main-domain write or the resend after a reset
is in progress, when the main domain is in reset, or when a reset of either
domain drops the transfer. A write to a read-only register, a read or write
of an address that is not listed, and a write with nonzero reserved bits are
answered with error and change nothing. Reads of main-domain registers
return the ring copy at once.

=======  =================  ======  ===========  ================================================
Address  Name               Access  Reset        Bits
=======  =================  ======  ===========  ================================================
0x0000   ``ID``             RO      0xDCA10100   block identifier
0x0001   ``CTRL``           RW, M   0            0 ``RUN``, 1 ``HOLD``, 2 ``PROBE_EN``
0x0002   ``STATUS``         RO      see below    main-domain status
0x0003   ``DELAY``          RW, M   0            3:0 drive delay in samples
0x0004   ``BIN_SHIFT``      RW, M   0            4:0 envelope shift
0x0005   ``CAPTURES``       RW, M   1            7:0 captures of a chain per update, 0 = no update
0x0006   ``MAX_LENGTH``     RW, M   0            15:0 pairs per capture, 0 = 65,536
0x0007   ``LAMBDA``         RW, M   0xF000       15:0 forgetting factor, λ = value / 2^16
0x0008   ``RHO_MAIN``       RW, M   0x0200       15:0 ρ of the main branches, value / 2^16
0x0009   ``RHO_PEAK``       RW, M   0x0200       15:0 ρ of the peaking branches, value / 2^16
0x000A   ``SEED``           RW, M   1            22:0 scrambler seed
0x000B   ``SCRATCH``        RW      0            31:0 no effect
0x0010   ``DROPS``          RO      0            valid pairs dropped, saturating
0x0011   ``CAP_SKIPS``      RO      0            pairs skipped at the bin cap, saturating
0x0012   ``UPDATES``        RO      0            completed updates, wrapping
0x0013   ``UPDATE_CYCLES``  RO      0            15:0 cycles of the last update, from the engine's start to its end
0x0014   ``RING_LOST``      RO      0            15:0 requests discarded by the node, saturating
0x0015   ``CAPTURE_COUNT``  RO      0            captures since the last update, chain c in bits 8c+7:8c
=======  =================  ======  ===========  ================================================

M marks a main-domain register. The reset values of the ring copies are set
by ``ring_rst_n``. ``DROPS``, ``CAP_SKIPS``, ``UPDATES``, ``UPDATE_CYCLES``
and ``CAPTURE_COUNT`` are kept in the main domain, reset by ``rst_n``, and
reach the ring domain with the status. ``RING_LOST`` is kept in the ring
domain and reset by ``ring_rst_n``.

``STATUS`` bits, all 0 while the main domain is in reset:

===  ================  =======================================================
Bit  Name              Meaning
===  ================  =======================================================
0    ``LOADED``        the main domain holds every main-domain register
1    ``DRAINED``       ``HOLD`` = 1, no capture, drain, clear or update active, memory requests are served
2    ``UPDATING``      a drain for an update or an update is running
3    ``SWEEPING``      the initial sweep is running
4    ``CLEARING``      a settings change is pending or its clear is running
5    ``CAPTURING``     a capture is active
6    ``MAIN_READY``    the main domain is out of reset
===  ================  =======================================================

The status and the main-domain counters are copied to the ring domain
continuously, with a delay of at most 0.5 us. ``LOADED`` and
``MAIN_READY`` are kept in the ring domain, and bits 1 to 5 and the
counters come from one snapshot of the main domain, so one read can join
states up to 0.5 us apart. After ``rst_n``, for example, ``MAIN_READY`` can
read 1 with ``SWEEPING`` still 0 while the sweep runs. The block is ready
again when ``LOADED`` = 1 and ``SWEEPING`` = 0.

Memory access
-------------

A memory request addresses one word of one macro:

============  ====================================  ==================================
Address bits  Meaning                               Values
============  ====================================  ==================================
15:12         macro                                 0 to 11: lane m / 2, I (m even) or Q (m odd); 12 hit memory; 13 to 15 ``est0`` to ``est2``
7:0           word of a two-port macro              bits 11:8 must be 0
9:1, 0        word and half of an estimate macro    half 0 is bits 31:0, half 1 bits 63:32; bits 11:10 must be 0
============  ====================================  ==================================

A hit-memory read returns the count in bits 15:0 and zero above, and a write
stores bits 15:0. An address with nonzero bits where the table says 0 is
answered with error.

Memory requests are served only while the block is drained. Setting
``HOLD`` ends the current capture at the next pair boundary and blocks new
captures and the start of updates. Once the pipelines have drained and no
clear or update runs, ``DRAINED`` is set. A memory request that finds the
ring copy of ``DRAINED`` at 0 is answered with busy at once. One that reaches
the main domain when it is not drained (``HOLD`` was cleared meanwhile) is
answered with busy and has no effect.

A memory request is answered with error first (address, or a high-half
write with no kept low half), then with busy when the ring copy of
``DRAINED`` is 0, and only then served. This order holds for every memory
request, including low-half writes and reads of a kept high half.

A 64-bit estimate word is read whole when its low half is read: the node
returns the low half and keeps the high half with its address. A read of the
high half of that same word returns the kept half without a memory access.
A read of any other high half reads its word afresh and returns the high
half, without replacing the kept half. A write of a low half is kept in
the node with its address and answered ok at once. An ok high-half write
drops a kept high half of the same word. A write of the high half of the same word writes the
whole word and is answered once the main domain has done it. A high-half
write with no kept low half for that word is answered with error and writes
nothing. The kept halves are cleared by ``ring_rst_n``, and a kept low half
is used by one high-half write that is answered ok, and survives busy and
retry answers.

Where requests meet
-------------------

==============================================================  =====================================================================
Case                                                            Outcome
==============================================================  =====================================================================
memory request during a capture, drain or update                busy at once, no effect
memory request while ``HOLD`` = 1 and drained                   served, ok with data for a read
register request while a memory request waits                   served first, answered without waiting
second request of a class in progress                           discarded without response, ``RING_LOST`` + 1
main-domain register write during another one                   retry, no change
main-domain register write during main reset                    retry, no change
register read                                                   answered at once from the ring copy
firmware read of an estimate across an update                   cannot happen, since memory is served only when drained; the low-half read takes the whole word
two-port read and write of one address                          cannot reach the macro in one cycle: the lane forwards the newer sum
estimate macro users                                            exclusive: sweep, then canceller reads during captures, update between captures, firmware while drained
settings write during a capture                                 applied at the capture's end, with a clear of every sum, count and capture count
settings write while ``HOLD`` = 1                               applied after the drain, with the clear; a due update goes first once ``HOLD`` = 0
update due while ``HOLD`` = 1                                   waits until ``HOLD`` = 0
``HOLD`` cleared while the main domain serves a memory request  the request is finished and answered as served. No capture or drain starts until it ends, at most five ``clk`` cycles after it was served (six in the derivative), and valid pairs of those cycles are dropped and counted in ``DROPS``
``ring_rst_n`` during a register write                          the main side clears its end synchronously; the write is lost whole or arrived whole; after the ring reset every register is resent, then ``LOADED`` is set again
``rst_n`` during a register write                               retry; after the sweep every register is resent
``ring_rst_n`` during a memory request                          the request is lost whole or done whole; no response
``rst_n`` during a memory request                               retry, no effect on any macro beyond the sweep
``rst_n`` alone                                                 main domain reset and swept; ring node keeps its registers and serves register requests
``ring_rst_n`` alone                                            ring registers reset; main domain keeps running, ends the current capture when ``LOADED`` falls, and keeps its estimates
==============================================================  =====================================================================

Release of the main reset
-------------------------

After ``rst_n`` rises, the main domain starts at fixed counts of ``clk``
edges. Edge 1 is the first rising edge of ``clk`` after the release. A
release inside the setup or hold window of an edge can start the count one
edge later. The reset synchronizer lets the domain out of reset after edge 2,
the initial sweep takes the next 512 cycles, and three more pass before the
ports open:

====  =====================================================
Edge  Event
====  =====================================================
2     the main domain leaves reset
517   the drive and observation ports take their first sample
517   the earliest rise of ``prb_en``
====  =====================================================

A sample is taken when the block keeps it for pairing. A valid pair whose
drive sample and observation were both presented for edge 517 or later is
counted, in ``DROPS`` or in a capture. A sample presented for an earlier edge
is ignored and counted nowhere. The ports open at edge 517 whatever
``ring_clk`` does.

The rest depends on the resend of the registers, which crosses from
``ring_clk``. With the ring domain out of reset, the resend starts at the
third rising edge of ``ring_clk`` after edge 2 and sends ``CTRL`` first,
which reaches the main domain five ``clk`` edges later. ``DELAY`` to
``SEED`` and the marker follow in address order, six or seven ``ring_clk``
periods apart. At the nominal clocks the main domain takes
``CTRL`` at edge 18, the settings writes (``DELAY``, ``BIN_SHIFT``,
``RHO_MAIN`` and ``RHO_PEAK``) at edges 50, 78, 202 and 234, and the marker
at edge 294, so that ``LOADED`` reads 1 from edge 295. These edges come from
a simulation of metal revision 1's RTL with the ring clock started 7.3 ns
after ``clk`` (``make grade-resend``), and another phase of ``ring_clk`` can
move each by a few edges.

* ``prb_en`` rises at edge 517 when ``PROBE_EN`` = 1 has reached the main
  domain by edge 516, and otherwise at the edge after the one at which it
  arrives.
* The settings writes of the resend start a drain and a clear. When all four
  reach the main domain by edge 257, the drain starts at edge 259 and the
  clear ends at edge 531, so the observation presented for edge 529 is the
  first that can start a capture, given ``LOADED`` = 1, ``RUN`` = 1 and
  ``HOLD`` = 0 by then. A settings write that arrives later starts the drain
  later, or a second drain and clear.

Clock gating
------------

Each group below has a clock gate of its own, which passes the clock in the
cycles listed and holds it still in all others. ``scan_en`` = 1 opens every
gate. In scan capture (``scan_en`` = 0) each gate follows its enable as in
functional operation.

=====================================  ============  =============================================================
Group                                  Clock         Clock runs
=====================================  ============  =============================================================
delay line                             ``clk``       while a drive sample taken at the port is in its 16 stages
canceller                              ``clk``       while a pair of a capture is in its pipeline
each correlator lane                   ``clk``       while a pair, a read or a write of the lane is in flight
update engine pipeline                 ``clk``       while an update runs
update engine start values             ``clk``       in the cycle in which an update starts
update engine bin operands (5 groups)  ``clk``       each in one of the 16 cycles of a bin, while an update runs
update engine reciprocal               ``clk``       in nine of the 16 cycles of a bin, while an update runs
estimate read data, one per macro      ``clk``       when a read of the engine or firmware returns from the macro
request fields, one per class          ``ring_clk``  when the node takes a request of the class
kept low half                          ``ring_clk``  when a low-half write is kept
kept high half                         ``ring_clk``  when a low-half read of an estimate word is served
configuration transfer data            ``ring_clk``  when a firmware write of a main-domain register or a resend step starts
register read data                     ``ring_clk``  when a register request is taken
status copy                            ``ring_clk``  when a status snapshot arrives, and while the main domain is in reset
memory request data, ring side         ``ring_clk``  when a memory request is sent to the main domain
memory answer, ring side               ``ring_clk``  when the answer to a memory request arrives and the main domain is out of reset
memory request data, main side         ``clk``       when a memory request arrives from the ring domain
memory answer, main side               ``clk``       when a memory request is done and the ring domain is out of reset
status snapshot                        ``clk``       when the ring domain has taken the last snapshot and is out of reset
=====================================  ============  =============================================================

No port shows a gated clock as such. A stand-still is seen at the ports only
where a group keeps a value while its clock stands still and that value is
used later: the request fields until the response is placed, the
configuration data and read data of a register transfer, the busy answer of
a memory request in the main domain, the kept halves, which outlast any
number of requests for other words, and the start values and bin operands of
the update engine. In the other groups a running clock would load only
values that are not used, values equal to those held, or, for the status
copy and snapshot, newer values within the 0.5 us of the copy, so their
gating is seen in power alone.

Metal revision 1
----------------

Metal revision 1 is the drive bus revision changed in its metal and via
layers alone, and has the same ports, pins and timing at the ports.
Everything in this reference holds for it, except three points:

====================  ===========================  ==================================================
Item                  Base and drive bus revision  Metal revision 1
====================  ===========================  ==================================================
``ID``                0xDCA10100                   0xDCA10101, the low byte giving the metal revision
scrambler load        ``S`` = ``SEED``             ``S`` = ``SEED`` with bit 0 forced to 1
``RING_LOST`` bit 16  0                            ``ERROR_SEEN``
====================  ===========================  ==================================================

``SEED`` reads back as written in every revision. With the forced bit, the
state that the probe generator loads while ``prb_en`` is 0 is never zero,
so the chips are scrambled for every seed. Seeds that differ only in bit 0
give the same chips.

``ERROR_SEEN`` is kept in the ring domain and reset by ``ring_rst_n``. It is
set in every ``ring_clk`` cycle in which the node places a response with
status error, of either request class, so that the response is on
``ring_out`` in the next cycle. A register read of ``RING_LOST`` that is
answered ok clears it. For such a read whose request is on ``ring_in`` in
cycle ``t``:

* The read data give ``ERROR_SEEN`` as it stands after every error
  response that is on ``ring_out`` up to cycle ``t + 1``.
* The bit is cleared at the end of cycle ``t + 1``, unless an error
  response is placed in that cycle (on ``ring_out`` in cycle ``t + 2``), in
  which case it stays set. No error response is therefore missed by a
  sequence of reads.
* A read of ``RING_LOST`` that is answered with error (a write, or a request
  with op 4 or 5) does not clear the bit, and sets it.

Bits 31:17 of ``RING_LOST`` read 0.

130 MHz grade
-------------

The 130 MHz grade, ``dcal130``, is metal revision 1 laid out afresh for a
faster main clock. It has metal revision 1's ports, pins and pin order, with
flits of 64 bits on ``ring_in_data[63:0]`` and ``ring_out_data[63:0]``.
Everything in this reference holds for it as for metal revision 1, except
the period of ``clk``:

=====================  ======================  ======================
Item                   Metal revision 1        130 MHz grade
=====================  ======================  ======================
``clk`` period         8.70 ns                 7.69 ns
``ID``                 0xDCA10101              0xDCA10101
update of one chain    1,048 cycles, 9.1 us    1,048 cycles, 8.1 us
=====================  ======================  ======================

The update lengths are the testbench's figures in release 1.2 and in
sign-off of ``dcal130`` at commit e30c8cc. ``ID`` names the function and not
the mask set, so the grade reads metal revision 1's value. A later metal
change of either part takes a low byte that no other mask set has used.

The port budgets are the drive bus revision's, 4.35 ns of input delay at the
drive and observation ports and of output delay at the probe port, and
16 ns at the ring ports. Every latency counted in ``clk`` cycles is
unchanged, because the RTL is metal revision 1's unchanged. This includes
the edges under Release of the main reset that the main domain counts
alone, such as edge 517 at which the ports open.

The resend of the registers crosses from ``ring_clk`` and waits for each
answer from the main domain, so its steps do not scale with the clock ratio.
In the same simulation at the grade's clocks the main domain takes ``CTRL``
at edge 19, the settings writes at edges 50, 82, 206 and 238, and the marker
at edge 300, so that ``LOADED`` reads 1 from edge 301. The last settings
write therefore arrives before edge 257, and the drain and clear keep the
edges given under Release of the main reset.

Low-power revision
------------------

The low-power revision, ``dcal-lp``, has metal revision 1's ports, pins,
timing at the ports and behaviour at the ports, cycle for cycle, and reads
``ID`` 0xDCA10101. Everything in this reference that holds for metal
revision 1 holds for it. It differs inside, in the groups whose clocks stand
still and in what some registers hold while no one reads them:

==================================  ========  =============================================================
Group                               Clock     Clock runs
==================================  ========  =============================================================
delay line, one group an entry      ``clk``   when a valid drive sample is written to the entry
drive port data                     ``clk``   when a valid drive sample is presented and the ports are open
observation port data               ``clk``   when a valid observation is presented and the ports are open
observation, second stage           ``clk``   in the cycle after a valid observation is taken
squares and first pair stage        ``clk``   when a pair is formed
second pair stage                   ``clk``   in the cycle after a pair is formed
estimate address, one per macro     ``clk``   when the macro is enabled in the next cycle
estimate write data, one per macro  ``clk``   when the macro is written in the next cycle
capture length and chain            ``clk``   when a capture opens or grows
capture counts and update due       ``clk``   when a capture ends, an update ends or settings apply
settings in force                   ``clk``   when settings apply
``DROPS``, ``CAP_SKIPS``,           ``clk``   each when its count may change
``UPDATES``
memory request fields               ``clk``   while a memory request is held
lane and hit write data             ``clk``   for a write, and in the cycle after it while the data return to zero
memory read data                    ``clk``   when a lane, hit or estimate read completes
settings, main side                 ``clk``   when a settings write arrives from the ring domain
==================================  ========  =============================================================

The delay line keeps the delay of 0 to 15 samples as a circular buffer whose
write pointer moves in every cycle in which the line would have shifted, so
the sample read at ``DELAY`` = d is the one taken d such cycles earlier, as
in metal revision 1. The data registers of the drive and observation ports,
the squares and the pair registers hold their last valid value where metal
revision 1 loads the pins' data of every cycle, and the estimate macros'
address and write data hold while the macro is off. None of these values
reaches a port.

128-bin derivative
------------------

The 128-bin derivative, ``dcal-b128``, has the low-power revision's function,
clock gates and held registers with 128 envelope bins in place of 64, and
reads ``ID`` 0xDCA20100, a new function at metal revision 0. Its ports,
clocks, modes, resets and their minimum lengths, the ring protocol, the
register map apart from ``ID``, the bin cap of 32,767 and the capture rules
are those given above. The items below replace the low-power revision's:

==========================  ====================================  ==========================================
Item                        Low-power revision                    Derivative
==========================  ====================================  ==========================================
``ID``                      0xDCA10101                            0xDCA20100
bin                         min(63, envelope >> ``BIN_SHIFT``)    min(127, envelope >> ``BIN_SHIFT``)
lane and hit word           chain x 64 + bin                      chain x 128 + bin
estimate word               block x 256 + chain x 64 + bin        block x 512 + chain x 128 + bin
initial sweep               256 cycles two-port, 512 estimate     512 cycles two-port, 1,024 estimate
ports open                  edge 517                              edge 1,029
settings clear              256 cycles                            512 cycles
update of one chain         1,048 cycles                          1,310 cycles
memory read in main domain  as given under Memory access          one ``clk`` cycle longer
==========================  ====================================  ==========================================

``BIN_SHIFT`` keeps its five bits and its meaning. The envelope is the same
32-bit unsigned value, so a pair lands in bin 127 when ``envelope >>
BIN_SHIFT`` is 127 or more, and bins 64 to 127 are reached only by drive
with that much envelope.

Estimate words
~~~~~~~~~~~~~~

Each estimate macro holds 1,024 words, 3,072 estimates in all. Block 0 is
words 0 to 511 and block 1 words 512 to 1023, and the word of (chain, bin) in
a block is chain x 128 + bin. Main and peaking on-time estimates lie in
different macros, so the canceller reads both in one cycle.

=========  ===============================  ====================================
Macro      Block 0 (words 0 to 511)         Block 1 (words 512 to 1023)
=========  ===============================  ====================================
``est0``   main on time (lane 1)            main early (lane 0)
``est1``   peaking on time (lane 4)         peaking early (lane 3)
``est2``   main late (lane 2)               peaking late (lane 5)
=========  ===============================  ====================================

The word format, with the weight split between ``est0`` and ``est1``, is
the one given in the block plan under Number formats.

Memory access
~~~~~~~~~~~~~

A memory request addresses one word of one macro as below. The macro field
is unchanged, and every other rule of Memory access above holds, including
the order of the error, busy and served answers and the kept halves.

============  ======================================  ===================================
Address bits  Meaning                                 Values
============  ======================================  ===================================
15:12         macro                                   0 to 11: lane m / 2, I (m even) or Q (m odd); 12 hit memory; 13 to 15 ``est0`` to ``est2``
8:0           word of a two-port macro                bits 11:9 must be 0
10:1, 0       word and half of an estimate macro      half 0 is bits 31:0, half 1 bits 63:32; bit 11 must be 0
============  ======================================  ===================================

A request with any of the bits marked 0 set is answered with error and has
no effect. This holds for each of bits 9, 10 and 11 of a two-port address
and for bit 11 of an estimate address, in reads and in writes of either
half, and a kept low half is neither used nor dropped by such a request.

The read data of every macro is registered once more near the macros
before it is gathered for the ring node, so a read of a lane, the hit
memory or an estimate macro completes in the main domain one ``clk``
cycle later than in the low-power revision. Writes and busy answers keep
their timing. The answer crosses to the ring domain by the same handshake,
so the node places a read response in the same ``ring_clk`` cycle as the
low-power revision would, or in the next one, depending on the phase of
the two clocks. The response format and data are unchanged, and a read of
a kept high half is still answered without a memory access.

Release of the main reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The count of edges is that of the low-power revision. The main domain
leaves reset after edge 2, the estimate sweep then takes 1,024 cycles and
three more pass before the ports open, so the ports open at edge 2 + 1,024
+ 3 = 1,029 (517 = 2 + 512 + 3 in the low-power revision). The two-port
sweep writes its 512 words in the first 512 of these cycles.

======  ==================================================================
Edge    Event
======  ==================================================================
2       the main domain leaves reset
514     the two-port sweep has written its last word
1,029   the drive and observation ports take their first sample
1,029   the earliest rise of ``prb_en``
======  ==================================================================

A valid pair whose drive sample and observation were both presented for
edge 1,029 or later is counted, in ``DROPS`` or in a capture, and a sample
presented for an earlier edge is ignored. ``SWEEPING`` reads 1 until the
estimate sweep has ended. ``prb_en`` rises at edge 1,029 when ``PROBE_EN``
= 1 has reached the main domain by edge 1,028, and otherwise at the edge
after the one at which it arrives.

The resend crosses from ``ring_clk`` as in the low-power revision and is
not held back by the sweep, so at the nominal clocks the settings writes
reach the main domain at the edges given above (50, 78, 202 and 234) and
``LOADED`` reads 1 from edge 295. The drain of a settings change starts only after the
two-port sweep. When all four settings writes reach the main domain by
edge 513, which the resend does at the nominal clocks with more than 250
edges to spare, the edges are:

======  ==================================================================
Edge    Event
======  ==================================================================
515     the drain of the resend's settings writes starts
531     the clear starts, after the 16-cycle drain
1,043   the clear ends, 512 cycles later
1,041   the observation presented for this edge is the first that can start a capture
======  ==================================================================

A capture needs ``LOADED`` = 1, ``RUN`` = 1 and ``HOLD`` = 0 by then. A
valid pair whose observation was presented for edges 1,029 to 1,040 is
dropped and counted in ``DROPS``. A settings write that arrives after edge
513 starts the drain later, or a second drain and clear.

Settings clear
~~~~~~~~~~~~~~

A write of ``DELAY``, ``BIN_SHIFT``, ``RHO_MAIN`` or ``RHO_PEAK`` is applied
as before, after the capture in progress and any due update, and its clear
writes zero to every one of the 512 words of the twelve lane macros and the
hit memory, the sums and counts of all four chains, in 512 cycles after the
16-cycle drain. The capture counts of all chains are cleared when the new
settings are taken, as before. ``CLEARING`` reads 1 from the write's arrival
until the clear has ended, and no capture starts meanwhile.

Update engine
~~~~~~~~~~~~~

An update starts after the 16-cycle drain, as before, and its arithmetic is
that of the block plan under Number formats, bin by bin. The engine has
three pipelined multipliers and one divider and takes a new bin every
10 cycles:

===================  ======================================  ====================
Resource             Work of one bin                         Use of its 10 cycles
===================  ======================================  ====================
multipliers (3)      24 lane multiplies, n R, ρ_main R,      28 of 30
                     ρ_peak R and λ W
divider              R = floor(2^40 / m), two bits a cycle   9 of 10
each ``est`` macro   two reads and two writes                4 of 10
===================  ======================================  ====================

Counted from the engine's start as cycle 0, bin b enters in cycle 10 b, and
the engine ends in cycle 1,309, after the last estimate write of bin 127. An
update of one chain therefore takes exactly 1,310 cycles (11.40 us), whatever
the hit counts and estimates, and ``UPDATE_CYCLES`` reads 1,310 after it. The
engine clears the sums and count of each bin of the chain after reading
them, and captures may start again in the cycle after the update ends, as
before.
