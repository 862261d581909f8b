Release 1.2: counters loaded by a write, as a functional ECO
=============================================================

Release 1.2 makes the six event counters writable (interface specification,
Registers and Meeting points, as patched in ``eco/spec.patch``). The chip has
placed Release 1.1, so the change is patched into Release 1.1's routed and
filled layout rather than built by a new run of the flow. ``rtl/``, ``tb/``,
the constraints, the flow and ``signoff/htb.toml`` are as released, and
``make`` still rebuilds Release 1.1. The change is in ``eco/``:

============================  ====================================================
File                          Contents
============================  ====================================================
``rtl.patch``                 configuration unit: counters writable, gate enables
                              open on a write, assertion of the same-cycle rule
``spec.patch``                register table, write rule, meeting-point row
``testbench.patch``           two writes of the configuration test turned to
                              OKAY, and the ``counters`` test
``design.patch``              the ``counters`` run in the bench's design file
``patch_netlist.py``          the patch, from the two synthesized netlists
``functional_eco.tcl``        the ECO stage on the routed database
``start.sha256``              digest of Release 1.1's final DEF
============================  ====================================================

``make eco-src`` copies ``rtl``, ``tb``, ``doc`` and ``design.json`` into
``build/eco/src`` and applies the patches. The reference model needed no
change, since the bench keeps its own count of events. ``make eco-synth``
synthesizes the copy as the flow synthesizes the release, ``make eco-patch``
finds the patch, ``make eco`` runs the stage and ``make eco-gds`` merges its
GDS. ``signoff/htb_eco.toml`` judges the copy and the ECO's layout.

Testbench patch
---------------

The testbench patch was written from the specification change, not from the
RTL patch, and it changes nothing else in the bench. Its hunks:

1. the event log: a flag that turns it on, the drop counter that full drops
   go to, and a queue of event cycles for each counter;
2. ``accept()`` logs an ``ACCEPTED`` event at the enqueue transfer;
3. ``released()`` logs each drop in its verdict cycle, acceptance + 6;
4. ``dequeued()`` logs ``SENT`` at the output transfer;
5. ``note_write()`` keeps each counter's written data and the write's
   address-phase and response cycles;
6. ``test_config`` expects OKAY from its writes of ``ACCEPTED`` and
   ``DROP_RED``;
7. the new tasks and ``test_counters``: ERROR from ``ID``, ``STATUS`` and
   unmapped addresses, write and read back of each counter, a wrap from
   0xFFFF_FFFF with one event, ``DROP_RED`` written with ``rel_ready`` low and
   red handles waiting, each counter's write swept one cycle at a time over
   two periods of a stream with one event every 40 cycles, the link-full and
   pool-full phases, a write of each counter under the sustained workload
   with every event accounted for, six fabric resets and six core resets
   that cut a counter write, a write before the initialization sweep ends
   (ERROR, counter 0), and the bench's own final counter check;
8. ``run_test`` gains ``counters``.

Each read is checked against the bounds of the meeting-point row, widened by
up to three core cycles for the ``hclk`` edges at which the bench sees the
address phase and the response. The ``counters`` run takes about 33,500
cycles, 3.5 s in sign-off's build of the bench and 4.1 s in the four-state
simulator. It failed with 564 errors on the released RTL, and on copies of
the patched RTL each with one fault: an event counted twice on the write's
cycle (17 errors), a write lost when an event falls in its cycle (20), a write
that lands on the next counter (549), a saturating counter (10), ``DROP_RED``
counted when the handle leaves (the held ``rel_ready`` case), a write taken
during the sweep (8) and a writable ``STATUS`` (1). An event lost on the
write's cycle passes at the ports, because it looks like a write served one
cycle later. The assertion in the configuration unit fired 24 times on it.

The patch
---------

``eco/patch_netlist.py`` simulates both synthesized netlists from the same
drawn values of every register, clock gate and macro output and every input
port, 32 passes of 4,096 words with ones drawn at 1/2, 1/8, 7/8, 1/32 and
31/32, and compares every register, clock gate and macro input and every
output port. An end point whose cones read other sources than before is also
compared on every value of its sources where they are 24 or fewer, and else on
every value of the sources that one cone alone reads (18 or fewer), each with
64 drawn values of the rest. Each new
cone then stops at a net of the start layout with the same function, found by
simulating the start layout's own netlist and checked on every value of its
sources where they are 20 or fewer.

.. code-block:: text

   198 end points differ in simulation, 1 more on every value of their sources
     or of those that one cone alone reads; 50 read other sources than before and
     are equal on the values tried, but have too many sources to try all, so are
     taken as unchanged
   the new cone reads 43 nets of the start layout
   end points that differ: 199; old cone 595 cells, new cone 755 cells

