First sign-off of slack, electrical and clocks
==============================================

The first routed database was timed by the sign-off command's slack,
electrical and clocks checks. Clocks passed. Electrical failed because 136
ports that switch had no buffer, and the routed stages had been timed with
ideal clocks. Slack failed in shift mode alone:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -11.026 ns, rst_n to u_regs.u_main_reset_sync.stage[0]$_DFF_PP0_/D; 1 of 16869 endpoints miss

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
reaches the ring domain's copy of the main reset directly. The port has the
shift budget of 16 ns, but the crossings file bounded every crossing by a
fixed 8.70 ns with ``-ignore_clock_latency``, so no layout could meet it.
The bound now follows the period of ``clk`` in each mode (8.70 ns in
``func``, 40 ns in ``shift``). Every port that switches is buffered before
the clock tree, and the stages after the tree are timed with propagated
clocks and port delays taken from the tree's mean arrival.

=======================  ==========  ==========
Check                    Before      After
=======================  ==========  ==========
slack                    39 of 42    42 of 42
electrical               failed      19 of 19
clocks                   16 of 16    16 of 16
worst setup, func slow   +0.893 ns   see the whole run
=======================  ==========  ==========
