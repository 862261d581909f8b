Release 1.4: the revision in ID, in the metal masks alone
=========================================================

Release 1.4 was asked for as a change in the metal masks alone on Release
1.3's final layout (digest ``fd664722902c4acf2a96f8f717d48de363f5a67e523e9375eb08c94105ff421e``,
committed in ``eco/metal/start.sha256``), made with the spare cells that
Release 1.3 placed: ``ID`` reads 0x4854_4202, and ``STATUS[1]`` reads the OR
of the eight pause registers of the search unit. The revision in ``ID`` is
made. ``STATUS[1]`` is not: six changes on the spares that make it, in three
places of the read data's logic, all miss setup at ss_100C_1v60 by 0.4 ns or
more, and the release goes on without it. Every start cell, fill included,
keeps its place and master, and every start net but the five that the change
needs keeps its wires and vias.

The function is written as patches in ``eco/metal/`` that make applies to a
copy after Release 1.2's (``make metal-src``): the register table of the
interface specification, the constant in ``htb_config`` and the copy's
testbench. The layout change is ``eco/metal/change.tcl``, a script of pin
moves written by hand.

The stage
---------

============================  ====================================================
File                          Contents
============================  ====================================================
``feasibility.py``            the map before any routing: each net's driver,
                              half-perimeter and load against the driver's limit,
                              the groups nearest each touched cell, spares used
``edit.tcl``                  edit session: the start's worst-path nets, the
                              change, its checks, the lists for routing
``change.tcl``                the change, one pin move a line
``route_held.tcl``,           routing session of Release 1.3's stage, with the
``keep_out.tcl``              keep-out rings always on
``splice_def.py``             the routed nets into the edited DEF
``read_back.tcl``             database, netlist, paths through the new logic,
                              loads, slacks and the spare map with its use
``check_layout.py``           cells, fill, li1 wires, via4 and met5, masks
``worst_paths.tcl``,          Release 1.3's worst paths in each scene on its
``check_worst.py``            sign-off parasitics, against the changed nets
``attempts/``                 the six changes that make ``STATUS[1]``
============================  ====================================================

The edit session reads Release 1.3's final DEF after the digest check and
extracts it. It lists the nets of the 200 worst endpoints and of the 200 worst
paths in each scene (func and shift at both corners, setup and hold), 3,375
nets, and takes the setup and hold slack of every start net that the change
alters. It then moves the pins. It stops if a cell was added, removed,
resized or moved, or if a changed start net is a clock net or on those lists.
The routing session is Release 1.3's, with every other net held as a special
net and the rings of attempt 10 of record 15 round the 26 held clock nets
that carry the tree's non-default rule. Antenna violations would be cured by
the router's layer hops, and the stage fails if the session places a diode.
Nothing is filled again: the start's fill cells stay where they are.

Finding the terms
-----------------

The address decode does not survive synthesis as ``select_id`` or
``select_status``. The netlist of Release 1.3 was simulated on 4,096 drawn
states, with the address drawn among the registers' addresses, and every net
was matched against the decodes: ``net5827``, ``net12966`` and
``eco_isolated_40`` are ``select_id``, ``eco__037200_`` is ``select_status``
and ``_027977_`` its inverse. For each pin of the read data's cone of bits 0
and 1, the simulation then asked whether forcing the pin's net high (or low)
under the new term gives the new read data and changes no other register's
next state. Bit 0 has one such pin with no timing cost: pin A of
``_093431_``, a NOR4 whose input is ``select_id``, gives the old revision's 1,
and tying it low clears bit 0 of ``ID`` and nothing else. Bit 1 has 22, all
on one chain: the term of bit 1 is formed near x 750 to 920 um, y 580 to
730 um, and reaches the register at x 1,663 um through ``_102492_``. Every
such pin lies ahead of the load enable of ``access_read_data``. The
equivalence check of the final netlist with the copy's synthesis is the
proof.

========================  ========  =================  ==========================
Pin of bit 1              Setup     Arrival at ss      Note
                          slack     (ns)