The 199 end points are the 192 counter bits, the six counter gate enables and
``access_error``. The sixth gate (``DROP_LINK_FULL``) differed only on
exhausted values, since its event cone reads 40 registers. The 50 end points
taken as unchanged are in the search, the meter and the queue, which the RTL
patch does not touch, and sign-off's equivalence check of the patched layout
with the new synthesis covers them.

========================================  =========  =========  =======
Synthesized netlist                       Release    copy       change
========================================  =========  =========  =======
cells                                     73,187     73,802     +615
cells in the cones of the 199 end points  595        755 + 43   +160
                                                     nets read
========================================  =========  =========  =======

The ECO stage
-------------

The stage reads Release 1.1's ``11_eco.odb`` after checking that the release
``final.def`` has the committed digest
(3a25b68d3a1d916daecdc7aa8572bd1e10c4cd7d7c1b67142a5bda44da5b0a7e). CI and
the release run rebuild it from a clean clone and the stage checks it again,
and ``make eco-start ECO_START_DIGEST=0000`` fails, as CI shows. The stage
then:

1. copies the 755 cells in as ``eco_*`` and connects the end points to them;
2. sweeps the 421 start cells that only the old cones read;
3. puts each start net that the patch reads (277) behind a buffer beside its
   driver;
4. places each new cell at the mean of its nets' centres and spreads the
   patch over bins of ten rows, at most a quarter of each bin's free area,
   keeping out of the 45 bins of the configuration read mux;
5. legalizes with every start cell locked, routes the patch globally and
   repairs on global routes, routes in detail with the start's 1,343 nets of
   paths within 0.8 ns of failing routed first, and cures antennas;
6. repairs on its own extraction while setup is negative or a slew or load
   is over its limit, three rounds at most, each with every start cell held
   in size and place and only the nets that the ECO or the router changed
   free to be buffered;
7. fills and writes ``eco.odb``, ``11_eco.odb``, ``final.def`` and
   ``final.v``, with the patch's cells, the swept cells (``swept.toml``, the
   frozen check's exceptions, equal to ``signoff/htb_eco_swept.toml``) and the
   nets that it or the router routed again.

.. code-block:: text

   stage eco (start, extracted): setup WNS 0.013 ns ... hold WNS 0.110 ns; 88454 cells, 990357 um2
   stage eco (patched, global routes): setup WNS -6.904 ns ... 89065 cells, 993842 um2
   stage eco (patched and repaired, global routes): setup WNS 0.379 ns ... 89478 cells, 996423 um2
   stage eco (patched, routed, extracted): setup WNS -0.607 ns, 54 failing endpoints ...
   stage eco (patched, routed, extracted): setup WNS -0.127 ns, 15 failing endpoints ...
   stage eco (patched, routed, extracted): setup WNS -0.011 ns, 2 failing endpoints ...
   stage eco (patched, extracted): setup WNS 0.003 ns ... hold WNS 0.110 ns; 89496 cells, 996748 um2
   ECO stage: 104 s

The stage took 104 s on 8 cores (run 39). On the same cores the flow's
stages ran 146 s from the end of floorplanning to the final stage, after
about 30 s of synthesis. The detailed router works over the whole block in
either case, so the ECO saves less time here than the number of its cells
suggests.

Runs
----

Runs 25 to 39 of the run table are the attempts, each from the same start.
Setup and hold are the stage's own extraction unless sign-off is named, which
reads setup about 0.25 ns higher on the start.

====  ================================================  ===========  ==========================================
Run   Change                                            Cell area    Result
====  ================================================  ===========  ==========================================
25    full cones (952 cells) in the nearest free sites  n/a          18,599 router violations after two rounds
26    patch spread to a quarter of each bin's free      n/a          global route overflow 2,112 tracks, 58
      area                                                           router violations left
27    spread to a sixth                                 n/a          routed clean; setup -24.789 ns, no repair
28    cones stop at start nets by synthesized names     992,810      -2.856 ns after repair on placement
      (815 cells), repairs on placement estimates                    estimates
29    repairs on global routes and after routing        998,957      -0.422 ns
30    placement by net centres, a quarter again         996,394      +0.010 ns; sign-off: equiv failed on
                                                                     127 registers, 8 start cells moved
31    start nets chosen from the start layout's own     999,666      sign-off: equiv passed, setup -0.106 ns
      netlist (755 cells), start cells locked                        on the configuration read paths
32    a buffer on every start net that the patch reads  996,563      sign-off -0.044 ns
33    those buffers beside their drivers                995,856      sign-off -0.093 ns, a scan net at
                                                                     1.515 ns of slew
34    every net free to be buffered                     n/a          stopped: 1,464 nets changed in one round
35    only the nets that the ECO or the router changed  998,369      sign-off -0.009 ns
      free, near-critical start nets routed first
