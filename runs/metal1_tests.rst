Metal revision 1 tests
======================

The change of metal revision 1 (interface reference, section Metal revision
1) was written into the model and testbench first, as the patch
``eco/metal1_bench.patch``, and the patched testbench was run on the RTL of
release 1.1 before the RTL changed. That run is the change's reason.

Two runs were added, so the testbench has twelve. ``errors`` gets an error
answer in each request class with no other request in flight (a read of an
unlisted address, a write of ``ID`` and op 4 in the register class; a read
outside the macros, a high-half write with no kept low half and op 6 in the
memory class), reads ``RING_LOST`` after each, reads it again to see the bit
cleared, and places a memory-class error one cycle before and in the cycle
after a register read of ``RING_LOST`` is taken (design review cases E2 and
E5). ``seeds`` runs the probes with ``SEED`` = 0 and with an even seed
against the model.

Failing run on the unpatched RTL
--------------------------------

A design description naming ``rtl/*.sv`` and the patched testbench, with
``signoff run ... --only design,bench``, at commit 578a42c:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 13 s
     fail run/test=workload: BENCH FAIL, after: MISMATCH 6847300 ns, clk cycle 787:
          read data 0xdca10100, expected 0xdca10101, request 300d000000000000
     fail run/test=errors,seed=11: BENCH FAIL in E2 register class, E2 memory class, E5,
          E5 read window from a clear bit, E5 read window from a set bit, refused RING_LOST, ID
     fail run/test=seeds,seed=12: BENCH FAIL in SEED 0, even seed, after: MISMATCH ...

Every run reads ``ID`` while it starts, so all twelve fail on it. The
``errors`` run fails in each of its cases, and ``seeds`` in both seeds.
