Hold and setup margin
=====================

The whole sign-off at commit 31af86e passed with +10 ps of hold at the fast
corner in both modes, although the flow repairs hold with 0.1 ns of margin.
The block aims at +30 ps there, with the 50 ps hold uncertainty kept, because
hold inside a block reads a few ps worse in flat timing at the top than
alone.

Before
------

Sign-off's ten worst hold ends at the fast corner were the same in ``func``
and ``shift``, all on the update engine's links to the estimate macros. The
cells come from ``make worst-paths`` on the same DEF, rebuilt at ae95f7f
byte for byte, and on sign-off's saved SPEF of that run; the second figure is
that timer's reading:

.. code-block:: text

   +0.010 (-0.001 here)  u_update.est_wdata[113]$_DFF_P_ -> u_est1.u_macro
           through rebuffer10574 (sg13g2_dlygate4sd1_1), hold18196 (sg13g2_buf_1)
   +0.013 (-0.005 here)  u_update.est_addr[3]$_DFF_P_ -> u_est0.u_macro
           through rebuffer6050 (sg13g2_buf_2), rebuffer6051 (sg13g2_buf_1)
   +0.028 (+0.017 here)  u_update.est_wdata[120]$_DFF_P_ -> u_est1.u_macro
           through rebuffer6085 (sg13g2_buf_1), hold18183 (sg13g2_dlygate4sd2_1)
   +0.037 (+0.018 here)  u_update.est_addr[8]$_DFF_P_ -> u_est0.u_macro
           through rebuffer6060 (sg13g2_buf_2), rebuffer6061 (sg13g2_buf_1)
   +0.045 (+0.027 here)  u_update.est_addr[1]$_DFF_P_ -> u_est0.u_macro
           through rebuffer6039 (sg13g2_buf_2), rebuffer6040 (sg13g2_buf_1)
   +0.048 (+0.042 here)  u_update.est_addr[19]$_DFF_P_ -> u_est2.u_macro
           through rebuffer6038 (sg13g2_buf_1), hold18273 (sg13g2_buf_1)
   +0.075 (+0.064 here)  u_update.est_wdata[125]$_DFF_P_ -> u_est1.u_macro
           through rebuffer10297 (sg13g2_buf_2), hold18188 (sg13g2_dlygate4sd2_1)
   +0.081 (+0.062 here)  u_update.est_addr[2]$_DFF_P_ -> u_est0.u_macro
           through rebuffer6048 (sg13g2_buf_2), rebuffer6049 (sg13g2_dlygate4sd2_1)
   +0.085 (+0.074 here)  u_update.est_wdata[114]$_DFF_P_ -> u_est1.u_macro
           through rebuffer10296 (sg13g2_buf_1), hold18195 (sg13g2_buf_1)
   +0.086 (+0.080 here)  u_update.est_addr[18]$_DFF_P_ -> u_est2.u_macro
           through rebuffer6037 (sg13g2_dlygate4sd1_1), hold18204 (sg13g2_buf_1)

Each path is a register in the update band driving a buffer on a long wire
to its macro (down the gap beside ``est0`` for ``est0`` and ``est1``), and
one delay cell or buffer at the macro.

Why the flow's figure differed
------------------------------

The same routed database read, at the fast corner:

============================================================================  =========
Reading                                                                       Hold
============================================================================  =========
flow, after the repair at global route, on global-route wires                 +0.100 ns
flow, after detailed routing, platform rules, nominal capacitance             +0.031 ns
the same with the kit's rules, as sign-off extracts                           +0.027 ns
the same with sign-off's corner capacitance (fast -12%), both corners loaded  -0.005 ns
sign-off, one corner a session                                                +0.010 ns
============================================================================  =========

Three causes, in order of size. The flow repaired hold last on global-route
estimates, and detailed routing took about 70 ps from the shortest paths
into the macros. The flow extracted at nominal capacitance, while sign-off
reads the fast corner with 12% less, which takes another 32 ps from
data paths that are mostly wire. The kit's rules read 4 ps less than the
platform's. Loading both corners in one session read 15 ps worse than
sign-off's one corner a session, which errs on the safe side. No hold end of
sign-off was missing from the flow's timing.

Fix
---

A repair stage on the routed design (``flow/repair.tcl``) extracts with the
kit's rules, scales each corner's capacitance as sign-off does, repairs
limits, setup and hold (0.05 ns margin) at both corners, and routes the
changed nets again. On the final layout detailed routing had left -0.003 ns
of fast-corner hold, -0.025 ns of slow-corner setup on one long net, and two
slew and one capacitance violations; the stage added 228 cells, changed 304
in all, routed 593 nets again and left none of these. The route and final
stages report on the same parasitics. The flow's own reading after the stage
is +0.090 ns of hold at the fast corner and +0.691 ns of setup at the slow
one.

After
-----

