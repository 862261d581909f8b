Lublin-HTB integration notes
============================

``htb`` is a hard block of 3,260.94 by 2,037.28 um for the slot along the
buffer manager. Its long edge faces south, every signal pin is on that edge,
and its supply pins are the met5 straps over the whole block. The port list,
the pin order and the behaviour at the ports are in the interface
specification.

Placement and pins
------------------

The block is placed with its south edge against the buffer manager, which
abuts with fixed pins. The pins are met2 rectangles of 0.28 by 2.0 um at the
die's south edge, on the 0.46 um met2 track grid.

.. list-table::
   :header-rows: 1
   :widths: 24 16 40

   * - Pins
     - Pitch
     - Position
   * - fabric, reset and scan, 113 pins from ``scan_en`` to ``rst_n``
     - 1.84 um
     - from 40.12 um (30 um inside the west end of the core)
   * - buffer manager links and ``pause``, 159 pins from ``enq_valid`` to
       ``pause[7]``
     - 18.40 um
     - from 60 um east of the last fabric pin to 30 um inside the east end of
       the core

The order inside each group is the frozen order of the interface
specification. The buffer manager's pins must follow the same order and
pitch. The AHB-Lite and scan wiring comes from the fabric stub at the west
end. ``pause`` comes from the MACs across the die.

No macro lies within 300 um of the south edge. Chip-level routing may cross
the block on met5 only, because the block routes signals on met1 to met4.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 40

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 9.615 ns
     - 40 ns
     - core clock, tree rooted at the pin
   * - ``hclk``
     - 20 ns
     - 40 ns
     - fabric clock, asynchronous to ``clk``

The two functional clocks must be treated as asynchronous at the chip level.
The block crosses between them only through its own synchronizers and bounds
each direction with a maximum delay of one ``clk`` period, so no chip-level
exception is needed beyond declaring the clocks asynchronous. In ``shift``
both clock pins are driven at 25 MHz.

The insertion delay below is measured on the final layout of Release 1.5
(run 73) with the parasitics that sign-off extracts and times with. It
counts from each clock pin, driven by a ``sky130_fd_sc_hd__buf_4`` as the
constraints assume, to every sink. The delay of a sink is the midpoint of
its early and late arrival, which takes out the 5% derates. It is the same
in both modes. The link registers are the registers that the buffer
manager's inputs (``enq_*``, ``rel_*``, ``deq_*``) reach and those that drive
its outputs. ``make handoff`` prints these figures and writes them to
``htb_clock_latency.rpt``, and the delay of each sink to
``htb_clock_arrivals.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20

   * - Clock
     - Sinks
     - ss_100C_1v60, min / mean / max
     - ff_n40C_1v95, min / mean / max
   * - ``clk``
     - 18,803 registers
     - 3.555 / 3.795 / 3.964 ns
     - 1.276 / 1.438 / 1.494 ns
   * - ``clk``
     - 440 link registers, among them
     - 3.641 / 3.767 / 3.893 ns
     - 1.369 / 1.409 / 1.455 ns
   * - ``clk``
     - 28 clock pins of the 14 macros
     - 3.424 / 3.666 / 3.815 ns
     - 1.264 / 1.367 / 1.464 ns
   * - ``hclk``
     - 92 registers
     - 0.551 / 0.554 / 0.556 ns
     - 0.228 / 0.230 / 0.232 ns

The port budgets count from the mean at the registers. They hold if the chip
clocks the registers at the far end of each port that long after the
block's clock pin, 3.795 ns at ss_100C_1v60 and 1.438 ns at ff_n40C_1v95
for ``clk`` and 0.554 ns and 0.230 ns for ``hclk``. The link registers lie
28 ps earlier than that mean at both corners.
The timing views give the earliest and the latest derated arrival at the
sinks as their clock tree paths.

Change for the chip
~~~~~~~~~~~~~~~~~~~

Release 1.1 moves the clock tree of ``clk``. The per-entry arrays now sit
behind shared clock gates, and the tree's skew bound is 0.3 ns. Measured the
same way, the mean delay of the link registers moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Mean ``clk`` delay of the link registers
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Release 1.0 (run 14)
     - 3.844 ns
     - 1.475 ns
   * - Release 1.1 (run 22)
     - 3.933 ns
     - 1.447 ns
   * - change
     - +89 ps
     - -28 ps

