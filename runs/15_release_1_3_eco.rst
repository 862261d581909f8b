Release 1.3: the counter-write ECO with the start's wires held, and spare cells
===============================================================================

Release 1.3 is the function of Release 1.2 (the patches in ``eco/``,
unchanged but for the specification's note on spare flops) patched into
Release 1.1's routed layout again, from the same start (digest
3a25b68d...). Release 1.2's ECO let the router move wires that the patch
never touched: 2,945 nets were routed again, the wires of 73 clock nets among
them. Release 1.3 routes only the nets that the change needs, holds every
other start net's wires and vias, and adds 24 groups of spare cells for later
fixes in the metal masks alone. The stage is new:

============================  ====================================================
File                          Contents
============================  ====================================================
``functional_eco.tcl``        edit session: patch, sweep, buffers on read nets,
                              spare groups, placement, repair on global routes
``legalize.py``,              placement of new cells clear of held wires
``sites.tcl``
``route_held.tcl``            routing session: held nets as special nets, the
                              changed nets routed, releases, antenna cure
``splice_def.py``             the routed nets and any diodes into the patched DEF
``round.tcl``                 a routed round read back, extracted and repaired
``best_round.py``             the round kept
``finish.tcl``,               fill, and the start's supply nets kept
``keep_supplies.py``
``read_back.tcl``             database, netlist and reports from the final DEF
``spare_map.tsv``             the spare map, held equal by a rebuilt entry
============================  ====================================================

The stage
---------

The edit session reads Release 1.1's ``11_eco.odb`` after the digest check and
applies the patch as Release 1.2 did: 755 cells copied in, 421 start cells
swept, and the 277 start nets that the patch reads put behind a buffer beside
their drivers. It lists the nets of the start's 200 worst setup and hold paths
in each of the four scenes (2,978 nets), which are never released. It then
adds the spare groups, places every new cell and repairs on global routes,
with every start cell held in size and place. The changed nets are those that
it creates, the start nets whose pins it changes and the spares' tie nets
(1,864); their wires are removed and the rest stay.

A new cell takes only a place where its obstructions and signal pins on li1
and met1 keep the layer's spacing (0.17 and 0.14 um) from every held shape,
and where each signal pin keeps a contact point on a met1 track whose met1
pad keeps 0.14 um from held met1 and from the cell's own met1
(``eco/legalize.py``). The first version held the whole footprint clear, which
left few places in the configuration area and moved cells up to 153 um. The
stage then writes the patched DEF.

The routing session reads that DEF with the constraints, makes every other
net a special net with its wires and vias as special wires, which the router
only avoids, and routes the changed nets. Where the router leaves a
violation that names only changed nets, the held signal net nearest it on its
layer goes back to the router, never a clock net or a net of the worst paths,
and the pass is routed again. Antenna violations are cured with metal bridges
and, where those do not do, with diodes placed by the same rule. A splice
takes the routed nets and any diodes into the patched DEF, checking that
nothing else changed, and a round session reads the result back, extracts it
and repairs the new cells and the changed nets while setup, hold or a slew or
load limit is short. Later rounds route the nets that the repair changed,
with the earlier rounds' nets given back to the router with their wires.

.. code-block:: text

   stage eco (start, extracted): setup WNS 0.013 ns ... hold WNS 0.110 ns; 88454 cells, 990357 um2
   ECO: 2978 nets on the start's 200 worst setup and hold paths of each scene
   ECO: 755 cells added, 421 cells swept
   ECO: 277 start nets feed the patch through a buffer
   ECO: spare grid pitch 360.1 um by 363.2 um
   ECO: 24 spare groups of 10 cells and a tie cell
   ECO: 1296 new or changed cells legalized clear of 88447 routed nets, 6590.6 um in all, 1 over 20 rows
   stage eco (patched, global routes): setup WNS -6.006 ns ... 89329 cells, 995734 um2
   stage eco (patched and repaired, global routes): setup WNS 0.384 ns ... 89718 cells, 998431 um2
   ECO: 1765 changed nets to route, 88447 start nets held as special nets
   ECO: pass 1, 85 routing violations, 22 antenna violations
   ECO: 38 held nets released after pass 1
   ECO: pass 5, 0 routing violations, 0 antenna violations
   round 0: setup -1.317 ns, hold +0.110 ns, 56 slew and load misses
   round 1: setup -0.432 ns, hold +0.110 ns, 0 slew and load misses
   round 2: setup -0.841 ns, hold +0.110 ns, 38 slew and load misses
   round 3: setup -0.137 ns, hold +0.110 ns, 0 slew and load misses
   round 4: setup -0.286 ns, hold +0.110 ns, 22 slew and load misses
   round 5: setup -0.401 ns, hold +0.110 ns, 0 slew and load misses
   round 6: setup -0.034 ns, hold +0.110 ns, 0 slew and load misses
   ECO: round 6 kept
   stage eco (patched, extracted): setup WNS -0.038 ns ... hold WNS 0.110 ns; 89740 cells, 999178 um2
   ECO stage: 931 s