========================  ========  =================  ==========================
``_093466_`` C            0.943     9.455              the release's (ID only)
``_093466_`` A            0.726     9.751
``_095583_`` B            1.195     10.248             attempt 6
``_095583_`` C, D         0.959,    10.472, 10.552
                          0.829
``_095583_`` A_N and      0.370     10.9 to 12.1       on the worst path through
the chain to                                           ``_093466_`` B
``_102492_`` A1
========================  ========  =================  ==========================

Slack and arrival are those of Release 1.3's sign-off parasitics (run 51's
layout) at ss_100C_1v60.

The paused bit
--------------

``STATUS[1]`` needs the OR of eight registers at x 1,598 to 2,005 um,
y 150 to 397 um. The spares are the smallest drives, and at ss_100C_1v60 an
``inv_1`` that drives the 360 um to the next group takes 0.7 to 1.2 ns, so the
OR reaches group 11 (x 908 um), beside the chain's head, about 4.9 ns after
the clock edge. There the term must arrive by about 9.7 ns to give the
register its setup, and it arrives at 10.3. Near the register, where the
term arrives early, the chain carries the old terms with 0.37 ns of slack,
and every gate that a spare can add on it costs 0.5 ns or more. The six
changes, each a file in ``eco/metal/attempts`` and each routed clean in one
pass with no released net:

====  ====================================  =========  ======  ========  ======================================
Run   Change (``eco/metal/attempts``)       Setup      Spares  Nets      Worst path
                                            (ns)               routed
====  ====================================  =========  ======  ========  ======================================
55    ``status_oai_at_c``: the OR through   -1.940     13      31        ``pause_held[2]`` through five
      groups 05, 14, 13 and 12, an                                       groups, 6.2 ns to pin C
      ``o21ai_0`` at pin C with
      ``_027977_``
56    ``status_mux_at_c``: the same with    -2.309     19      41        the mux's select, 1.07 ns
      ``select_status`` built again and a
      mux at pin C
57    ``status_at_register``: the OR in     -0.673     19      38        ``select_status`` relayed east,
      group 13, ``_027977_`` relayed                                     12.1 ns at group 13; net6818's own
      through groups 11 and 12, an                                       terms -0.506 through the inverter
      inverter and a NAND2 ahead of                                      and NAND2
      ``_102492_`` A1
58    ``status_at_register_early_select``:  -1.454     22      44        the ID decode, loaded by the taps
      as 57, with ``select_status`` built
      again in group 11
59    ``status_mux_at_register``: as 57,    -1.125     18      38        net6818's terms through the mux
      with a mux ahead of A1
60    ``status_at_nand4b``: the OR to       -0.767     17      34        ``pause_held[2]``, 10.27 ns at
      group 11, an AOI21, NAND2 and                                      group 11
      inverter ahead of ``_095583_`` B
====  ====================================  =========  ======  ========  ======================================

Each row is ``make metal METAL_CHANGE=eco/metal/attempts/NAME.tcl`` with
``METAL_DIR`` set apart, at 7 threads, read back at the stage's extraction at
ss_100C_1v60, which reads the start at -0.038 ns where sign-off reads
+0.050 ns. Each routed clean in one pass, with no released net and no diode,
and took 83 to 96 s. The simulation that found the pins showed each change's
function right before it was routed; none was taken to the equivalence check,
since none met timing. The chain of the OR in run 55, from the clock pin of
``pause_held[2]``:

===========================  ==========  ==========  ==========
Stage                        Delay (ns)  Slew (ns)   Arrival
===========================  ==========  ==========  ==========
clock to ``Q``                1.088       0.326       5.323
group 05, NOR2 and NAND2      0.491       0.084       5.814
group 05 inverter, 360 um     0.710       0.893       6.524
group 14 NAND2, 360 um        1.460       1.348       7.984
group 13 NOR2 and inverter    1.355       0.771       9.339
group 12 inverter, 360 um     1.200       1.108      10.539
group 11 OAI21 to pin C       0.952       0.676      11.492
===========================  ==========  ==========  ==========

