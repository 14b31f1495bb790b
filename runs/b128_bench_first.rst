128-bin derivative, first bench runs
====================================

The derivative's model and testbench are the low-power revision's copy (the
locked testbench with metal revision 1's bench patch) with
``b128/bench.patch``, which ``make b128-src`` applies after the unit patches
of ``b128/rtl``. The derivative's figures stand as constants in the model's
package: ``BINS`` (128) sets the top bin, the two-port words (512), the
estimate blocks (512 words) and macros (1,024 words), the shift that spreads
the full drive over every bin (23) and the sweep (1,024 cycles), and
``UPDATE_CYCLES`` (1,310), ``BLOCK_ID`` (0xDCA20100) and
``FIRST_CAPTURE_AFTER_OPEN`` (12) follow the interface reference. Every run
that updates a chain holds ``UPDATE_CYCLES`` to exactly 1,310.

A run can hold several parts, named in ``+test`` and separated by commas,
each starting where the one before left the block. Each part is a named
case, so a failing part does not stop the next one. The design description
keeps twelve runs:

==================================  ==================================================================
Run                                 New part and what it checks
==================================  ==================================================================
``+test=workload``                  all 512 hit-count words read back, bins 0 to 127 at shift 23
``+test=forward,forward_bins``      ``forward_bins``: the same lane word again at distances one to
                                    three, with the words between differing only in bin bit 6 or in
                                    chain bits 7 and 8
``+test=cap``                       none
``+test=amplitude,bins``            ``bins``: bins 64 to 127 on every chain, drive above bin 127 and
                                    the largest envelope (2^31) clamped to 127 at shifts 19, 0, 9, 23
                                    and 24, an update over the upper bins of chain 3
``+test=ewls,full_update``          ``full_update``: every bin of chain 1 hit in one update, then of
                                    chain 3 twice (even bins first), every estimate word read back;
                                    an update made due by a one-pair capture; ``HOLD`` arriving in
                                    the drain before an update
``+test=settings,clear_chains``     ``clear_chains``: captures on all chains, then settings writes
                                    under ``HOLD``, during a capture of chain 3 and with an update
                                    due, each followed by a read of all 512 hit words and lane words
                                    of chains 2 and 3
``+test=access,address``            ``address``: words with bit 8 (two-port) or bit 10 (estimate)
                                    set in every macro beside the word without it, kept halves of
                                    such word pairs, an error for each of bits 9 to 11 and bit 11 in
                                    reads and writes, zero data in error and busy answers to a kept
                                    high half
``+test=ring``                      none
``+test=resets,shift``              ``shift``: scan shift with every clock gate open, then a reset of
                                    both domains and an update
``+test=sweep,sweep_end``           ``sweep_end``: 40 pairs from four edges before the opening with a
                                    capture allowed (12 dropped, the capture from edge 1,041), reads
                                    around the end of the sweep under ``HOLD`` (busy until the clear
                                    has ended), retry answers in a main reset and in the resend, a
                                    main reset in capture mode
``+test=errors``                    none (``ID`` 0xDCA20100)
``+test=seeds``                     none
==================================  ==================================================================

On the low-power revision's RTL
-------------------------------

The bench ran on the low-power revision's RTL before the derivative's RTL
existed, with an empty list of unit patches and a temporary copy of the
low-power revision's sign-off configuration whose design description names
``build/b128/src`` and the twelve runs above:

.. code-block:: text

   make b128-src B128_PATCHES=
   signoff run <temporary configuration> --only bench --out build/so_lp_newbench

All twelve runs failed (bench at commit 1451fe9). Every run first fails on
the ``ID`` read of its start. The new parts fail where the low-power
revision keeps 64 bins: it caps the bin at 63, refuses words of 256 and
above with error, opens its ports at edge 517 and ends an update after
1,048 cycles.

===================================  ==========  ============================================================
Run                                  Mismatches  First mismatch of the new part
===================================  ==========  ============================================================
``workload``                         969         ``hit count word 63: expected 0x32, seen 0xbe0``
``forward,forward_bins``             343         ``status 3 for request 324cd41200000000`` (est0 word 521)
``cap``                              158
``amplitude,bins``                   2,509       ``read data 0x0000035d, expected 0x00000000`` (hit word 63)
``ewls,full_update``                 4,198       ``UPDATE_CYCLES 1048, not 1310``
``settings,clear_chains``            1,966       ``status 3 for request 32d1c10000000000`` (hit word 256)
``access,address``                   143         ``status 3 for request 33c2015246c79aa7`` (lane 0 I, word 338)
``ring``                             50
``resets,shift``                     4,113       ``UPDATE_CYCLES 1048, not 1310``
``sweep,sweep_end``                  2,028       ``prb_en is 1 in reset or in the sweep``, then
                                                 ``status 3`` for hit word 510
``errors``                           3           ``ID: read value: expected 0xdca20100, seen 0xdca10101``
``seeds``                            2
===================================  ==========  ============================================================

A named case prints only its first three mismatches, so the counts are
those of the summary line. The ``sweep_end`` part saw 36 error answers and
no read served within 600 cycles of the opening.

The same patch with the three constants set back to the low-power
revision's (``BINS`` 64, ``UPDATE_CYCLES`` 1,048, ``BLOCK_ID`` 0xDCA10101),
on the same RTL, passed eleven of the twelve runs, the new parts included:
the first capture then comes 12 edges after the opening at edge 517, as at
1,041 after 1,029. The twelfth fails in ``address`` on two lines:

.. code-block:: text

   MISMATCH 297887300 ns, clk cycle 34239: address: response data 0x51525354 where 0 is expected, request 3291da0f00000000
   MISMATCH 300167300 ns, clk cycle 34501: address: response data 0x51525354 where 0 is expected, request 3293d20f00000000

These are an error answer (bit 11 set) and a busy answer to a read of a kept
high half. The released node returns the kept half with such answers,
where the interface reference gives zero data in every answer without read
data. This holds for every released build, whose ring node is the same. The
derivative's node answers with zero data, and its interface section says
so. With the two answers taken out, the copy at commit 82928a5 passed all
twelve runs, its branch coverage on the low-power revision's RTL was 100% (record "Coverage
gap of the low-power revision"), and sign-off's gate simulation passed 24 of
24 runs on the low-power revision's synthesized and final netlists, so the
scan shift and capture mode parts also hold on a netlist with its chains.

On the derivative's RTL
-----------------------

With the unit patches of ``b128/rtl`` at commit 3cacd90 (every unit, the
update engine included) given on the command line, the bench at commit
1451fe9 passed all twelve runs, with ``FIGURE sample_rate_pct 100`` and
``FIGURE update_cycles 1310`` in eight runs. Before that commit the
``resets`` and ``errors`` runs failed on ``STATUS: expected 0x41, seen
0x51`` after a ring reset alone: the resend's settings start a clear of 512
cycles that outlasts the resend, and the bench now waits for ``CLEARING``
to fall as well as for ``LOADED``. The twelve runs take 11.5 s of wall time
one after another, against 3.0 s for the low-power revision's.

In the four-state simulator
---------------------------

The same twelve runs in the four-state simulator (document "Tools", section
Simulation) pass ``errors``, ``ring`` and ``seeds`` on the derivative's RTL,
and ``errors``, ``ring`` and ``seeds`` on the low-power revision's RTL with
the constants set back. The locked testbench there passes four of its twelve
runs on the low-power revision's RTL (``errors``, ``ring``, ``seeds`` and
``sweep``). The failures are of the kinds that the locked testbench shows:
``DROPS``, ``UPDATES`` and ``CAPTURE_COUNT`` off by a few, sums and
estimates that differ, ``bench presented N pairs while an update or clear
had no known end``, and in ``sweep`` and ``sweep_end`` a model that counts
no dropped pair at the opening. They were not traced further.