Every round after the first routed clean in its first pass. The rounds do not
converge: each repair changes 100 to 350 nets, and their new routes and the
earlier nets moved to make way change other paths by as much again. The
stage therefore keeps the round that meets every margin with the most setup
slack, or else the one with the most (``eco/best_round.py``), here the sixth
and last. The final DEF is read back in a session of its own, which writes
``eco.odb``, ``11_eco.odb``, ``final.v`` and the reports, and sets the spare
cells dont_touch.

The stage took 931 s on 8 cores, against 104 s for Release 1.2's. The edit
session takes about 4 minutes, the first routing session with its five passes
and the scan of held nets for releases about 6, and each later round about
1.5. In the CI run of the same commit, at 7 threads, the stage took 971 s and
the flow's own stages, from the floorplan to their last stage, 185 s, so the
ECO costs five times a run of the flow here: the routing session reads and
holds the whole block for each pass and round.

Area by step
------------

==========================================  ============  =========
Step                                        cell area     change
==========================================  ============  =========
start (Release 1.1)                         990,357 um2
patch, read buffers and spares, less the    995,734 um2   +5,377
swept cells (spares 1,892)
repair on global routes                     998,431 um2   +2,697
six repair rounds after routing             999,178 um2   +747
final                                       999,178 um2   goal 1,000,000
==========================================  ============  =========

Each spare group holds two ``inv_1``, two ``nand2_1``, two ``nor2_1``, an
``a21oi_1``, an ``o21ai_0``, a ``mux2_1``, an ``sdfrtp_1`` (the block's scan
flop with reset) and a ``conb_1`` tie cell, 78.8 um2. All 24 groups fit, with
822 um2 of the goal left. Release 1.2's repairs after routing added 325 um2.
Here the rounds added 747 um2, mostly drive strength on patch nets that detour
round held wires.

Spare cells
-----------

The groups sit on a regular grid over the standard-cell area, which is the
core below the upper macro rows (up to y = 1,100.6 um) less the link queue
macros' channel keep-out. The grid has 9 columns and 3 rows, pitches of
3,240.7 / 9 = 360.1 um and 1,089.7 / 3 = 363.2 um, and 3 of its 27 points
fall in the keep-out, which leaves 24. Each group is placed at its point as
near as the placement rule allows; group 14's flop is 108 um from it. The
farthest standard cell of the standard-cell area from the middle of its
nearest group is 363 um away along and across the rows; cells in the macros'
channels are up to 1,592 um away.

The tie cell's LO output holds every spare input low, the flop's clock, data,
scan input and scan enable included, and its HI output holds the flop's reset
inactive. Outputs are unconnected, and the cells are named
``spare_<group>_<cell>``. The spare flops are on no chain and off the clock
tree. The stage lists them in the frozen check's exceptions, with the swept
cells, since sign-off counts an added flop as a change of the clock tree, and
sign-off's frozen check then noted 24 allowed clock tree changes. In timing
their clock pins are tied low, so they start and end no path. The map
(``eco/spare_map.tsv``: group, cell, master, x and y) is held equal to the
stage's by a rebuilt entry.

Routes
------

``make eco-routes`` compares every start net of the final DEF with Release
1.1's, name for name against the stage's lists:

.. code-block:: text

   start nets                                 89,579
   held, routes equal                         88,822
   routed differently                            336
     read                                        277
     endpoint                                      2
     swept                                        17
     repair                                        0
     released                                     40
   released, routed as before                      4
     pins changed, of these                      296
   created                                     1,491
     listed as created                         1,491
   removed                                       421
   routed differently, created or removed      2,248
   routes of the start nets: as listed