Pin C must see the term by about 9.7 ns for the register's setup. Runs 56 and
60 took the hops by inverters alone, and the OR still reached group 11 at
10.27 ns.

What it would take: a change in the base layers. A gate placed beside
``_102492_`` and stronger than the spares (an OR or AND-OR of drive 2 or 4)
would cost the chain about 0.15 ns of its 0.37, with the OR of the pause
registers formed beside them by new cells as well; or the read of
``STATUS[1]`` moved a cycle later in the specification, which the request
does not allow.

The release's change
--------------------

Release 1.4 keeps the revision, which the spares carry with no cost to the
register's paths:

===============================  ============================================
Step                             Pins
===============================  ============================================
bit 1 of ``ID``                  ``net13620`` and ``net5827`` (``select_id``,
                                 an ``inv_4``) into ``spare_11_nor0``; its
                                 output through ``spare_11_inv0`` to pin C of
                                 ``_093466_``
bit 0 of ``ID``                  pin A of ``_093431_`` from ``net5827`` to
                                 ``spare_11_lo``
===============================  ============================================

.. image:: htb_metal_group_11.png
   :width: 600

The picture (``make metal-picture``) shows the layout from x 760 to 1,080 um
and y 470 to 670 um, with group 11 in orange and its two spares used in red.

The first version took ``select_id`` from ``net12966``, whose ``inv_1`` would
have carried 116 fF against its limit of 115 fF once routed to group 11; the
feasibility map and the read-back gave the figure, and ``net5827`` carries
the same decode from an ``inv_4``.

================================  ========  ==========  =========  ==========
Net                               Kind      Driver      Wire (um)  Load (fF)
================================  ========  ==========  =========  ==========
``net13620``                      cut       ``and2_1``  94.2       25.5
``net5827``                       cut       ``inv_4``   337.7      118.2
``read_bit1_id_n``                created   ``nor2_1``  6.8        4.2
``read_bit1_id``                  created   ``inv_1``   94.5       21.9
``spare_11_lo``                   tie       ``conb_1``  208.1      97.4
================================  ========  ==========  =========  ==========

Loads are at ss_100C_1v60 after routing, at the stage's extraction; the
limits at that corner are 99 fF (``and2_1``), 361 fF (``inv_4``), 50 fF
(``nor2_1``) and 115 fF (``inv_1``). The stage took 80 s on 8 threads.

At the stage's extraction, the worst setup path through the new bit 1 is from
``u_config.command_address[2]`` to ``access_read_data[1]`` with +0.339 ns at
ss_100C_1v60 (pin C had +0.686 ns before), and the worst hold path +1.282 ns
at ff_n40C_1v95. Bit 0 loses the path through pin A of ``_093431_``, which is
now constant. ``net5827`` went from +1.017 to +0.948 ns of setup and from
+0.939 to +0.958 ns of hold; ``net13620`` from +0.686 to +0.339 ns and from
+1.182 to +1.282 ns.

Sign-off
--------

Run 63, ``signoff run signoff/htb_metal.toml --record -j 8`` on the layout
above, gave SIGNOFF PASS with 31 checks. The configuration has the same
limits and a ``[frozen]`` table whose start is Release 1.3's final DEF, with
ports, pins, pin order, outline, clock tree and base layers kept, no
exception, and via4 and met5 held; the spare map with its use is held equal
to ``eco/metal/spare_map.tsv`` by a rebuilt entry.

==============================  ===============  ===============
Figure                          Release 1.3      Release 1.4
                                (run 51)         (run 63)
==============================  ===============  ===============
setup, func ss_100C_1v60        +0.049732 ns     +0.049691 ns
hold, func ff_n40C_1v95         +0.113291 ns     +0.113291 ns
setup, shift ss_100C_1v60       +6.078 ns        +6.078 ns
mean ``clk`` arrival, ss        4.058988 ns      4.058924 ns
power on the workload           172.711 mW       172.711 mW
cell area                       999,178 um2      999,178 um2
cells added, removed, resized,  n/a              0, 0, 0, 0
moved
nets_rerouted                   2,248            5
wire length                     5,711,320 um     5,711,599 um
vias                            842,644          842,679
DRC, LVS, antennas, router      clean            clean
coverage, mutants               100/100,         100/100,
                                28/30, 19/20     28/30, 19/20