The fast corner moves by less than 50 ps, the slow corner by more. A chip
balanced to the figures of Release 1.0 clocks the buffer manager's registers
28 ps late at ff_n40C_1v95 against the block's link registers. The link
inputs then gain 28 ps of hold margin and the link outputs lose it, so the
worst link output keeps +0.178 ns of the +0.206 ns that the views give, and
the worst link input has +0.176 ns. At ss_100C_1v60 the buffer manager's
registers are 89 ps early, which costs the link outputs 89 ps of setup
(+1.470 ns becomes +1.381 ns) and gives the inputs as much. In Release 1.1
the chip was balanced to that release's figures.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a functional ECO on the routed layout of Release 1.1. Its
outline, pins, pin order, supply straps, macros and clock tree cells are
those of Release 1.1, and its abstract has the same size, obstructions and
pin shapes, so the chip's floorplan and routing to the block hold.

For software, the six event counters (``DROP_MALFORMED`` to ``SENT``,
0x0010 to 0x0024) become writable. A write loads the counter in the core
cycle that serves it and ends with OKAY, and an event of that cycle counts on
top of the written data. Every other register and response is unchanged.
The interface specification gives the rule (Registers) and the meeting
point of a counter write with traffic (Meeting points).

The clock tree's cells and places are unchanged, but the router moved the
wires of 73 clock nets around the patch. The mean delay of the link
registers, measured as in the table above, moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Mean ``clk`` delay of the link registers
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Release 1.1 (run 22), 408 registers
     - 3.933 ns
     - 1.447 ns
   * - Release 1.2 (run 40), 440 registers
     - 3.948 ns
     - 1.450 ns
   * - change
     - +15 ps
     - +3 ps

The latest link register moves from 4.079 ns to 4.112 ns at ss_100C_1v60.
The 32 registers of ``SENT`` now count among the link registers, because
``deq_ready`` reaches them through the counter's adder, and a few ingress and
release registers take their clock up to 0.15 ns later than in Release 1.1.
In Release 1.2 the chip was balanced to these figures.

At the ports, the new path from ``deq_ready`` to the ``SENT`` counter sets the
link inputs' setup time at ss_100C_1v60 to 0.722 ns (0.282 ns in Release
1.1), which leaves +0.125 ns of the 4.3 ns budget, and the link inputs' hold
slack at ff_n40C_1v95 is +0.130 ns (+0.148 ns). The link outputs' latest
clock-to-output at ss_100C_1v60 is 7.491 ns (7.375 ns), with +1.359 ns of
slack (+1.470 ns). Every other port group moved by less than 10 ps.

Release 1.3
~~~~~~~~~~~

Release 1.3 has the function of Release 1.2, patched into Release 1.1's
routed layout again with every start wire that the change does not need held,
and with 24 groups of spare cells. For software it is Release 1.2. Its
outline, pins, pin order, supply straps, macros and clock tree are those of
Release 1.1, and no clock net's wires moved.

No clock net's wires moved, but the patch's new wires run beside the trunk
of ``clk`` at the LEF's spacing where the start kept the tree's non-default
spacing, and the added coupling slows the whole tree. Measured as in the
table above, on the registers that both layouts hold, the delay moves as
follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Mean ``clk`` delay, the same registers in both layouts
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Release 1.1, 408 link registers
     - 3.933 ns
     - 1.447 ns
   * - Release 1.3 (run 52), the same 408
     - 3.964 ns
     - 1.455 ns
   * - change (Release 1.2: +6.5 ps and +1.8 ps)
     - +30.7 ps
     - +8.1 ps
   * - Release 1.1, all 18,867 ``clk`` registers
     - 3.920 ns
     - 1.436 ns
   * - Release 1.3, the same
     - 3.951 ns
     - 1.445 ns

Every ``clk`` register is at least 20 ps later at ss_100C_1v60, and a few
release and timer registers up to 0.18 ns; ``hclk`` moved less than 1 ps.
With its 440 link registers, the ``SENT`` counter's included, Release 1.3's
own mean is 3.973 ns and 1.456 ns. In Releases 1.3 and 1.4 the chip was
balanced to these figures.

The abstract has the same size, obstructions and pin shapes as Release 1.1's
(274 pins). At the ports, the link inputs' setup slack through the views at
ss_100C_1v60 is +0.167 ns (Release 1.2 +0.125 ns), the link outputs'
+1.323 ns (+1.359 ns), and the link inputs' hold slack at ff_n40C_1v95
+0.131 ns (+0.130 ns), as ``make handoff-compare`` reads the views of run 52.