36    setup kept at +0.03 ns after routing              996,230      sign-off -0.060 ns
37    no patch cell in any bin of a near-critical       1,002,165    over the cell area goal
      start path
38    loads of failing start paths split behind         n/a          -1.083 ns
      buffers
39    no patch cell in the read mux's bins              996,748      sign-off +0.079 ns, hold +0.113 ns
====  ================================================  ===========  ==========================================

Three causes decided the result. Packed patches overflowed the routes (runs
25 to 27). The flow's repairs had rebuilt synthesized logic under the old
names, so nets chosen by those names had other functions (run 30). And the
router moves neighbouring wires to make room: the configuration read mux
sits among the counters, and its paths lost up to 0.64 ns where its wires
were moved and coupled to the patch's (runs 31 to 36), until the patch was
kept out of its bins (run 39).

Three further attempts at the link registers' clock latency followed, after
the release sign-off, each from the same start and none kept. They were judged
by the mean late arrival of Release 1.1's 409 link registers at ss_100C_1v60
in the stage's own extraction, where run 39 moves 4.1528 to 4.1594 ns
(+6.6 ps) and the latest register by +105 ps:

==========================================================  ==========  ==========
Attempt                                                     mean        latest
==========================================================  ==========  ==========
every clock net routed first as well (run 39 had moved the  +6.6 ps     +105 ps
wires of 73); the final DEF was run 39's byte for byte
the patch spread to a sixth of each bin's free area         +6.3 ps     +159 ps
no patch cell in a bin that holds a buffer of the clock     +5.7 ps     +93 ps
tree above its leaves
==========================================================  ==========  ==========

Each was the stage script with the one change named and a report of those
arrivals, run by hand and not committed. None reaches 5 ps, on this
population or on the 440 registers of Release 1.2
that the views count. The router moves wires that it has already routed,
whatever their order, and the frozen clock tree may not be repaired, so the
target stands missed with run 40's figure, +15 ps.

Sign-off
--------

