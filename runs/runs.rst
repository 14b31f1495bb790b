Runs
====

Every run that decided something, in order, named by the title of its
record. WNS, TNS and hold are setup and hold slack at the worst corner in ns
(the flow's own timer before sign-off, sign-off's after it), overflow is the
global router's excess over its adjusted capacity in tracks, DRC is the
router's violation count unless the kit's deck is named, and area is
standard-cell area.

============================================  =======  ========================  =======  =======  ============  ================  ============  ========================
Run                                           Commit   Stage reached             WNS      TNS      Hold          Overflow          DRC           Area (mm²)
============================================  =======  ========================  =======  =======  ============  ================  ============  ========================
first placement                               8aecca1  global placement          +0.342   0        not repaired  not run           not run       0.84, utilization 59.3%
first global routing                          8ac9b24  detailed routing          +0.957   0        +0.031        2,913, then 25    0             0.924
first slack sign-off                          b5349c7  sign-off slack            -11.026  -11.026  +0.010        25                0             0.924
first whole sign-off of the routed design     8663014  sign-off, no testbench    +0.893   0        +0.010        25                0 (kit deck)  0.924, utilization 59.0%
first whole sign-off with the testbench       3135d79  sign-off, PASS            +0.893   0        +0.010        25                0 (kit deck)  0.924, utilization 59.0%
second whole sign-off with the testbench      31af86e  sign-off, PASS            +0.893   0        +0.010        25                0 (kit deck)  0.924, utilization 59.0%
first drive bus revision                      a03f6a7  ECO sign-off, PASS        +0.893   0        +0.010        incremental only  0 (kit deck)  0.924, 67 cells moved
global routing without overflow               95c0c42  global routing            +0.998   0        +0.098        0, 0, 0           not run       0.919
hold and setup margin                         e611ab0  routed repair, slack      +0.908   0        +0.097        0                 0             0.922
third whole sign-off: the closed base layout  4730ad6  sign-off, FAIL (record)   +0.908   0        +0.097        0                 0 (kit deck)  0.922, utilization 58.9%
first hand-off views                          27de77c  views of both revisions
mutant survivors of the testbench             f7f4e01  bench, coverage, mutants
hand-off views of release 1.0                 fd005e2  views, model check FAIL
release 1.0                                   fd005e2  release sign-off, PASS    +0.908   0        +0.097        0                 0 (kit deck)  0.922, utilization 58.9%
release 1.0                                   5d0eb7e  release sign-off, PASS    +0.908   0        +0.097        0                 0 (kit deck)  0.922, utilization 58.9%
scan capture mode                             a2a5c12  release sign-off, PASS    +0.908   0        +0.097        0                 0 (kit deck)  0.922, utilization 58.9%
spare cells                                   c3afd9f  sign-off, FAIL            +0.913   0        +0.097        0                 0 (kit deck)  0.939, utilization 59.3%
timing models of both modes                   e6fa02f  sign-off, FAIL (record)   +0.956   0        +0.113        0                 0 (kit deck)  0.928, utilization 59.1%
release 1.1, record runs                      ca4813c  sign-off, PASS            +0.924   0        +0.087        0                 0 (kit deck)  0.941, utilization 59.4%
release 1.1                                   8aa602e  release sign-off, PASS    +0.924   0        +0.087        0                 0 (kit deck)  0.941, utilization 59.4%
metal revision 1, record run                  15f5d38  sign-off, PASS (record)   +0.924   0        +0.087        changed nets, 0   0 (kit deck)  0.941, 35 spares used
release 1.2                                   1aab74d  release sign-off, PASS    +0.924   0        +0.087        changed nets, 0   0 (kit deck)  0.941, 35 spares used
130 MHz grade, first placement                e30c8cc  global placement          +0.178   0        not repaired  not run           not run       0.87, utilization 57.8%
130 MHz grade, useful skew                    e30c8cc  clock tree, repair        +0.232   0        +0.100        not run           not run       0.93
130 MHz grade, closure                        e30c8cc  sign-off, FAIL (record)   +0.279   0        +0.087        0                 0 (kit deck)  0.939, utilization 59.3%
130 MHz grade, record run                     e30c8cc  record run, PARTIAL       +0.279   0        +0.087        0                 not run       0.939, utilization 59.3%
release 1.3                                   df37312  release sign-off, PASS    +0.279   0        +0.087        0 (grade)         0 (kit deck)  0.939 (grade), 4 builds
lockstep of the low-power revision            306e9e8  RTL lockstep, PASS
low-power revision, first layout              9ebbb31  sign-off, PARTIAL         +0.944   0        +0.092        0                 0             0.941, utilization 59.4%
power split of metal revision 1               fa837a9  power split               +0.924   0        +0.087        released          released      0.941 (release 1.3)
low-power revision, first measure             7c654ef  sign-off, PARTIAL         +1.013   0        +0.091        0                 not run       utilization 59.2%
low-power revision, first measure             3deb363  sign-off, PASS (record)   +0.821   0        +0.098        0                 0 (kit deck)  0.941, utilization 58.9%
release 1.4                                   9f8ab2b  release sign-off, PASS    +0.279   0        +0.087        0 (lp)            0 (kit deck)  0.941 (lp), 5 builds
128-bin derivative, first bench runs          1451fe9  bench, FAIL then PASS
coverage gap of the low-power revision        82928a5  bench and coverage, PASS
four-state simulator mismatch                 9aa7d7a  bench in both simulators
low-power revision, planted gate faults       23e67e8  gate proof, PASS
phase energies of the workload run            456ef93  power split, PASS
128-bin derivative, first layout              7e24e00  sign-off slack, PARTIAL   +0.408   0        +0.092        0                 0             0.949, placed 55.8%
128-bin derivative, useful skew               f49c4de  sign-off slack, PARTIAL   +0.650   0        +0.091        0                 0             1.028, utilization 58.1%
128-bin derivative, outline and gaps          f49c4de  sign-off slack, layout    +0.650   0        +0.091        46, then 0        0             1.028, utilization 58.1%
128-bin derivative, clock report              2f8e5c9  sign-off slack, clocks    +0.656   0        +0.092        0                 0             1.028, utilization 58.1%
128-bin derivative, own checks and views      217db97  own checks, PASS          +0.617   0        +0.086        0                 0             1.028, utilization 58.1%
128-bin derivative, clock report              2f8e5c9  sign-off, no testbench    +0.656   0        +0.092        0                 0 (kit deck)  1.028, utilization 58.1%
128-bin derivative, power                     ac48154  power split, PASS         +0.656   0        +0.092        0                 0 (kit deck)  1.028, utilization 58.1%
128-bin derivative, sign-off                  96415e2  sign-off, PASS (record)   +0.656   0        +0.092        0                 0 (kit deck)  1.028, utilization 58.1%
release 1.5                                   96415e2  release sign-off, PASS    +0.279   0        +0.087        0 (b128)          0 (kit deck)  1.028 (b128), 6 builds
low-power re-spin, counted power              aca4a50  power goal FAIL (record)
low-power re-spin, first layout               073a24d  power goal, FAIL          +0.939   0        +0.094        0                 0             0.941, utilization 59.4%
low-power re-spin, second layout              c5fb32b  power goal, PASS          +0.962   0        +0.100        0                 0             0.939, utilization 59.3%
low-power re-spin, first layouts              9b2fee3  sign-off, FAIL (record)   +1.002   0        +0.104        0                 0 (kit deck)  0.939, utilization 59.3%
low-power re-spin, first layouts              9b2fee3  sign-off record, PARTIAL  +1.002   0        +0.104        0                 not run       0.939, utilization 59.3%
low-power re-spin, first layouts              2fe98ae  RTL lockstep, PASS
release 1.6 runs                              c775d36  lp clock report, FAIL
release 1.6 runs                              3fcdaeb  release sign-off, FAIL    +1.002   0        +0.104        0 (lp)            0 (kit deck)  0.939 (lp), 5 of 6 builds
release 1.6 runs                              4603688  RTL lockstep, PASS
release 1.6 runs                              4603688  release sign-off, PASS    +0.279   0        +0.087        0 (b128)          0 (kit deck)  1.028 (b128), 6 builds
release 1.6 runs                              4603688  view check, FAIL (lp)
release 1.6 runs                              1c07ef6  view check, PASS (lp)     +0.947   0        +0.093        0                 not run       0.939, utilization 59.3%
release 1.6 runs                              d026696  sign-off, PASS (lp)       +1.005   0        +0.100        0                 0 (kit deck)  0.939, utilization 59.3%
release 1.6                                   d026696  release sign-off, PASS    +0.279   0        +0.087        0 (b128)          0 (kit deck)  1.028 (b128), 6 builds
compact revision, first layouts               be62d6d  clock tree, FAIL          +0.338   0        +0.100        not run           not run       0.918, floorplan 65.6%
compact revision, first layouts               be62d6d  global routing, FAIL      +0.848   0        +0.100        142               not run       0.918, floorplan 65.4%
compact revision, first layouts               be62d6d  global routing, FAIL      +0.605   0        +0.100        9,838             not run       0.934 (bank north-west)
compact revision, first layouts               be62d6d  final, FAIL (floorplan)   +1.031   0        +0.073        0                 0             0.947, floorplan 66.1%
compact revision, first layouts               71759af  final, PASS (floorplan)   +0.244   0        +0.078        0                 0             0.925, floorplan 65.5%
compact revision, first layouts               297b7b2  own checks, PASS          +0.346   0        +0.079        0                 0             0.925, floorplan 65.5%
compact revision, first layouts               3c8aa09  sign-off, FAIL (record)   +0.706   0        +0.010        0                 0 (kit deck)  0.936, utilization 66.0%
compact revision, first layouts               3c8aa09  compact power, FAIL     
compact revision, first layouts               3c8aa09  power attempts, FAIL      +0.194   0        +0.077        0, 1, 3, 9        not run       0.926 to 0.934
compact revision, first layouts               ac2de1f  sign-off record, PARTIAL  +0.706   0        +0.010        0                 not run       0.936, utilization 66.0%
release 1.7 runs                              058865d  release run, STOPPED
release 1.7 runs                              a539119  release run, STOPPED      +0.279   0        +0.087        0                 0 (kit deck)  4 of 7 builds passed
release 1.7 runs                              50ab70e  compact slack alone       +0.706   0        +0.010        not run           not run       removal, ring_rst_n
release 1.7                                   50ab70e  release sign-off, PASS    +0.279   0        +0.010        0 (compact)       0 (kit deck)  1.028 (b128), 7 builds
release 1.7                                   50ab70e  compact power, FAIL     
release 1.7                                   50ab70e  CI, PASS (28 steps)
release 1.7                                   50ab70e  view check, PASS (7)
RTL mends, layouts                            ef14d51  metal ECO, FAIL                                                                           spare_g80_inv_0/Y shut in (DRT-0073)
RTL mends, layouts                            ef14d51  global route, FAIL                                        4 (compact)                     middle lane channel, column A
RTL mends, layouts                            ab90c41  floorplan check, FAIL                                     0                               59.007% grade, 59.019% low-power, 65.733% compact
RTL mends, layouts                            fa82a7a  record runs, PARTIAL      +1.024   0        +0.090        0                 not run       0.934 (base, drive bus, metal revision 1)
RTL mends, layouts                            fa82a7a  record run, PARTIAL       +0.766   0        +0.055        0                 not run       0.934 (grade), utilization 58.790%
RTL mends, layouts                            fa82a7a  record run, FAIL (clock)  +1.317   0        +0.093        0                 not run       0.925 (low-power), 150.66 ps clock pin
RTL mends, layouts                            fa82a7a  record run, PARTIAL       +0.690   0        +0.076        0                 not run       1.017 (derivative)
RTL mends, layouts                            0a88018  record run, PARTIAL       +1.317   0        +0.093        0                 not run       0.925 (low-power), utilization 58.577%
RTL mends, layouts                            0a88018  record run, FAIL (slew)   +0.486   0        +0.059        0                 not run       0.926 (compact), 0.757 ns macro clock pin
RTL mends, layouts                            1bbef46  record run, PARTIAL       +0.576   0        +0.052        0                 not run       0.932 (compact), utilization 65.434%
release 1.8 runs                              6581579  release run, KILLED                                                                       out of memory at the base sign-off
release 1.8                                   6581579  CI, PASS (28 steps)
release 1.8                                   d4802b5  release sign-off, PASS    +0.576   0        +0.052        0 (compact)       0 (kit deck)  1.017 (b128), 7 builds
release 1.8                                   d4802b5  compact power, FAIL
============================================  =======  ========================  =======  =======  ============  ================  ============  ========================
