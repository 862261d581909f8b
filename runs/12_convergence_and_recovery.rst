Timing that converges from placement, and cell area recovered
==============================================================

Release 1.0 closed timing, but only by the repairs at the end. Its placement
estimate read +0.285 ns after the tree's repair, and the first estimate on
global routes read -0.474 ns on 58 endpoints, so the repair at global route
resized 13,084 cells and added 1,159 buffers and 482 hold buffers. Nothing
repaired setup before the tree either, and the first repair after it started
from -1.133 ns on 177 endpoints. The layout stages added 132,004 um2 to the
902,752 um2 of the scan netlist. This record gives the cause, the changes to
the flow, and the runs (15 to 21 of the run table) that decided them.

Placement estimate against global routes
----------------------------------------

``scripts/estimate_gap.tcl`` (``make estimate-gap``) times the database
after the tree's repair twice on the same endpoints, once with the placement
estimate and once on fresh global routes, and lists every endpoint under
1 ns in either. On release 1.0 (run 14) the placement estimate read 0.393 ns
more slack on average over 1,533 endpoints (median 0.349 ns, 90th percentile
0.743 ns). To find which side was wrong, the final layout of run 14 was timed
on the same 408 endpoints with each estimate and with sign-off's parasitics:

================  ===========  ===========  ===============  ===============
Estimate          Mean         Median       10th percentile  90th percentile
================  ===========  ===========  ===============  ===============
placement         +0.166 ns    +0.087 ns    -0.015 ns        +0.540 ns
global routes     -0.072 ns    -0.051 ns    -0.211 ns        +0.050 ns
================  ===========  ===========  ===============  ===============

The figures are the estimate's slack less sign-off's, so the placement
estimate is the optimistic one. It priced every signal wire as met1
(0.172 fF and 0.89 ohm per micron). On global routes the capacitance of nets
with a bounding box over 50 um came out 14% higher on average for short nets
and 29% for nets over 800 um, and 42% at the 90th percentile, because routed
wires run longer than their Steiner trees and sign-off extracts with the
kit's maximum rules. Resistance mattered little: 0.6 or 0.9 ohm per micron
moved the mean by 0.02 ns. Congestion was not the cause. The first routes
overflowed by 17,628 tracks, but the maze passes cleared it, and the final
use of met1 to met4 was 19%, 26%, 28% and 16%.

Signal wires are now priced at 0.20 fF and 0.6 ohm per micron
(``flow/wire_rc.tcl``), the values at which the placement estimate agrees with
sign-off on average:

===============  ===========  ===========  ===============  ===============
Capacitance      Mean         Median       10th percentile  90th percentile
===============  ===========  ===========  ===============  ===============
0.172 fF/um      +0.166 ns    +0.087 ns    -0.015 ns        +0.540 ns
0.20 fF/um       -0.004 ns    -0.054 ns    -0.163 ns        +0.335 ns
0.23 fF/um       -0.216 ns    -0.231 ns    -0.386 ns        +0.058 ns
===============  ===========  ===========  ===============  ===============

What remains is a tail of nets that detour. On the layout of run 21 the
placement estimate reads 0.166 ns more than global routes on average over
398 endpoints (median 0.140 ns, 90th percentile 0.403 ns). The largest gaps
are at the pins of the ``lb`` macros on the east edge (1.687 ns at a
``wmask0`` pin of ``lb_b1_w1``), where routes must come round the macro to
its south edge, and the ingress stage registers behind the link ports.
Hold is estimated 0.03 ns optimistic at ff_n40C_1v95, so the corners share
one value.

Setup repair before the tree
----------------------------

Timing-driven global placement already buffered and sized the design, and it
kept what it did: 66,900 um2 in release 1.0, judged at 30% overflow with ideal
clocks. The flow now repairs setup once more after ``repair_design`` in
``flow/detail_place.tcl``, with the tree's expected cost charged to it. On the
final layout of run 14, timed with sign-off's parasitics, the 398 worst
endpoints lost 0.306 ns on average to skew and clock-path variation beyond the
uncertainty (90th percentile 0.394 ns), and the 518 clock gates took their
clock 0.48 to 0.66 ns ahead of their registers (mean 0.60 ns). The placement
script therefore adds 0.30 ns to the setup uncertainty of ``clk`` and 0.10 ns
to that of ``hclk``, and sets the clock pin of every gate 0.6 ns early. These
settings live in the placement script, so the constraints are unchanged.