Sign-off's ten worst hold ends at the fast corner of the base revision in
the release run of commit fd005e2 (and, the same, in the third whole
sign-off), in ``func``; ``shift`` and both modes of the drive bus revision
read the same ten, since the revision moved no cell near them. With the
cells of each path
(``make worst-paths``, which times sign-off's ends again on its database and
SPEF; the second figure is that timer's reading):

.. code-block:: text

   +0.097 (+0.088 here)  u_lane2.sum_i[19]$_DFF_P_ -> u_lane2.u_acc_i.u_macro
           through hold18018 (sg13g2_dlygate4sd2_1), hold18019 (sg13g2_dlygate4sd3_1)
   +0.099 (+0.091 here)  u_lane0.sum_q[17]$_DFF_P_ -> u_lane0.u_acc_q.u_macro
           through hold17992 (sg13g2_dlygate4sd2_1), hold17993 (sg13g2_dlygate4sd3_1)
   +0.101 (+0.091 here)  u_lane1.sum_q[24]$_DFF_P_ -> u_lane1.u_acc_q.u_macro
           through hold17914 (sg13g2_dlygate4sd2_1), hold17915 (sg13g2_dlygate4sd3_1)
   +0.101 (+0.097 here)  u_update.est_wdata[157]$_DFF_P_ -> u_est2.u_macro
           through rebuffer6247 (sg13g2_buf_2), hold18026 (sg13g2_dlygate4sd2_1), hold18027 (sg13g2_dlygate4sd3_1)
   +0.102 (+0.091 here)  u_lane2.sum_i[23]$_DFF_P_ -> u_lane2.u_acc_i.u_macro
           through hold18004 (sg13g2_dlygate4sd2_1), hold18005 (sg13g2_dlygate4sd3_1)
   +0.102 (+0.091 here)  u_lane1.wr_en_i$_DFF_P_ -> u_lane1.u_acc_i.u_macro
           through hold18584 (sg13g2_dlygate4sd1_1), rebuffer6684 (sg13g2_buf_1)
   +0.102 (+0.091 here)  u_lane1.sum_i[24]$_DFF_P_ -> u_lane1.u_acc_i.u_macro
           through hold17950 (sg13g2_dlygate4sd2_1), hold17951 (sg13g2_dlygate4sd3_1)
   +0.103 (+0.087 here)  u_lane3.sum_q[20]$_DFF_P_ -> u_lane3.u_acc_q.u_macro
           through hold17396 (sg13g2_dlygate4sd3_1), hold17397 (sg13g2_buf_2), rebuffer6834 (sg13g2_buf_1)
   +0.103 (+0.095 here)  u_lane3.sum_i[3]$_DFF_P_ -> u_lane3.u_acc_i.u_macro
           through hold18148 (sg13g2_dlygate4sd2_1), hold18149 (sg13g2_dlygate4sd3_1)
   +0.104 (+0.092 here)  u_lane0.sum_q[27]$_DFF_P_ -> u_lane0.u_acc_q.u_macro
           through hold18188 (sg13g2_dlygate4sd3_1), hold18189 (sg13g2_dlygate4sd2_1)

Every one is a lane's write data or enable into its own accumulator macro,
where the macro's hold time (0.85 to 1.38 ns at the slow corner) needs two
delay cells, and the margin is what the repair left above its 0.05 ns aim.
The links to ``est0`` and ``est1`` have left the list.

Sign-off's ten worst setup ends at the slow corner in ``func``:

.. code-block:: text

   +0.908 (+0.731 here)  u_ctrl.read_wait[0]$_DFFE_PP0P_ -> u_ctrl.mem_rdata[8]$_DFFE_PP_
   +0.911 (+0.738 here)  u_ctrl.read_wait[0]$_DFFE_PP0P_ -> u_ctrl.mem_rdata[9]$_DFFE_PP_
   +1.005 (+0.963 here)  u_est0.u_macro -> u_cancel.gm_i[13]$_DFF_P_    through rebuffer5769 (sg13g2_buf_2)
   +1.032 (+0.987 here)  u_est0.u_macro -> u_cancel.gm_i[3]$_DFF_P_     through rebuffer5759 (sg13g2_buf_8)
   +1.037 (+0.988 here)  u_est0.u_macro -> u_cancel.gm_i[10]$_DFF_P_    through two inverters
   +1.038 (+0.988 here)  u_est0.u_macro -> u_cancel.gm_i[1]$_DFF_P_     through two inverters
   +1.043 (+0.993 here)  u_est0.u_macro -> u_cancel.gm_i[9]$_DFF_P_     through two inverters
   +1.046 (+1.000 here)  u_est1.u_macro -> u_cancel.gp_q[0]$_DFF_P_     through rebuffer5840 (sg13g2_buf_8)
   +1.048 (+1.017 here)  u_est1.u_macro -> u_cancel.gp_q[9]$_DFF_P_     through rebuffer5849 (sg13g2_buf_2)
   +1.050 (+1.012 here)  u_est0.u_macro -> u_cancel.gm_i[0]$_DFF_P_     through two inverters

The first two are the firmware read multiplexer in ``u_ctrl``: the word
select from ``read_wait`` fans out over 18 cells, 10 of them buffers, to the
read data of macros across the die, and the path spends 5.4 ns of its
7.3 ns there. It is a path of the held block, used only while the
pipelines are drained. The rest are the canceller's capture of the on-time
estimates, where the macros' clock-to-output of 6.4 to 6.6 ns leaves about
1 ns, as the plan's budget says. In ``shift`` the worst setup is +16.1 ns,
on the ring inputs through the node's decode.

===================================  ===================  ===========
Sign-off figure                      31af86e and a03f6a7  fd005e2
===================================  ===================  ===========
fast-corner hold, base, both modes   +0.010 ns            +0.097 ns
fast-corner hold, revision, both     +0.010 ns            +0.097 ns
slow-corner setup, base ``func``     +0.893 ns            +0.908 ns
slow-corner setup, revision          +0.893 ns            +0.908 ns
===================================  ===================  ===========

The timer of ``make worst-paths`` reads the same ends 4 to 16 ps lower in
hold and up to 0.18 ns lower in setup than sign-off. Its readings serve only
to show the cells; the slacks above are sign-off's.