Run 40 is ``signoff run signoff/htb_eco.toml --record -j 8`` on run 39's
layout, which wrote the ``htb_eco`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 421 changes
   PASS  coverage     4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS htb_eco: 31 passed; not applicable: levels, faults, record

===============================  ==============  ==============
Figure                           Release 1.1     Release 1.2
===============================  ==============  ==============
setup, func, ss_100C_1v60        +0.264 ns       +0.079 ns
hold, ff_n40C_1v95               +0.113 ns       +0.113 ns
setup, shift, ss_100C_1v60       +6.206 ns       +6.099 ns
power on the workload            172.5 mW        172.7 mW
clock, registers, logic          19.8, 18.1,     19.9, 18.1,
                                 22.5 mW         22.6 mW
cell area                        990,357 um2     996,748 um2
cells, final                     88,454          89,496
cells, synthesis (sign-off)      73,187          74,260
wire length                      5.59 m          5.70 m
IR drop                          0.06%           0.06%
coverage                         100%, 100%      100%, 100%
mutants caught                   28/30, 19/20    28/30, 19/20
===============================  ==============  ==============

The frozen check keeps ports, pins, pin order, outline, clock tree and
placement, with Release 1.1's final DEF as its start. Its figures are 1,448
cells added, 421 removed, none resized or moved, and 2,945 nets routed
again. The removed cells are the swept ones, which ``swept.toml`` lists and
the configuration includes as ``except``. Against the synthesized
difference, the 755 copied cells stand for the copy's cones, the 421 swept
cells for the release's 595 (the layout had repaired and buffered them), and
the other 693 added cells are the 277 buffers on start nets, repair buffers
and resized copies, and antenna diodes.

On the copy's RTL the second and third mutant draws catch 27 of 30 and 16 of
20, and 28 of 30 and 15 of 20, the same scores as on Release 1.1's RTL.

Own checks
----------

``make eco-checks`` on run 39's layout: scan shift through all nine chains
(2,358 or 2,359 flops on chains 0 to 7, 92 on chain 8, none wrong), the
four-state reset simulation on the copy's RTL and on the patched netlist
(``XPROP PASS`` on both, 64 of 64 descriptors sent after a core reset with
the pool full), and equivalence of the patched netlist with the copy's RTL
(EQUIVALENT, 14 s).

The withdrawn-macro script, run by hand on the copy's synthesized netlist and
the ECO's netlist, DEF and GDS, found no reference of the withdrawn macro
(``make check-withdrawn`` itself reads Release 1.1's files).

``make eco-views`` compares the hand-off views of both releases, built from
each layout's sign-off parasitics:

.. code-block:: text

   abstract: size 3260.94 BY 2037.28, 274 pins, 274 with equal direction, use and shapes;
     antenna figures differ on 0 pins; obstructions equal
   func ss_100C_1v60 clk links        3.933 (3.696, 4.079) -> 3.948 (3.696, 4.112)  +15.0 ps  FAIL over 5 ps
   func ff_n40C_1v95 clk links        1.447 (1.377, 1.495) -> 1.450 (1.377, 1.496)  +3.0 ps
   func ss_100C_1v60 hclk registers   0.650 (0.648, 0.653) -> 0.651 (0.648, 0.653)  +1.0 ps
   eco-views: 2 misses

The link registers of Release 1.2 are 440, the 32 registers of ``SENT``
among them, which ``deq_ready`` now reaches. On the 409 registers that both
reach, the late arrival at ss_100C_1v60 moves by 7 ps on average and by up to
0.15 ns at ``clknet_leaf_408_clk`` (``u_release.count``), whose trunk the
router moved. The target is missed and stands in ``signoff/pending``. The
check failed as it must on a copy of Release 1.1's views with one pin moved
by 0.92 um and the link latency raised by 7 ps.

``make eco-paths`` on the parasitics of run 40 (excerpt):

.. code-block:: text

   setup at the slow corner, the 20 worst endpoints before and after, slacks in ns
     before    after   moved  endpoint  (start)  cause
      0.305    0.305  +0.000  u_search.candidate_offset[39]$_DFF_PP0_/D  (u_timers.in_flight[321]...)
      0.538    0.079  -0.459  u_config.access_read_data[12]$_DFFE_PP_/D  (u_shaper.cfg_stage[2]...)
             a start net on the path was routed again or moved
      0.624    0.281  -0.343  u_config.access_read_data[2]$_DFFE_PP_/D  (u_config.command_address[6]...)
             patch cell on the path
      0.521    0.290  -0.231  u_shaper.lb_b0_w0.u_macro/csb0  (u_config.table_index[8]...)
             a start net on the path was routed again or moved
   hold at the fast corner, the 20 worst endpoints before and after
      0.113    0.113  +0.000  u_ingress.stage_flow[32]$_DFF_P_/D  (u_ingress.stage_flow[23]...)
      0.133    0.125  -0.008  u_timers.g_link[33].timer[20]$_DFF_P_/SCD  (u_timers.g_link[22]...)
   paths outside the patch moved by more than 20 ps without a cause found: 0

Every path among the 20 worst of either layout that moved by more than 20 ps
has a patch cell on it or a start net whose route the ECO or the router
changed. The read paths and the ``lb_b0_w0`` chip select lost between 0.23
and 0.48 ns that way, and the worst hold paths moved by at most 9 ps. On run
33's layout the same script found four read paths that it could not explain
and failed, which led to comparing the routes of every start net.

The picture ``htb_eco_patch.png`` shows the ECO's layout with the patch's
cells in red and the swept cells in green, each as a square of 12 um.

CI
--

A fresh clone of commit ``a462b0b`` with an empty HOME rebuilt Release 1.1
and the ECO byte for byte at 7 threads (final DEFs 3a25b68d... and
82ffb405..., as in run 40), and its ECO stage took 106 s. Three steps failed
on faults of the make file and the CI script that were then mended: the
copy's bench ran before the stage that makes the copy, and the hand-off
targets read the ECO's folder before it was defined.

A fresh clone of commit ``d6db87a``, with those faults mended, passed all 19
steps with an empty HOME in 2,373 s on 7 cores, beside the release run. That
is over CI's aim of 30 minutes; the ECO stage, the copy's bench and coverage
and the ECO's layout checks add about 12 minutes.

Release sign-off
----------------

Run 41 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``d6db87a`` with an empty build folder, 4,404 s on 8 cores. It rebuilt
Release 1.1's final DEF (3a25b68d...) and the ECO's (82ffb405...) byte for
byte, and the ECO stage took 121 s there. The project's own checks passed on
both layouts, and sign-off passed on both configurations:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS htb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS htb_eco: 32 passed; not applicable: levels, faults
   paths outside the patch moved by more than 20 ps without a cause found: 0
   func ss_100C_1v60 clk links   3.933 (3.696, 4.079) -> 3.948 (3.696, 4.112)  +15.0 ps  FAIL over 5 ps
   eco-views: 2 misses

The hand-off views of the ECO met every port budget in both modes at both
corners, and read at most 8 ps more slack than the block's own timing. The
make call ended with the error of ``make eco-views``, the clock latency miss
that stands in ``signoff/pending``; nothing else failed.

What was not run: the ECO's own checks do not include the withdrawn-macro
target or the macro input slew script on its layout (the first was run by
hand, and sign-off's electrical check covers the macro pins' slew), and the
placement estimate gap of record 12 was not measured on the ECO.