==============================  ===============  ===============

Run 62 was the first whole sign-off of the same layout and failed. Its
configuration named in ``layers`` the nine layers that the change touches, as
the job's wording read, and the frozen check held each of them and failed on
each: it reads the list as the layers whose wires, vias and fill must stay.
The configuration now names via4 and met5. DRC and LVS of run 62 found no GDS,
because a second run of the stage, started for a change of its scripts, had
removed its folder before the GDS was written again. Both are in the design
review (R38).

Routes and masks
----------------

``make metal-routes`` compares every start net of Release 1.3 with the final
layout: 90,646 held with equal routes, 3 routed differently (``net13620``,
``net5827``, ``spare_11_lo``), 2 created, none removed, none released, and
SPECIALNETS unchanged, so the nets routed differently are the changed nets,
name for name; sign-off's ``nets_rerouted`` is 5. ``make metal-layout`` finds
all 514,364 cells of the start, fill and taps included, with the same masters
and places, and lists the shapes that the changed nets add and remove:

=======  ======  ========
Layer    Added   Removed
=======  ======  ========
li1      7       5
mcon     7       5
met1     49      22
via      18      5
met2     67      26
via2     17      6
met3     54      16
via3     12      3
met4     19      5
=======  ======  ========

Every li1 shape is the pad of a via at a pin landing; no changed net has an
li1 wire. The masks that change are therefore li1, mcon, met1, via, met2,
via2, met3, via3 and met4: li1 and mcon for the pin landings of the two spares
and of the moved pins, the others for the five nets' routes. Via4, met5 and
every layer below li1 are unchanged. ``make metal-worst`` finds none of the
three changed start nets among the 2,647 nets of Release 1.3's 200 worst
endpoints and 200 worst paths in the eight scenes, timed on run 51's
parasitics.

Paths, clock delay and views
----------------------------

``make metal-paths`` times the 200 worst setup endpoints at ss_100C_1v60 and
hold endpoints at ff_n40C_1v95 of both layouts, each on its own sign-off
parasitics (runs 51 and 63). No path of the 20 worst or of the 200 moved by
more than 20 ps; the largest move among the 20 worst is +8 ps, on two counter
paths from ``u_config.command_write``. The worst setup path stays the
configuration read to ``access_read_data[12]`` at +0.050 ns, and the worst
hold path an ingress stage register at +0.113 ns.

``make metal-views`` builds Release 1.4's views from run 63's parasitics and
compares them with Release 1.3's:

==============================  ==================  ==================
Registers in both layouts       ss_100C_1v60        ff_n40C_1v95
==============================  ==================  ==================
440 link registers, mean        3.9727 ns, +0.0 ps  1.4559 ns, +0.0 ps
18,867 ``clk`` registers, mean  3.9513 ns, -0.1 ps  1.4445 ns, -0.0 ps
worst ``clk`` register          +1.6 ps             +0.5 ps
92 ``hclk`` registers, mean     0.6507 ns, +0.0 ps  0.2665 ns, +0.0 ps
==============================  ==================  ==================

No register moved by as much as 2 ps; the worst are the cost registers of
port 1, beside the changed nets. The stage holds the 26 trunk nets that carry
the tree's non-default rule inside the keep-out rings of Release 1.3's
attempt 10, but here they cost and saved nothing: run again without them
(``METAL_KEEP_OUT=0``), the stage wrote the same final DEF byte for byte
(digest ``bea1049694609a83...``), since the five changed nets pass nowhere
near the trunk. At the stage's extraction the 26 trunk nets moved by at most
0.05 fF, and the 3,712 clock nets by +1.85 fF in all, the most +0.74 fF on
``clknet_leaf_0__000954_``, a leaf of a clock gate.