Release 1.4
~~~~~~~~~~~

Release 1.4 is Release 1.3 with the revision in ``ID`` raised to 0x02
(``ID`` reads 0x4854_4202), made in the metal masks alone: every cell, fill
included, is in Release 1.3's place, and only five nets changed. For
software, ``STATUS`` reads as in Release 1.3, its bit 1 at 0; the paused bit
that was asked for is not in this release (the interface specification gives
the register table). The outline, pins, pin order, supply straps, macros and
clock tree are those of Release 1.3, and the abstract's pins, size and
obstructions are equal to its.

The clock delay of the registers is Release 1.3's: the 440 link registers'
mean is 3.9727 ns at ss_100C_1v60 and 1.4559 ns at ff_n40C_1v95 as before,
the mean over every ``clk`` register moved -0.1 ps and no register more than
+1.6 ps (run 63). Through the views, the link inputs have +0.167 ns of setup
at ss_100C_1v60 and +0.131 ns of hold at ff_n40C_1v95, and the link outputs
+1.323 ns of setup, as in Release 1.3, so Release 1.3's balance and budgets
hold for it. Release 1.4 uses two spare cells of Release 1.3's group 11
(``spare_11_nor0`` and ``spare_11_inv0``) and ties one input of a start cell
to ``spare_11_lo``.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout from the RTL, made by the flow and not patched
into an earlier layout. Its RTL holds the writable event counters of
Release 1.2 and the revision of Release 1.4 (``ID`` reads 0x4854_4202 and
``STATUS[1]`` reads 0), and three mends. The meter takes no state from a
red descriptor ahead, a read of ``LINK_DEPTH`` includes an admission written
in the cycle after its issue, and the link-ID compares are wide enough for a
build with 512 links (the block is built with 384). For software it is
Release 1.4 with these mends, as the interface specification states. The
flow places the 24 spare groups itself (see Spare cells). The outline, pins,
pin order, supply straps and macros are those of Release 1.1, and the
abstract has the same size, obstructions and pin shapes (274 pins).

The clock tree is built anew, with its roots at the clock pins. Measured as
in the table above, the mean delay moves as follows from Release 1.4, whose
layout is Release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Mean ``clk`` delay
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Release 1.4 (run 63), 440 link registers
     - 3.9727 ns
     - 1.4559 ns
   * - Release 1.5 (run 73), 440 link registers
     - 3.7675 ns
     - 1.4094 ns
   * - change
     - -205.2 ps
     - -46.5 ps
   * - Release 1.4, all 18,867 ``clk`` registers
     - 3.951 ns
     - 1.445 ns
   * - Release 1.5, all 18,803 ``clk`` registers
     - 3.795 ns
     - 1.438 ns

The slow corner moves by more than the 50 ps that ``make handoff-check``
allows, and the fast corner by less. A chip balanced to the figures of
Release 1.4 clocks the buffer manager's registers 205 ps late at
ss_100C_1v60 and 46 ps late at ff_n40C_1v95 against the block's link
registers. At ss_100C_1v60 the link inputs then lose 205 ps of setup, so the
worst link input keeps +0.258 ns of the +0.463 ns that the views give, and
the link outputs gain as much (+1.669 ns becomes +1.874 ns). At ff_n40C_1v95
the link inputs gain 46 ps of hold (+0.080 ns becomes +0.127 ns) and the
link outputs lose it (+0.298 ns becomes +0.251 ns). The other margins of the
link ports move by the same amounts and keep at least +0.70 ns. No margin
turns negative, but the chip must be balanced to the figures of Release 1.5,
3.767 ns and 1.409 ns, which ``make handoff-check`` holds within 50 ps
(``LINK_LATENCY``).

Through the views, the link inputs have +0.463 ns of setup at ss_100C_1v60
(Release 1.4 +0.167 ns) and +0.080 ns of hold at ff_n40C_1v95 (+0.131 ns),
and the link outputs +1.669 ns of setup (+1.323 ns). The section on timing
at the ports gives every port group.

Spare cells
-----------

