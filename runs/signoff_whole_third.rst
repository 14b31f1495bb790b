Third whole sign-off: the closed base layout
============================================

The base layout with the lane columns moved east, no global routing
overflow and the hold repair on the routed design was signed off whole from
the working build at commit 4730ad6, before the drive bus revision was built
again. It took 32 minutes and failed on the record check alone, because the
new layout moved two recorded figures by more than their 2%:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 138 s
   PASS  lvs          12 of 12 items passed, 607 s
   PASS  drc          3 of 3 items passed, 1911 s
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 49.241, recorded as 50.512 (within 1.01)
           fail wire_length_um: 3.6569e+06, recorded as 3.7573e+06 (within 7.51e+04)
   SIGNOFF FAIL dcal (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The shorter wires come from the wider gap beside
``est0``, which lets the links between the update engine and the estimate
macros run straighter, and the lower power follows from their smaller load.
The figures of both revisions were therefore renewed by ``--record`` runs
of their own (sign-off forbids recording in a release run) on the same
layout, and committed in fd005e2.

=========================  ==============  ==============
Figure                     31af86e         4730ad6
=========================  ==============  ==============
setup slack, slow          +0.893 ns       +0.908 ns
hold slack, fast           +0.010 ns       +0.097 ns
power                      50.5 mW         49.2 mW
wire length                3.757 m         3.657 m
placed cells               51,837          51,899
utilization, routed        59.0%           58.9%
static IR drop             0.06%           0.04%
DRC, LVS, antennas         clean           clean
=========================  ==============  ==============

The testbench of this run was the one before the new checks of the ports'
opening after ``rst_n`` (mutants 28 of 30 and 19 of 20, as before).