Planted faults
--------------

Eight changes were planted one at a time in copies of the derivative's RTL
at 3cacd90, each run through the twelve runs with ``--only bench`` (bench at
1451fe9). Every one failed:

==================================================  =================================================
Change                                              Runs that failed, by part
==================================================  =================================================
lane forwarding at distance one compares 8 bits     ``forward_bins``
hit counter forwarding at distance two, 8 bits      ``forward_bins``
settings clear ends at word 255                     ``bins``, ``settings``, ``clear_chains``,
                                                    ``sweep_end`` (first capture too early)
kept-half key without address bit 10                ``address``
two-port address bit 9 not refused                  ``access``, ``address``, ``errors``
update ends in cycle 1,308                          eight runs, every updating part
bin clamped only from 256 up                        ``workload``, ``bins``, ``full_update``,
                                                    ``clear_chains``
estimate sweep one word short                       all twelve
==================================================  =================================================

Mutants on the derivative's RTL
-------------------------------

The same temporary configuration with ``--only bench,mutants`` (RTL at
3cacd90, bench at 1451fe9) caught 27 of the 30 mutants drawn over all
modules and 19 of the 20 in control logic, against the bars of 26 and 14.
Two survivors are those of every release since 1.1: the test enable of
``u_regs.u_return_gate`` stuck at 1, and ``u_update.cycle`` without reset.
The other two are new:

=================================================  ==============================================================
Survivor                                           Why no run sees it
=================================================  ==============================================================
``B_CLK`` of the hit memory inverted               the write then lands half a cycle early with the same address
                                                   and data, and no read of that word comes before the next
                                                   rising edge, because the counter forwards the three newest
                                                   counts
bit 0 of ``bit_length`` stuck at 1 in the gain     it changes the gain only when the product's length is exactly
of the late peaking lane's Q part                  23 more than its shift; the gain is then at least 2^25, so the
                                                   new estimate clamps to the same bound either way
=================================================  ==============================================================

Neither is visible at the ports in a simulation without delays, so no test
was added for them. The second is equivalent, which the mutant check's proof
did not decide within its time.

Not run
-------

Gate simulation was not run on the derivative, whose netlist does not exist
yet. The runs above are the bench's figures only, and sign-off of
``dcal-b128`` will judge them with its own configuration.