The layout holds 24 groups of spare cells, ``spare_00_`` to ``spare_23_``,
for fixes in the metal masks alone. The flow places them at detailed
placement, and none is used. Its last stage writes the map of every spare
cell, with its group, name, master and origin (lower left, in um, in the
DEF's coordinates), to ``build/flow/reports/spares.tsv``, and sign-off holds
the committed copy ``flow/spare_map.tsv`` equal to it. Each group
``spare_<group>_`` has these cells:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Cell
     - Master
     - Tied
   * - ``inv0``, ``inv1``
     - ``sky130_fd_sc_hd__inv_1``
     - input low
   * - ``nand0``, ``nand1``
     - ``sky130_fd_sc_hd__nand2_1``
     - inputs low
   * - ``nor0``, ``nor1``
     - ``sky130_fd_sc_hd__nor2_1``
     - inputs low
   * - ``aoi``
     - ``sky130_fd_sc_hd__a21oi_1``
     - inputs low
   * - ``oai``
     - ``sky130_fd_sc_hd__o21ai_0``
     - inputs low
   * - ``mux``
     - ``sky130_fd_sc_hd__mux2_1``
     - inputs and select low
   * - ``flop``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - clock, data, scan input and scan enable low, reset high
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - drives ``spare_<group>_lo`` (LO) and ``spare_<group>_hi`` (HI)

In all there are 264 spare cells: 48 inverters, 48 NAND2, 48 NOR2, and 24
each of AOI21, OAI21, mux, flop and tie cell.

Outputs are unconnected. A fix cuts an input from the group's ``_lo`` net
and wires it to the new source, and wires the output to its load, all in the
metal layers. The groups sit on a grid of 9 by 3 points, 360.1 um by
363.2 um apart, over the standard-cell area below the upper macro rows, less
the three points in the link queue macros' channel. No standard cell of that
area lies more than 362 um from a group, along and across the rows, but for
the 527 cells in that channel, which lie up to 706 um away. Cells in the
channels between the upper macros can be up to 1,592 um away. A spare flop
used as a register must take its clock from a leaf of the ``clk`` or
``hclk`` tree, and its timing and the tree's skew must then be checked
again. The spare flops are on no scan chain.

A later fix in the metal masks alone follows Release 1.4's procedure. The
change is written as a script of ``connect CELL PIN NET`` lines in the form of
``eco/metal/change.tcl``, with the copy's RTL and testbench as patches, and
the metal stage (``make metal METAL_CHANGE=...``) runs it: the feasibility
map, the edit with its refusals, the routing of the changed nets alone with
every other net held and the keep-out rings round the trunk, and the
read-back. That stage is in the Makefile of Release 1.4 (commit ``bf2734b``),
where it starts from Release 1.3's layout and spare map, so it must be given
Release 1.5's layout and map before it can serve a fix. The spares are the
smallest drives: at ss_100C_1v60 an ``inv_1`` takes 0.7 to 1.2 ns to drive the
360 um between groups, and an ``o21ai_0`` may drive only about 27 fF. A term
that must cross the die in one cycle is better made in the base layers.

Resets, modes and straps
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 16

   * - Pin
     - Use
     - Minimum length
   * - ``rst_n``
     - core reset, asserted without a clock, released through two ``clk``
       flops inside the block, and clearing the two ``hclk`` flops that
       carry the core's ready flag to the fabric
     - 1 us
   * - ``hresetn``
     - fabric reset, released in step with ``hclk`` by the fabric, taken
       without a synchronizer
     - 1 us
   * - ``test_mode``
     - tie low in functional use; high connects the core reset straight to
       ``rst_n`` for scan
     -
   * - ``scan_en``
     - tie low in functional use; high shifts every chain and enables every
       clock gate
     -

Both clocks must run while either reset is held for its minimum length. The
two resets may be asserted and released in any order. After ``rst_n`` is
released the block sweeps its tables for 256 cycles and keeps ``enq_ready``
low and answers every bus transfer with ERROR until the sweep ends. Software
can poll ``STATUS`` until it answers OKAY.

There are nine scan chains. Chains 0 to 7 hold the core flops and run on
``clk``, and chain 8 holds the fabric flops and runs on ``hclk``.

Power
-----

The supplies are ``vccd1`` and ``vssd1``. The block's supply pins are its
met5 straps, where the chip's met5 straps must land. They run east to west
from x = 10.12 um to 3,250.82 um and are 1.6 um wide. The straps of each net
repeat every 54.4 um, and each ``vssd1`` strap lies 27.2 um above a
``vccd1`` strap. The positions below are the strap centres in the block's
coordinates, as the abstract of Release 1.5 (run 73) gives them. They are
the same in every release.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 14

   * - Net
     - Straps
     - Lowest centre
     - Highest centre
     - Pitch
   * - ``vccd1``
     - 37
     - y = 38.08 um
     - y = 1,996.48 um
     - 54.4 um
   * - ``vssd1``
     - 37
     - y = 65.28 um
     - y = 2,023.68 um
     - 54.4 um

Under them are met4 straps at 55.2 um and the met1 rails. Each macro's met4
ring is tied to the met5 straps that cross it.

The block holds its own static IR drop within 3% of each rail, taking each
macro at 4 mW, and the sign-off of Release 1.0 measured 0.06% (1.09 mV) on
each rail with the straps fed at their pins (record 09). In the chip the drop
of the chip's grid down to the block's straps adds to this, so the chip must
share the 3% between the levels.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 30

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``enq_*``, ``rel_*``, ``deq_*``
     - ``clk``
     - 4.3 ns in and out
     - 5.3 ns, registered at the pins
   * - ``pause[*]``
     - ``clk``
     - 5.2 ns in
     - 4.4 ns, straight into the pin register
   * - AHB-Lite
     - ``hclk``
     - 8 ns in and out
     - 12 ns
   * - ``hresetn`` release
     - ``hclk``
     - 8 ns
     - recovery check
   * - ``rst_n``
     - none
     - asynchronous
     - bounded by one ``clk`` period to its synchronizers, no arc in the
       views
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``hclk``
     - as the functional ports of the same clock
     -

Port registers are clocked from the same tree as the core, so the skew at the
pins is within the tree's own skew. The drive assumed at every input is a
``sky130_fd_sc_hd__buf_4`` and the load at every output 10 fF. The root of
each clock tree sits at its clock pin, and every other input port drives a
single buffer placed beside its pin. The flow places them so because a
timing view takes the wire from a port as a lumped load, and a port on a
long wire would read more slack through the view than the block has.

Every arc of a timing view holds the block's own derates, the same 5% that
sign-off applies. The setup and hold arcs come from the timer with the
derated data and clock paths inside the block. The clock-to-output arcs and
the clock tree paths are scaled by 0.95 in their early groups (those with an
``sdf_cond``, and ``min_clock_tree_path``) and by 1.05 in their late ones. The
chip must therefore not derate the block again. It sets a derate of 1 on the
block's instance (``set_timing_derate -cell_delay -early 1.0`` and ``-late
1.0``) and gives it no ``-cell_check`` derate. Its own derates still apply to
the wires and cells outside the block, the driver of each input included.

