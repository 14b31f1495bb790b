Second whole sign-off with the testbench
========================================

After the testbench gained the checks that killed two mutant survivors, and
the plan settled the points the testbench had found open, the unchanged
base layout was signed off whole again at commit 31af86e, without
``--record``, so that the record check compared its figures with
``runs/signoff.csv``. It took 30 minutes and gave SIGNOFF PASS.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 160 s
   PASS  gatesim      20 of 20 items passed, 253 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================  ===========  ===========
Figure                 First run    This run
=====================  ===========  ===========
lines covered          not kept     99.38%
branches covered       not kept     98.24%
mutants, all           26 of 30     28 of 30
mutants, control       19 of 20     19 of 20
setup slack            +0.893 ns    +0.893 ns
hold slack             +0.010 ns    +0.010 ns
power                  50.5 mW      50.5 mW
=====================  ===========  ===========

The uncovered lines are listed in the run's coverage report. Among them is
the ``test_mode`` arm of the reset synchronizer, which no functional run
takes.