SPECIALNETS are unchanged and every clock net keeps its wires. The 44
released nets are signal nets of the configuration area, each listed in
``released_nets.txt`` with the routing pass whose violation it crossed; 4
came back on their old routes. Sign-off's frozen check counts 2,248 nets
routed again, the same total. ``make eco-routes-bad`` shows the comparison
failing on a copy with one held wire moved and on one with a held net moved
into SPECIALNETS.

``make eco-sites`` reads the held wires from Release 1.1's DEF and checks every
new cell of the final DEF against the placement rule, the rows, the other
cells and the tie cells' free sites: 1,707 cells, 88,818 held nets, no
failure. ``make eco-sites-bad`` shows it failing on a copy with one new cell
moved under a held met1 wire.

Attempts
--------

Each was the stage with the change named, run by hand from the same start.
Setup is the stage's own extraction.

====  ================================================  ===========================================
No.   Change                                            Result
====  ================================================  ===========================================
1     new cells only where their whole footprint is     cells up to 153 um from their places; -1.520
      clear of held li1 and met1                        ns after repair on global routes
2     the rule on obstructions and pins                 +0.384 ns on global routes; 46 router
                                                        violations between changed nets, none
                                                        cleared
3     no new cells in bins whose held met1 or met2      repair buffers up to 240 um away; -4.362 ns
      tracks are used beyond a share                    on global routes, 1,000,014 um2
4     at most a quarter of each bin's free area         -1.001 ns on global routes; 112 nets
                                                        released; -4.722 ns after routing
5     no share, releases of the held net nearest a      24 nets released; -2.445 ns after routing;
      violation                                         the next round's router gave up (1,377
                                                        violations, 500 releases)
6     earlier rounds' nets routed again from their      routed clean; -2.445, -1.858 ns
      wires in later rounds
7     global routing weighted by slack                  44 released; rounds -1.317 to -0.034 ns,
                                                        unsorted
8     earlier rounds' nets held, released first         the router gave up in round 3 (1,763
                                                        violations, 637 releases)
9     as 7, the best round kept                         kept round 6, -0.034 ns; sign-off
                                                        +0.050 ns
10    as 9, with keep-out rings to the tree's rule      trunk nets within 0.4 fF of the start;
      round the held wires of the 26 trunk nets         rounds -3.100, -0.399 ns; round 1's repair
      (``ECO_KEEP_OUT=1``)                              added 653 buffers, and round 2's route
                                                        needed 328 releases, so the stage stopped
====  ================================================  ===========================================

Attempt 9 is the stage of the release. Attempt 10 came after the release
run, and is described under clock latency below. Attempts 5 and 7 differ only in global
routing's timing: without it 24 nets were released and the patch's nets
detoured more (55 of 1,789 were over twice their spread plus 20 um), with it
44 nets were released and setup after the first route was 1.1 ns better.

Sign-off
--------

Run 51 is ``signoff run signoff/htb_eco.toml --record -j 8`` on the stage's
layout (2,204 s on 8 cores), which wrote the ``htb_eco`` rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 24 changes
         note: placement: frozen.except allows 421 changes
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS htb_eco: 31 passed; not applicable: levels, faults, record

===============================  ==============  ==============  ==============
Figure                           Release 1.1     Release 1.2     Release 1.3
===============================  ==============  ==============  ==============
setup, func, ss_100C_1v60        +0.264 ns       +0.079 ns       +0.050 ns
hold, ff_n40C_1v95               +0.113 ns       +0.113 ns       +0.113 ns
setup, shift, ss_100C_1v60       +6.206 ns       +6.099 ns       +6.078 ns
power on the workload            172.5 mW        172.7 mW        172.7 mW
cell area                        990,357 um2     996,748 um2     999,178 um2
cells, final                     88,454          89,496          89,740
cells added, removed             n/a             1,448, 421      1,707, 421
nets routed again (frozen)       n/a             2,945           2,248
wire length                      5.59 m          5.70 m          5.71 m
IR drop                          0.06%           0.06%           0.06%
coverage                         100%, 100%      100%, 100%      100%, 100%
mutants caught                   28/30, 19/20    28/30, 19/20    28/30, 19/20
===============================  ==============  ==============  ==============

The worst setup path is again a configuration read path, from
``u_shaper.cfg_stage[2]`` to ``u_config.access_read_data[12]``. The setup
target of the job, at least Release 1.2's +0.079 ns, is missed by 29 ps.
None of the stage's other variants (attempts 1 to 8) reached better setup at
the stage's own extraction than the one kept: keeping new cells where their
whole footprint is clear (attempt 1), or out of bins whose held tracks are
crowded (attempt 3), moved them far from their nets, and routing without
timing (attempts 5 and 6) left the patch's nets longer. The limit is the one
that the job sets: the configuration area's wires are held, so the patch's
nets in it detour, and each repair round moves as much slack as it mends.