The release of ``hresetn`` appears as setup and hold arcs on its rising
edge, because the timer writes no recovery or removal arcs. ``rst_n`` has no
arc, since it only clears the reset synchronizers, and the chip treats it as
an asynchronous input.

The views leave out the constraints' exceptions that name a clock as their
end. These are the bounds of the clock crossings inside the block, and no
port arc crosses between the clocks.

The table below gives the port timing of the hand-off views of Release 1.5's
layout (run 73), as ``make handoff-check`` reads them back and writes them to
``build/handoff/views.rpt``. Each view is read
alone into a wrapper netlist with the mode's clocks at its ports, driven as
the inputs are. The budgets are set as external delays from a virtual clock,
whose latency is the arrival at the block's clock pin plus the mean register
delay of the clock table, with minimum external delays of 0, the drive and
load above and the 5% derates of the constraints outside the block. For
inputs the table gives the largest setup and hold time of the group, and for
outputs the largest and smallest clock-to-output at 10 fF, each as the view
gives it. The slacks are the worst of the group against its budget. Unread
inputs (``enq_data[63:54]`` and ``htrans[0]``) have no arc and are left out.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 12 8 10 10

   * - Ports in ``func``
     - Corner
     - Setup or max. clock-to-output (ns)
     - Hold or min. clock-to-output (ns)
     - Budget (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``enq_*``, ``rel_*``, ``deq_*`` in
     - ss_100C_1v60
     - 0.527
     - 3.063
     - 4.3
     - 0.463
     - 0.496
   * - ``enq_*``, ``rel_*``, ``deq_*`` out
     - ss_100C_1v60
     - 7.078
     - 5.229
     - 4.3
     - 1.669
     - 1.054
   * - ``pause[*]`` in
     - ss_100C_1v60
     - -1.299
     - 3.035
     - 5.2
     - 1.414
     - 0.536
   * - AHB-Lite in
     - ss_100C_1v60
     - 3.860
     - -0.248
     - 8.0
     - 6.929
     - 0.741
   * - AHB-Lite out
     - ss_100C_1v60
     - 3.359
     - 1.966
     - 8.0
     - 8.662
     - 1.219
   * - ``hresetn`` release
     - ss_100C_1v60
     - 1.443
     - -0.359
     - 8.0
     - 9.347
     - 0.841
   * - ``scan_in``, chains 0 to 7
     - ss_100C_1v60
     - -1.492
     - 3.166
     - 4.3
     - 2.505
     - 0.401
   * - ``scan_out``, chains 0 to 7
     - ss_100C_1v60
     - 7.274
     - 5.237
     - 4.3
     - 1.473
     - 1.062
   * - ``scan_in``, chain 8
     - ss_100C_1v60
     - 0.670
     - -0.251
     - 8.0
     - 10.112
     - 0.744
   * - ``scan_out``, chain 8
     - ss_100C_1v60
     - 2.960
     - 2.523
     - 8.0
     - 9.062
     - 1.775
   * - ``enq_*``, ``rel_*``, ``deq_*`` in
     - ff_n40C_1v95
     - 0.010
     - 1.237
     - 4.3
     - 3.484
     - 0.080
   * - ``enq_*``, ``rel_*``, ``deq_*`` out
     - ff_n40C_1v95
     - 2.481
     - 1.919
     - 4.3
     - 3.961
     - 0.298
   * - ``pause[*]`` in
     - ff_n40C_1v95
     - -0.622
     - 1.180
     - 5.2
     - 3.227
     - 0.141
   * - AHB-Lite in
     - ff_n40C_1v95
     - 1.169
     - -0.005
     - 8.0
     - 9.978
     - 0.180
   * - AHB-Lite out
     - ff_n40C_1v95
     - 1.157
     - 0.704
     - 8.0
     - 10.502
     - 0.363
   * - ``hresetn`` release
     - ff_n40C_1v95
     - 0.555
     - -0.145
     - 8.0
     - 10.592
     - 0.315
   * - ``scan_in``, chains 0 to 7
     - ff_n40C_1v95
     - -0.686
     - 1.219
     - 4.3
     - 4.190
     - 0.097
   * - ``scan_out``, chains 0 to 7
     - ff_n40C_1v95
     - 2.645
     - 1.939
     - 4.3
     - 3.797
     - 0.317
   * - ``scan_in``, chain 8
     - ff_n40C_1v95
     - 0.148
     - -0.028
     - 8.0
     - 10.995
     - 0.203
   * - ``scan_out``, chain 8
     - ff_n40C_1v95
     - 1.024
     - 0.878
     - 8.0
     - 10.635
     - 0.536

The ``shift`` views give every port the same setup, hold and clock-to-output
times as the ``func`` views. Against the 8 ns budgets of ``shift`` the least
setup slack is +26.237 ns (link inputs at ss_100C_1v60), and each hold slack
equals that of ``func``. ``hresetn`` is held inactive in ``shift``.

``make handoff-compare`` times the same ports in the block's own timing, flat,
with the final database, the full constraints and sign-off's parasitics, as
sign-off does. For each port it takes the worst path that starts or ends at
the port and compares its slack with the slack through the view. A positive
difference means that the view reads more slack than the block has, so the
view is optimistic there. The table gives the worst slack of each group on
both sides and their difference, for Release 1.5's layout (run 73), as
``make handoff-compare`` writes them to ``build/handoff/compare.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 9 9 9 9 9 9

   * - Ports in ``func``
     - Corner
     - Setup, view (ns)
     - Setup, block (ns)
     - Difference (ns)
     - Hold, view (ns)
     - Hold, block (ns)
     - Difference (ns)
   * - ``enq_*``, ``rel_*``, ``deq_*`` in
     - ss_100C_1v60
     - 0.463
     - 0.460
     - +0.003
     - 0.496
     - 0.499
     - -0.004
   * - ``enq_*``, ``rel_*``, ``deq_*`` out
     - ss_100C_1v60
     - 1.669
     - 1.755
     - -0.086
     - 1.054
     - 1.180
     - -0.126
   * - ``pause[*]`` in
     - ss_100C_1v60
     - 1.414
     - 1.411
     - +0.004
     - 0.536
     - 0.539
     - -0.003
   * - AHB-Lite in
     - ss_100C_1v60
     - 6.929
     - 6.926
     - +0.003
     - 0.741
     - 0.743
     - -0.003
   * - AHB-Lite out
     - ss_100C_1v60
     - 8.662
     - 8.732
     - -0.070
     - 1.218
     - 1.282
     - -0.063
   * - ``hresetn`` release
     - ss_100C_1v60
     - 9.347
     - 9.344
     - +0.003
     - 0.841
     - 0.844
     - -0.003
   * - ``scan_in``, chains 0 to 7
     - ss_100C_1v60
     - 2.505
     - 2.502
     - +0.003
     - 0.401
     - 0.404
     - -0.003
   * - ``scan_out``, chains 0 to 7
     - ss_100C_1v60
     - 1.473
     - 1.559
     - -0.086
     - 1.062
     - 1.233
     - -0.172
   * - ``scan_in``, chain 8
     - ss_100C_1v60
     - 10.112
     - 10.109
     - +0.002
     - 0.745
     - 0.747
     - -0.003
   * - ``scan_out``, chain 8
     - ss_100C_1v60
     - 9.062
     - 9.134
     - -0.072
     - 1.775
     - 1.838
     - -0.063
   * - ``enq_*``, ``rel_*``, ``deq_*`` in
     - ff_n40C_1v95
     - 3.485
     - 3.484
     - +0.001
     - 0.080
     - 0.081
     - -0.001
   * - ``enq_*``, ``rel_*``, ``deq_*`` out
     - ff_n40C_1v95
     - 3.961
     - 4.028
     - -0.067
     - 0.298
     - 0.342
     - -0.044
   * - ``pause[*]`` in
     - ff_n40C_1v95
     - 3.227
     - 3.226
     - +0.001
     - 0.141
     - 0.142
     - -0.001
   * - AHB-Lite in
     - ff_n40C_1v95
     - 9.978
     - 9.977
     - +0.001
     - 0.180
     - 0.182
     - -0.001
   * - AHB-Lite out
     - ff_n40C_1v95
     - 10.502
     - 10.524
     - -0.022
     - 0.363
     - 0.382
     - -0.019
   * - ``hresetn`` release
     - ff_n40C_1v95
     - 10.592
     - 10.591
     - +0.001
     - 0.315
     - 0.317
     - -0.001
   * - ``scan_in``, chains 0 to 7
     - ff_n40C_1v95
     - 4.190
     - 4.189
     - +0.001
     - 0.097
     - 0.099
     - -0.001
   * - ``scan_out``, chains 0 to 7
     - ff_n40C_1v95
     - 3.797
     - 3.864
     - -0.067
     - 0.317
     - 0.348
     - -0.031
   * - ``scan_in``, chain 8
     - ff_n40C_1v95
     - 10.995
     - 10.994
     - +0.001
     - 0.203
     - 0.205
     - -0.001
   * - ``scan_out``, chain 8
     - ff_n40C_1v95
     - 10.635
     - 10.657
     - -0.022
     - 0.536
     - 0.555
     - -0.019

The ``shift`` rows give the same differences. Every input port agrees within
4 ps on both sides. The views read at most 4 ps more setup slack than the block
(the link and ``pause`` inputs at ss_100C_1v60) and nowhere more hold slack.
The output groups read 19 to 172 ps less slack through the views, and single
output ports up to 297 ps less (a scan output's setup at ss_100C_1v60), so the
views are pessimistic there, and the block's own timing is the optimistic
side. The timer credits an output path with the clock tree that its register
shares with the reference register of the budget, although the register at the
far end of the port is clocked through the chip's tree. The view has no such
common path, and its slacks are the ones that the chip will see. The check
allows a view 10 ps of optimism on any port.

Macros
------

The 14 macros are ``sky130_sram_1kbyte_1rw1r_32x256_8`` from the kit's SRAM
release, placed inside the block. Their timing view is typical only, at
1.8 V and 25 C, and serves both corners with a 10% derate on the macros' own
delays. Every slack through a macro, the block's power and its IR drop
therefore rest on that view and are estimates.

The view's tables end at 0.04 ns of input slew. Every macro input pin but
the clocks is held to 0.5 ns of slew, the view's default limit, at both
corners. The worst slew at these pins in run 73 is 0.347 ns at
ss_100C_1v60 and 0.163 ns at ff_n40C_1v95 (``make check-macro-slew``).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the flow's
final database (``build/flow/11_eco.odb``) and the parasitics of the layout's
sign-off run, which ``make signoff`` makes first. Each timing view is written
in a session of its own, with the libraries of one corner and the constraints
of one mode, so that the fast views keep their own clock-to-output. The
constraints are read without their driving cells, which the level above
supplies, and their derates are then put into the delay arcs as described
under Timing at the ports. The abstract obstructs met1 to met4 over the whole
block and leaves met5 open, but for the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 18 40 30

   * - View
     - Contents
     - File
   * - GDS
     - merged layout with the macros' own layouts
     - ``htb.gds``
   * - LEF
     - abstract with the signal pins on met2, the supply pins on met5
       (``vccd1`` as power, ``vssd1`` as ground) and the obstructions
     - ``htb.lef``
   * - Liberty
     - timing model of one mode at one corner, in a library of the same
       name as the file, with the block's derates in every arc
     - ``htb_func_ss_100C_1v60.lib``, ``htb_func_ff_n40C_1v95.lib``,
       ``htb_shift_ss_100C_1v60.lib``, ``htb_shift_ff_n40C_1v95.lib``
   * - netlist
     - routed netlist of the final layout, with scan chains and spare cells
     - ``htb.v``
   * - SPEF
     - the parasitics that sign-off extracts and times with, at the slow
       corner with the kit's maximum rules and at the fast corner with its
       minimum rules
     - ``htb_ss_100C_1v60.spef``, ``htb_ff_n40C_1v95.spef``
   * - SDC
     - the constraints of each mode as the timer resolves them
     - ``htb_func.sdc``, ``htb_shift.sdc``
   * - clock report
     - insertion delay of each clock at each corner and mode
     - ``htb_clock_latency.rpt``
   * - clock arrivals
     - delay of each sink at each corner and mode, one line a sink with
       its clock, its kind (``register``, ``link`` for a link register or
       ``macro`` for a macro clock pin) and the delay in ns
     - ``htb_clock_arrivals.tsv``
   * - list
     - the files above
     - ``done``
   * - logs
     - a log of each session, the constraints without driving cells, the
       timing models before their delay arcs are derated and the abstract
       before its obstructions are trimmed
     - ``logs/``

The parasitics are taken from ``build/signoff/htb/parasitics``, or from the
sign-off run that ``SIGNOFF_OUT`` names. ``make handoff`` refuses them unless
that run's ``report.json`` records the checksum of the same ``final.def``.
Where no run has written them, it runs sign-off's extraction alone
(``signoff run signoff/htb.toml --only parasitics``), which took 5 minutes on
three cores for Release 1.1.

``make handoff-check`` adds ``views.rpt``, the table of the section on
timing at the ports, and the wrapper netlists, the slack of each port and
the logs of its sessions in ``logs/``. It fails on a missing view, a port
group without ports, a missing arc, an arc on ``rst_n``, a broken budget, or
a mean delay of the link registers more than 50 ps from the figures of the
clock table (``LINK_LATENCY``). ``make handoff-compare`` then times the
ports flat and writes ``compare.rpt``, the comparison of the section on
timing at the ports. It fails where a port has no path on either side or a
view reads more than 10 ps (``COMPARE_TOLERANCE``) more slack than the block
has. ``VIEWS`` names another folder of views for both.

Each check was seen to fail on a bad input. ``make handoff-check`` failed on
a copy of the views in ``build/handoff-bad`` with the ``func`` view of
Release 1.0 at ff_n40C_1v95, whose ``rst_n`` has setup arcs to both clocks,
and on the link delays of Release 1.0's notes (3.679 ns and 1.368 ns, 165 ps
and 107 ps off). ``make handoff-compare`` failed on a ``func`` view at
ss_100C_1v60 whose delay arcs lacked the derates, on 252 port slacks up to
0.24 ns optimistic. ``make handoff`` failed on a sign-off folder whose
``report.json`` named another ``final.def``, and on one without
``report.json``. The check of the views against the port budgets was also
seen to fail before, on a view that lacked the setup arc of ``pause[3]`` and
on a deleted view. CI repeats the comparison on a view without derates.

The views are built from the block's own checkout with the installed tools,
and the tools that run each step are listed in the document Tools, kept
with the tool-specific files. Figures that rest on the macros' typical-only
timing model are estimates.
