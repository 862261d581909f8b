Macro input slew and the paths that limit the clock
===================================================

The macro's view limits slew at its address and mask pins to 0.04 ns, and its
tables end at that slew. The set-up step used to drop that limit, so the
macro inputs were held only to the block's 1.5 ns, and run 10 reached 1.092 ns
at a ``din0`` pin at ss_100C_1v60. The run-time copy of the view now gives
every macro input pin but the clocks a limit of 0.5 ns, the view's own
default, and repair meets it at every stage (run 12). The timer takes no pin
in ``set_max_transition``, so the limit cannot stand in the constraints, and
the entry under ``timing.macro_pin`` was removed, so that sign-off holds these
pins to the view's limit.

``make check-macro-slew`` gives the worst slew of each class of macro pin at
both corners, with the flow's parasitics. It failed on the layout of run 10
with the new view (eight classes over the limit) and passes on run 12.

==========  ==============  ==============  ==============  ==============
Pins        ss, run 10      ss, run 12      ff, run 10      ff, run 12
==========  ==============  ==============  ==============  ==============
``addr0``   0.911 ns        0.310 ns        0.381 ns        0.134 ns
``din0``    1.092 ns        0.356 ns        0.512 ns        0.160 ns
``wmask0``  0.959 ns        0.345 ns        0.413 ns        0.158 ns
``csb0``    0.752 ns        0.250 ns        0.298 ns        0.110 ns
``web0``    0.720 ns        0.275 ns        0.316 ns        0.120 ns
``addr1``   0.841 ns        0.307 ns        0.358 ns        0.137 ns
``csb1``    0.665 ns        0.273 ns        0.290 ns        0.116 ns
==========  ==============  ==============  ==============  ==============

Sign-off's own check agrees, with the macro pin now the worst of the block:

.. code-block:: text

   pass slew/func/ss_100C_1v60: 0 pins over; worst u_shaper.lb_b1_w0.u_macro/din0[17] 0.3474 ns (at most 0.5)

The new limit moved the placement. Before the tree, run 12 reads WNS
-0.935 ns and TNS -14.274 ns at ss_100C_1v60 with ideal clocks (run 10:
-1.233 ns and -9.902 ns). The repair after the tree started from -1.133 ns
at the ``csb1`` pin of ``ds_b0_w0``, and the repair at global route from
-0.474 ns, which it closed by rebuilding logic. That adds about 3,000
inverters and 2,000 NAND2 gates against run 10, so the final layout has
92,556 cells where run 10 had 87,088. Global route ended with 2 tracks of
overflow on one gcell edge after antenna repair, and the router left no
violation.

Whole sign-off
--------------

A clean clone of ``7b60d0e`` with an empty build folder ran
``make signoff SIGNOFF_ARGS="--record -j 8"`` (run 13). It rebuilt the same
netlist and final DEF as run 12 byte for byte, passed the project's own
checks (scan shift through all nine chains, reset from an unknown state,
equivalence, layout targets, withdrawn macro, macro slew, hand-off views),
and the sign-off command passed on the limits that now hold the outline goal:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 448 s
   PASS  slack        42 of 42 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  lvs          10 of 10 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 2137 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal on the outline passed with 6,643,448 um2 against 6,650,000 um2.

=========================================  ==================  ==================
Figure                                     Record 07           Record 08
=========================================  ==================  ==================
setup slack, func, ss_100C_1v60            +0.355 ns           +0.456 ns
hold slack, func, ff_n40C_1v95             +0.117 ns           +0.118 ns
setup slack, shift, ss_100C_1v60           +6.547 ns           +6.609 ns
clock latency and skew (clk), ss           3.608 ns, 0.233 ns  3.969 ns, 0.289 ns
port skew (clk), clock slew at typical     0.086 ns, 132 ps    0.111 ns, 112 ps
placed cells, utilization                  87,088, 57.2%       92,556, 57.7%
wire length, vias                          5.46 m, 809,085     5.46 m, 833,158
router violations, DRC, LVS, antennas      0, 0, clean, 0      0, 0, clean, 0
power on the workload                      204 mW (112 mW)     209 mW (112 mW)
static IR drop                             0.06% (1.09 mV)     0.06% (1.09 mV)
lines, branches, mutants                   100%, 100%, 30, 20  100%, 100%, 30, 20
=========================================  ==================  ==================