Clock latency
-------------

The hand-off views now list each sink's clock arrival, and ``make eco-views``
judges the registers that Release 1.1 and the ECO share, matched by name, on
the parasitics of run 52 (each layout on its own sign-off extraction):

=====================================  =========  ================  ==============
Registers in both layouts              count      ss_100C_1v60      ff_n40C_1v95
=====================================  =========  ================  ==============
link registers, mean (worst)           408        +30.7 (+177.1)    +8.1 (+47.7)
link registers over 10 ps                         408               18
every ``clk`` register, mean           18,867     +31.1             +8.2
``clk`` registers over 10 ps                      18,867            1,576
``hclk`` registers, mean               92         +0.3              +0.1
Release 1.2, link registers, mean      408        +6.5              +1.8
=====================================  =========  ================  ==============

Release 1.1 has 408 link registers: the 409th instance that the link ports
reach is the ``SENT`` counter's clock gate, a latch, which the views do not
count. Record 14's "409 link registers" counted that gate. Release 1.3's own
link registers, with the 32 of ``SENT``, are 440 (mean 3.973 ns at
ss_100C_1v60, reported and not judged).

The target is missed, and by more than in Release 1.2, although no clock
wire moved. 670 of the 3,023 clock nets carry more capacitance in sign-off's
extraction, up to +27 fF (``clknet_9_22__f_clk``), and the level-2 trunk net
``clknet_2_0_0_clk`` +9.9 fF, which is on the way to most of the tree. The
routing session holds the clock nets as special nets, and special wires
carry no non-default rule, so the router ran new wires beside the trunk at
the LEF's spacing (met1 0.14 um) where the tree's rule keeps 0.40 um, and
round other clock nets at no added spacing. Release 1.2's router moved 73
clock nets but kept the rule on them. This is the fourth attempt at the
target, after the three of record 14.

Attempt 10 (run 53, ``make eco ECO_KEEP_OUT=1``, 7 threads) is the fifth. The
routing session gives each held wire of the 26 clock nets that carry the
rule, from the root to level 6, a ring of blockage out to the rule's spacing
on met1 to met4, less every fixed shape grown by its layer's spacing
(special wires and vias, the block's pins, and the pins and obstructions of
cells near a ring), so that the router lays no new wire nearer than the rule
allows and reports no short against a shape that it cannot move
(``eco/keep_out.tcl``, ``eco/keep_out.py``): 1,667 rectangles. Two tries
before it were stopped by the router and are not numbered: rings round every
held clock wire (a track on met2 to met4 for those without the rule) not cut
clear of fixed shapes gave 183,456 violations, 176,894 of them between held
wires and rings; rings cut clear of wires but not of the block's pins left 5
against the ``hclk`` pin. With
the rings, the first route was as hard as without (75 router violations
against 85, 40 nets released against 44), and at the stage's extraction
each of the 26 trunk nets kept its capacitance within 0.4 fF of the start's,
where the stage of the release adds +11.3 fF to ``clknet_2_0_0_clk``; the
leaf nets beside the patch gained as much as without the rings (up to
+26.5 fF on ``clknet_9_22__f_clk``), since no rule spaces them. The rounds
then went otherwise: the first route read -3.100 ns, where the net of a read
buffer took a detour to 0.12 pF, round 1 -0.399 ns (46 failing endpoints),
and round 1's repair inserted 653 buffers and resized 602 cells (the stage
of the release: 46 resized at the same round), whose 1,651 nets needed 328
releases in round 2, over the stage's limit of 100, so the stage stopped with
no layout and no sign-off. The rings therefore stay an option, off, and the
release keeps the stage without them; with the option off the stage writes
the same final DEF (fd664722...). What stops the fix is the repair rounds'
divergence, not the rings.

Paths
-----

``make eco-paths`` on the parasitics of run 52: 6 of the 20 worst setup and
hold paths (25 of 200) moved by more than 20 ps, each with a patch cell, a
changed net or a changed neighbour wire on it, and none without a cause. The
worst setup paths are the configuration read paths, which lost 0.488 ns
(``access_read_data[12]``, +0.538 to +0.050 ns) and 0.449 ns
(``access_read_data[10]``) against Release 1.1, beside the changed wires of
``net6741`` (swept, 323 um), ``eco__043278_`` (created) and ``net5833``
(read), the second also through ``u_config.state[0]``, which the patch loads.
Release 1.2 kept +0.079 ns on the same paths, so they are 29 ps worse. Hold
moved by at most 9 ps.