The abstract has the same size, obstructions and 274
pins with the same direction, use and shapes as Release 1.3's, and no pin's
antenna figures differ. ``make metal-handoff-compare`` reads the views back
against the port budgets and the block's own timing: at most 7 ps
optimistic, as for Release 1.3, with the same port slacks (link inputs
+0.167 ns of setup at ss_100C_1v60 and +0.131 ns of hold at ff_n40C_1v95,
link outputs +1.323 ns).

Function and checks
-------------------

The copy's testbench, coverage and the sign-off's draw of mutants pass on the
copy (run 63: bench 16 of 16, lines and branches 100%, 28 of 30 and 19 of 20).
The draw put no mutant on the revision's line, so ``make metal-mutants``
applies four one-line mutants to the copy's RTL and runs the whole bench on
each: the revision left at 0x01, bit 0 of it left at 1, bit 1 of it left at 0,
and ``STATUS[1]`` stuck at 1. The bench failed on each (every run on the
three revisions, ``config`` and ``counters`` on the last), and passed with no
mutant. It took about 45 minutes on 7 cores, most of it in four builds of the
bench, so CI leaves it out. ``make metal-checks`` passed on the layout of run
61: the scan shift through the nine chains, the four-state reset simulation
on the copy's RTL and on the layout's netlist (which now expects revision
0x02), equivalence with the copy's synthesis (EQUIVALENT), the withdrawn
macro and the macro input slew.

Each new check was seen to fail once on a bad input: ``make
metal-layout-bad`` (a start cell moved one site), ``make metal-routes-bad``
(a held net's wire moved, and a held net moved into SPECIALNETS), ``make
metal-tap-bad`` (a spare tapping ``access_read_data[1]``, refused by the edit
session), ``make metal-worst`` (a list with ``access_read_data[12]`` added)
and ``make metal-start METAL_START_DIGEST=0000`` in CI.

What was not done
-----------------

``STATUS[1]`` is not made. The six changes were timed at the stage's
extraction only, and their function was checked by simulation of the netlist
before routing, not by the equivalence check. The feasibility map prices
wires by their pins' half-perimeter at 0.2 fF/um, an estimate that the
read-back's loads replace.

CI and the release runs
-----------------------

CI of commit ``aadf5a8``, a fresh clone with an empty home folder on 7 cores,
passed 28 steps and failed 2 in 3,637 s, the build at most 6,701 MB at the end
of a step: the Release 1.4 copy's function checks and its layout checks found
no copy, since the stage does not build it. Commit ``a1e2e2f`` builds the copy
in the stage's step.

Run 64 was ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``aadf5a8`` with an empty build folder. It rebuilt the final DEFs of
Release 1.1, 1.3 and 1.4 byte for byte (``3a25b68d...``, ``fd664722...``,
``bea10496...``), the project's own checks passed on all three layouts, and
the sign-off of Release 1.4 gave SIGNOFF PASS with 32 checks, the 20 figures
of run 63's record matched. It was stopped during Release 1.1's sign-off,
because CI of that commit had failed, and run 65 repeated it at commit
``a1e2e2f``.

CI of commit ``a1e2e2f``, a fresh clone with an empty home folder on 7 cores,
passed all 30 steps in 4,792 s, the build at most 8,106 MB at the end of a
step, after Release 1.4's layout checks (1,476 MB of that sign-off run are
removed in the next step). The project's runner ran out of space once at
about 9.6 GB.

Run 65 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``a1e2e2f`` with an empty build folder. It rebuilt the three final DEFs
byte for byte (the ECO stage in 951 s, the metal stage in 91 s), the
project's own checks passed on all three layouts, and sign-off gave SIGNOFF
PASS on ``htb_metal`` with 32 checks and on ``htb`` (Release 1.1) with 30,
each with the 20 figures of its record matched. The run was stopped after
6,559 s, as Release 1.3's sign-off began, to land within the session; Release
1.3's last release sign-off is run 54. The comparisons that ``make signoff``
runs after the sign-offs were then run by hand in the same clone, with
Release 1.3's parasitics from ``signoff run signoff/htb_eco.toml --only
parasitics``: ``make metal-routes metal-layout metal-worst
metal-handoff-compare metal-views metal-paths`` passed, with the figures of
run 63 above.