What limits the clock
---------------------

``make paths`` times the final layout of run 13 with the parasitics of its
sign-off run, one corner a session, and lists the worst path to each of the
five worst endpoints. Before is run 10 with the parasitics of record 07.

.. code-block:: text

   setup, func, ss_100C_1v60, run 10
      0.353  dequeue loop   u_shaper.wire_size[1] -> u_shaper.link_debit[23]
      0.380  search         u_timers.in_flight[154] -> u_search.candidate_link[28]
      0.381  port           enq_valid -> u_ingress.stage_link[1]
      0.385  port           enq_valid -> u_ingress.stage_link[2]
      0.390  port           enq_valid -> u_ingress.egress_port[1]
   setup, func, ss_100C_1v60, run 13
      0.456  enqueue loop   u_meter.committed_rate[1] -> u_meter.committed_refill[8]
      0.534  port           deq_ready -> u_egress.deq_data[30]
      0.552  search         u_timers.in_flight[358] -> u_search.candidate_valid[7]
      0.558  configuration  u_config.command_address[5] -> u_config.access_read_data[0]
      0.582  search         u_timers.in_flight[358] -> u_search.candidate_offset[44]
   hold, func, ff_n40C_1v95, run 10
      0.112  port           enq_data[17] -> u_ingress.stage_length[1]
      0.113  port           enq_data[2] -> u_ingress.stage_handle[2]
      0.117  scan chain     u_timers.g_link[238].timer[20] -> u_timers.eligible[193]/SCD
      0.120  port           enq_data[20] -> u_ingress.stage_length[4]
      0.121  scan chain     u_timers.g_link[310].timer[1] -> u_timers.g_link[306].timer[1]/SCD
   hold, func, ff_n40C_1v95, run 13
      0.103  port           enq_data[22] -> u_ingress.stage_length[6]
      0.107  port           enq_data[18] -> u_ingress.stage_length[2]
      0.110  port           enq_data[16] -> u_ingress.stage_length[0]
      0.114  port           enq_data[17] -> u_ingress.stage_length[1]
      0.115  port           enq_data[1] -> u_ingress.stage_handle[1]

The worst setup path of run 13 equals sign-off's figure (+0.456 ns). At the
fast corner the script reads the port hold paths up to 15 ps below sign-off,
whose worst hold path is the release of ``hresetn`` at +0.118 ns. The cause
of that difference was not traced.

Paths through a macro are timed on its typical view with a 10% derate. The
macro drives read data after the falling edge of its clock.

==========================================  =================  =================
Worst path through a macro                  Run 10             Run 13
==========================================  =================  =================
read, setup at ss: slack                    +0.678 ns          +0.689 ns
read arc after the falling edge             0.427 ns           0.405 ns
slack as a share of the read arc            159%               170%
slack as a share of rising edge to data     13% of 5.132 ns    13% of 5.170 ns
into a macro pin, setup at ss: slack        +0.656 ns          +0.682 ns
into a macro pin, hold at ff: slack         +0.229 ns          +0.261 ns
==========================================  =================  =================

The worst read path of run 13 runs from ``lq_b1`` port 1 to the ``ds_b0_w0``
read address, the head pointer of dequeue cycle 1. At ss_100C_1v60 the macro's
read arc could take 0.689 ns more, 2.7 times its derated typical value, and
the setup time at its inputs 0.682 ns more, seven times the derated 0.113 ns,
before the first path through a macro fails.

Not checked here: the macros' own slow-corner behaviour, which no view gives.
