Hand-off views on sign-off's parasitics, and the port hold paths
================================================================

This record times the final layout of Release 1.0 (run 14) again, with the
parasitics of its release sign-off. No layout was built. The worst-path
report now reads the port paths as sign-off does, and the hand-off views are
written from sign-off's parasitics, with the block's derates in every arc and
no arc on ``rst_n``.

Port paths in the worst-path report
-----------------------------------

``make paths`` read the link input hold paths at ff_n40C_1v95 up to 17 ps
below sign-off. Both time the same endpoint with the same parasitics and the
same data path, but count the external delay from different registers:

.. code-block:: text

   sign-off, hold.rpt       u_queue.link_nonempty[237]$_DFFE_PP0P_/CLK   1.4281   slack 0.1206
   make paths, before       u_timers.g_link[219].timer[14]$_DFF_P_/CLK   1.4113   slack 0.1035
                            (enq_data[22] -> u_ingress.stage_length[6]$_DFFE_PP_/D)

The constraints pick the register nearest the mean clock arrival while they
are read, and the budgets of every ``clk`` port count from it. The script read
the constraints before the parasitics, so the pick was made on arrivals
without any wire (mean 0.993 ns at ff_n40C_1v95), and it fell on a register
behind a clock gate. With the parasitics in, that register lies 17.9 ps
before the mean of 1.503 ns, so every ``clk`` input read 17 ps too little hold
slack. At ss_100C_1v60 the same fault picked ``u_timers.g_link[37].timer[0]``,
22.6 ps before the mean of 3.970 ns, and the input setup slacks read 24 ps
too much. The script now reads the parasitics before the constraints, and
again after them for the port loads, as sign-off does. It then picks
registers within 0.1 ps of sign-off's.

============================================================  ======  =======  ======  ========
Path                                                          Corner  Before   After   Sign-off
============================================================  ======  =======  ======  ========
setup, ``deq_ready`` to ``u_egress.deq_data[30]``             ss      +0.534   +0.510  +0.510
removal, ``hresetn`` to ``u_ahb.hrdata[12]``                  ff      +0.119   +0.118  +0.118
hold, ``enq_data[22]`` to ``u_ingress.stage_length[6]``       ff      +0.103   +0.120  +0.121
============================================================  ======  =======  ======  ========

The worst hold path of the block is therefore the release of ``hresetn``, as
sign-off gives it, and the link inputs follow within 3 ps. The hand-off step
read the constraints in the same order and now reads them after the
parasitics too. The layout flow's ECO step still reads them before its own
extraction, which was left alone, since it would change the layout.

Hand-off views
--------------

The views of Release 1.0 were written from the flow's extraction, with no
derate in their delay arcs and with setup arcs on ``rst_n``. Their clock table
counted from an ideal edge at the clock pin. Read as their notes said, with
the chip's derates on the delay arcs, and compared port by port with the
block's own timing on sign-off's parasitics, they were optimistic by up to
0.142 ns (``pause[*]`` setup at ss_100C_1v60) and by 32 ps on the hold of the
link inputs at ff_n40C_1v95. The new views are written after sign-off from
its parasitics, and ``make handoff-compare`` repeats this comparison on any
final layout.

=================================  =====================  ====================
Port slack, view minus block       Release 1.0's views    new views
=================================  =====================  ====================
ss_100C_1v60, setup                -0.228 to +0.142 ns    -0.248 to +0.003 ns
ss_100C_1v60, hold                 -0.315 to +0.094 ns    -0.242 to +0.006 ns
ff_n40C_1v95, setup                -0.100 to +0.093 ns    -0.102 to +0.001 ns
ff_n40C_1v95, hold                 -0.110 to +0.032 ns    -0.099 to +0.002 ns
=================================  =====================  ====================

The remaining pessimism is on the outputs. The block's own timing credits an
output path with the clock tree that its register shares with the reference
register (0.154 ns on ``deq_data[30]`` at ss_100C_1v60), which a register at
the far end of the port does not share. How much it credits depends on the
register that stands for the mean. Sign-off's own pick shares more of the
tree with some output registers and reads up to 0.40 ns more (``deq_data[30]``
hold at ss_100C_1v60, +2.180 ns against +1.784 ns through the view). The
integration notes give the table of each port group.

The mean ``clk`` delay at the registers, counted from the clock pin driven as
the constraints assume, moves from the figures of Release 1.0's notes:

===========================================  ============  ============
Mean ``clk`` delay                           ss_100C_1v60  ff_n40C_1v95
===========================================  ============  ============
all registers, Release 1.0's notes           3.679 ns      1.368 ns
all registers, sign-off's parasitics         3.763 ns      1.426 ns
all registers, clock pin driven              3.841 ns      1.447 ns
408 link registers                           3.844 ns      1.475 ns
===========================================  ============  ============

A chip balanced to the old figures loses 79 ps of hold margin on the link
inputs at ff_n40C_1v95 (+0.119 ns becomes +0.040 ns on ``enq_data[22]``) and
162 ps of setup margin on the link outputs at ss_100C_1v60. ``make
handoff-check`` now fails if the link registers move more than 50 ps from
3.844 ns and 1.475 ns.

Sign-off's extraction alone (``--only parasitics``) took 5 minutes 6 seconds
on three cores and wrote the same SPEF as the release run, but for its date
line. CI's subset of sign-off writes the same parasitics (14.5 minutes on
three cores), and the views, their read-back and the comparison then take
37 seconds more. ``make handoff`` with an empty sign-off folder ran the
extraction itself and had the views after 4 minutes 53 seconds.

Not run: ``make signoff`` from a clean clone and the whole of ``.ci/run``.
The steps were run one by one on a copy of the release build. There, make
merged the GDS again because ``flow/merge_gds.py`` was newer in the new
checkout, and the new ``final.gds`` differs from the release's only in the dates
of its library and cell records.
