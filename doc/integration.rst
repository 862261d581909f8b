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
     - core clock, tree rooted at the pin, about 3.9 ns of insertion delay
   * - ``hclk``
     - 20 ns
     - 40 ns
     - fabric clock, asynchronous to ``clk``

The two functional clocks must be treated as asynchronous at the chip level.
The block crosses between them only through its own synchronizers and bounds
each direction with a maximum delay of one ``clk`` period, so no chip-level
exception is needed beyond declaring the clocks asynchronous. In ``shift``
both clock pins are driven at 25 MHz.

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
       flops inside the block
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
met5 straps, 1.6 um wide at a pitch of 54.4 um (offset 27.2 um), where the
chip's met5 straps must land. Under them are met4 straps at 55.2 um and the
met1 rails. Each macro's met4 ring is tied to the met5 straps that cross it.

The block holds its own static IR drop within 3% of each rail, taking each
macro at 4 mW. In the chip the drop of the chip's grid down to the block's
straps adds to this, so the chip must share the 3% between the levels.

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
     - bounded by one ``clk`` period to its synchronizer
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``hclk``
     - as the functional ports of the same clock
     -

Port registers are clocked from the same tree as the core, so the skew at the
pins is within the tree's own skew. The drive assumed at every input is a
``sky130_fd_sc_hd__buf_4`` and the load at every output 10 fF.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff``. The timing views
are written one corner to a session, so that the fast view keeps its own
clock-to-output delays, and without the driving cell of the ports, which the
level above supplies.

.. list-table::
   :header-rows: 1
   :widths: 18 40 24

   * - View
     - Contents
     - File
   * - GDS
     - merged layout with the macros' own layouts
     - ``htb.gds``
   * - LEF
     - abstract with pins, obstructions and supply straps
     - ``htb.lef``
   * - Liberty
     - timing model at the slow and fast corners
     - ``htb_ss_100C_1v60.lib``, ``htb_ff_n40C_1v95.lib``
   * - netlist
     - routed netlist after the ECO, with scan chains
     - ``htb.v``
   * - SPEF
     - extracted parasitics at the slow and fast corners
     - ``htb_slow.spef``, ``htb_fast.spef``
   * - SDC
     - the functional constraints as the layout tool resolves them, and the
       source constraints of both modes
     - ``htb_func.sdc``, ``htb_func_source.sdc``, ``htb_shift_source.sdc``

The views are built from the block's own checkout with the installed tools,
and the tools that run each step are listed in the document Tools, kept
with the tool-specific files. Figures
that rest on the macros' typical-only timing model are estimates.