Release sign-off
----------------

Run 52 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``6700b5a`` with an empty build folder, 5,156 s on 8 cores. It
rebuilt Release 1.1's final DEF (3a25b68d...) and the ECO's (fd664722...) byte
for byte, the ECO's stage taking 882 s, and CI's clean rebuild at 7 threads
gave the same ECO DEF.

.. code-block:: text

   SIGNOFF PASS htb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rebuilt      2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS htb_eco: 32 passed; not applicable: levels, faults
   routes of the start nets: as listed
   new cells clear of the held wires and on free sites: yes
   eco-views: 8 misses
   paths outside the patch moved by more than 20 ps without a cause found: 0

The own checks passed on both layouts: scan shift through the nine chains
(``spare flops: 24, off every chain`` on the ECO), the four-state reset
simulation on the copy's RTL and the patched netlist, equivalence with the
copy's RTL (EQUIVALENT), the withdrawn macro and the macro input slew. The
hand-off views met the port budgets and read at most 8 ps more slack than
the block's own timing. ``make eco-views`` failed on the clock delay above, so the make
call ended with that error.

CI of ``6700b5a`` (3,254 s on 7 cores, beside run 52) passed 23 steps and
failed one: the bad copy for the chain trace, a spare flop stitched into a
chain, could not be built, because the read-back sets the spares
dont_touch. Commit ``2d087db`` clears it on that one flop in the test and
changes nothing that the layout or sign-off reads.
CI of commit ``2d087db``, a fresh clone with an empty home folder on 7 cores,
then passed all 24 steps in 3,120 s.

CI on the project's runner, and the release run again
-----------------------------------------------------

CI of the commit titled "Release 1.3" (``e4d76e7``) stopped on the project's
runner after 2,147 s with no space left on the device, when the ECO stage
wrote round 6's parasitics; the steps after it could not make their folders.
The stage kept each round's patched, routed and spliced DEF and both
corners' parasitics, 6.3 GB at its end, and the build of a local CI run of
commit ``2d087db``, whose scripts are the same, held 9.6 GB at the same point
and 13.9 GB at the end. Commit
``052343b``:

* the stage removes each file of a round once the next step has read it
  (the start's database after the edit session, the patched and routed DEFs
  after the splice, each extraction after it is read, the spliced DEFs of
  the rounds not kept and the filled DEF after the final DEF is written);
  ``ECO_KEEP_ROUNDS=1`` keeps them. The final layout's parasitics stay, as
  the macro slew check reads them;
* the hand-off folder links sign-off's parasitics and the GDS instead of
  copying them, where the file system allows;
* CI removes the files over 20 MB of the sign-off runs and bad copies that
  no later step reads, and prints the build's size after each step.

Run on main's build, the stage peaked at 1.0 GB and wrote the same final DEF
(fd664722...) in 915 s. CI of ``052343b``, a fresh clone with an empty home
folder on 7 cores beside run 54, passed all 24 steps in 3,183 s with the
build at most 6,453 MB (3,135 MB when the ECO stage began, 5,454 MB at the
end).

Run 54 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``052343b`` with an empty build folder, 5,392 s on 8 cores, beside CI of ``052343b`` and of ``c55a701``. It rebuilt
Release 1.1's final DEF (3a25b68d...) and the ECO's (fd664722...) byte for
byte, the ECO's stage taking 824 s, and gave what run 52 gave: SIGNOFF PASS
``htb`` with 30 checks and ``htb_eco`` with 32 (frozen 7 of 7, rebuilt 2 of
2, record 20 of 20 on both), the own checks passed on both layouts, the route
comparison, the site check, the hand-off views (the parasitics now linked)
and the paths passed, and ``make eco-views`` failed with the same figures as
above, so the make call ended with that error.

Not checked
-----------

* Whether the 44 released nets are the fewest that would do: each is the
  nearest held net to a violation, and a pass releases one for each.
* The latency fix above on a layout: attempt 10 stopped before one was
  written, so its effect on the registers' clock delay was not measured.
* A stage whose repair rounds converge.
* The copy's mutant survivors against the release's, as for Release 1.2.