The layout tool's timing repair sizes every cell of the design again at each
call, whether its path meets or not. The repairs after the tree, at global
route and in the ECO now change only the cells of failing paths (the option
is named in the tools' notes). In run 15 the repair after the tree then
changed 94 cells and added 26 hold buffers, where release 1.0 removed 2,333
buffers, inserted 1,816 and resized 19,158 cells.

Cell area
---------

The new estimate costs area at placement. Run 15 ended at 1,013,692 um2 and
sign-off read +0.232 ns of setup. Three changes brought the area under the
specification's goal of 1,000,000 um2:

* Synthesis at high effort gave 15,200 um2 less (run 16).
* The clock gates of record 10 drive up to 64 registers, and with the weaker
  gate cell the tree builder put a buffer level behind them and padded every
  free branch to their depth: 3,492 clock cells, 40,382 um2 and 4.26 to
  4.38 ns of insertion delay (run 17). The wrapper now takes the stronger
  cell (run 18), and the tree's skew bound is 0.3 ns in place of 0.2 ns
  (run 21): 3,016 clock cells, 34,748 um2, 3.67 to 3.91 ns.
* Power recovery at global route sizes down cells with slack to the margin.
  On a trial database whose repair after the tree had sized every cell it gave
  back 18,000 um2. In run 21, where the repairs after the tree change only
  failing paths, it changed no cell, and it stays in the flow for a layout
  whose repairs size up more.

Two tries were dropped. Copies of the clock gates made by the tree builder
left the area at 1,000,542 um2 and the insertion delay at 4.41 to 4.53 ns.
Keeping only the second of global placement's two repair passes gave
995,089 um2 but a tree of 196 ps skew and a first global route at -0.141 ns.
A third, giving placement's spare slack back for area (run 20), reached
978,277 um2 and 172.5 mW, but left the placement at +0.048 ns with the tree's
cost, and the tree then opened 84 endpoints down to -0.567 ns, launched by
the registers behind the new gates. It was not taken, because the repairs
after the tree would no longer stay small.

Stages
------

Setup at ss_100C_1v60 in ``func`` with the wire estimate of each stage, in
release 1.0 (run 14, the figures its flow printed) and in the new flow
(run 21, ``make stages``). The placement row of the new flow carries the
tree's expected cost, and release 1.0's placement used ideal clocks alone.
The scan netlist row counts flops at the size of their scan twins.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - Release 1.0 WNS / TNS (endpoints)
     - New flow WNS / TNS (endpoints)
     - Release 1.0 cells, um2
     - New flow cells, um2
   * - scan netlist
     - n/a
     - n/a
     - 73,982, 902,752
     - 73,187, 893,444
   * - placement, before setup repair
     - -0.935 / -14.274 (75)
     - -0.991 / -60.8 (400)
     - 84,234, 946,416
     - n/a
   * - placement
     - (no setup repair)
     - +0.539 / 0 (0)
     - 84,234, 946,416
     - 83,984, 950,400
   * - after the tree
     - -1.133 / -51.598 (177)
     - -0.080 / -0.188 (6)
     - 87,024, 986,092
     - 87,149, 983,665
   * - after the tree's repair
     - +0.285 / 0 (0)
     - +0.240 / 0 (0)
     - 86,622, 997,211
     - 87,185, 983,870
   * - first global route
     - -0.474 / -6.0 (58)
     - -0.362 / -0.362 (1)
     - 86,622, 997,211
     - 87,185, 983,870
   * - global route, repaired
     - +0.337 / 0 (0)
     - +0.164 / 0 (0)
     - 92,272, 1,033,785
     - 88,196, 989,304
   * - detailed route, extracted
     - +0.245 / 0 (0)
     - -0.124 / -1.158 (23)
     - 92,416, 1,034,221
     - 88,332, 989,748
   * - ECO, extracted
     - +0.252 / 0 (0)
     - +0.013 / 0 (0)
     - 92,556, 1,034,756
     - 88,454, 990,357
   * - sign-off
     - +0.456 / 0 (0)
     - +0.264 / 0 (0)
     - 92,556, 1,034,756
     - 88,454, 990,357

The first global route of release 1.0 is its flow's figure after
``repair_design``, and the gap script reads -0.704 ns on the same database
with no repair at all. The flow's own extraction reads about 0.2 ns less than
sign-off's on both layouts, so the ECO is judged pessimistically.

Power and area by run
---------------------

Sign-off's power check on the workload for the runs that decided something,
in mW, with the cell area of the same layout. Run 22 is the whole sign-off
of run 21's layout:

=====  ======  ========  ======  ======  ======  ==========  ======  ==============
Run    Clock   Register  Logic   Macros  Total   Cell area   Cells   Setup, hold
=====  ======  ========  ======  ======  ======  ==========  ======  ==============
14     34.14   40.35     22.90   112.06  209.5   1,034,756   92,556  +0.456, +0.118
19     26.32   18.03     22.34   112.07  178.8   998,390     88,124  +0.146, +0.120
20     20.11   18.03     22.32   112.06  172.5   978,277     86,148  +0.200, +0.103
22     19.83   18.07     22.50   112.07  172.5   990,357     88,454  +0.264, +0.113
=====  ======  ========  ======  ======  ======  ==========  ======  ==============

The final layout of run 22 (the macros in three rows at the north, the
logic below them, the pins on the south edge):

.. image:: htb_layout.png
   :width: 600

Not done
--------

The gap between the placement estimate and global routes is smaller, not
gone: the macro pins and the ports still detour, and the repair at global
route closes them. The flow's extraction still differs from sign-off's by
about 0.2 ns and was not changed. The tree's expected cost was read on
release 1.0's layout with a skew bound of 0.2 ns and the old gates, and was
not measured again on run 21.
