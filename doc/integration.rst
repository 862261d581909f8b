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

The insertion delay below is measured from each clock pin to every sink of
the final layout of runs 12 and 14 (Release 1.0), with its extracted
parasitics. The delay of a
sink is the midpoint of its early and late arrival, which takes out the 5%
derates. It is the same in both modes. ``make handoff`` writes these figures
to ``htb_clock_latency.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20

   * - Clock
     - Sinks
     - ss_100C_1v60, min / mean / max
     - ff_n40C_1v95, min / mean / max
   * - ``clk``
     - 18,867 registers
     - 3.509 / 3.679 / 3.802 ns
     - 1.294 / 1.368 / 1.426 ns
   * - ``clk``
     - 28 clock pins of the 14 macros
     - 3.221 / 3.583 / 3.774 ns
     - 1.168 / 1.323 / 1.393 ns
   * - ``hclk``
     - 92 registers
     - 0.823 / 0.827 / 0.828 ns
     - 0.315 / 0.321 / 0.323 ns

The port budgets count from the mean at the registers. They hold if the chip
clocks the registers at the far end of each port that long after the
block's clock pin, 3.679 ns at ss_100C_1v60 and 1.368 ns at ff_n40C_1v95.
The timing views give the least and greatest delay at the registers as
their clock tree paths.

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
met5 straps, where the chip's met5 straps must land. They run east to west
from x = 10.12 um to 3,250.82 um and are 1.6 um wide. The straps of each net
repeat every 54.4 um, and each ``vssd1`` strap lies 27.2 um above a
``vccd1`` strap. The positions below are the strap centres in the block's
coordinates, as the abstract of Release 1.0 (run 14) gives them.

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
macro at 4 mW, and the release sign-off measured 0.06% (1.09 mV) on each
rail with the straps fed at their pins (record 09). In the chip the drop of
the chip's grid down to the block's straps adds to this, so the chip must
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
     - bounded by one ``clk`` period to its synchronizer
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``hclk``
     - as the functional ports of the same clock
     -

Port registers are clocked from the same tree as the core, so the skew at the
pins is within the tree's own skew. The drive assumed at every input is a
``sky130_fd_sc_hd__buf_4`` and the load at every output 10 fF.

The table below gives the port timing of the hand-off views of runs 12 and
14, as
``make handoff-check`` reads them back. Each view is read alone into a
wrapper netlist with the mode's clocks at its ports. The budgets are set as
external delays from a virtual clock at the mean register delay of the clock
table, with minimum external delays of 0, the drive and load above and the
5% derates of the constraints. For inputs the table gives the largest setup
and hold time of the group, and for outputs the largest and smallest
clock-to-output at 10 fF, each as the view gives it. The slacks are the worst
of the group against its budget. Unread inputs (``enq_data[63:54]`` and
``htrans[0]``) have no arc and are left out. In ``shift`` only the scan ports
are listed, since the functional ports carry no budget there.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 12 12 8 10 10

   * - Ports
     - Mode
     - Corner
     - Setup or max. clock-to-output (ns)
     - Hold or min. clock-to-output (ns)
     - Budget (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``enq_*``, ``rel_*``, ``deq_*`` in
     - ``func``
     - ss_100C_1v60
     - 0.732
     - 2.750
     - 4.3
     - 0.412
     - 0.713
   * - ``enq_*``, ``rel_*``, ``deq_*`` out
     - ``func``
     - ss_100C_1v60
     - 6.468
     - 4.759
     - 4.3
     - 1.730
     - 0.608
   * - ``pause[*]`` in
     - ``func``
     - ss_100C_1v60
     - -1.245
     - 2.785
     - 5.2
     - 1.493
     - 0.757
   * - AHB-Lite in
     - ``func``
     - ss_100C_1v60
     - 3.222
     - -0.004
     - 8.0
     - 7.293
     - 0.768
   * - AHB-Lite out
     - ``func``
     - ss_100C_1v60
     - 3.219
     - 2.416
     - 8.0
     - 8.806
     - 1.377
   * - ``hresetn`` release
     - ``func``
     - ss_100C_1v60
     - 0.140
     - 0.568
     - 8.0
     - 10.238
     - 0.306
   * - ``scan_in``, chains 0 to 7
     - ``func``
     - ss_100C_1v60
     - -1.113
     - 2.829
     - 4.3
     - 2.259
     - 0.631
   * - ``scan_out``, chains 0 to 7
     - ``func``
     - ss_100C_1v60
     - 6.419
     - 5.228
     - 4.3
     - 1.781
     - 1.054
   * - ``scan_in``, chain 8
     - ``func``
     - ss_100C_1v60
     - 0.429
     - 0.015
     - 8.0
     - 10.074
     - 0.752
   * - ``scan_out``, chain 8
     - ``func``
     - ss_100C_1v60
     - 2.353
     - 2.105
     - 8.0
     - 9.715
     - 1.081
   * - ``enq_*``, ``rel_*``, ``deq_*`` in
     - ``func``
     - ff_n40C_1v95
     - -0.015
     - 1.121
     - 4.3
     - 3.598
     - 0.135
   * - ``enq_*``, ``rel_*``, ``deq_*`` out
     - ``func``
     - ff_n40C_1v95
     - 2.261
     - 1.749
     - 4.3
     - 3.952
     - 0.175
   * - ``pause[*]`` in
     - ``func``
     - ff_n40C_1v95
     - -0.596
     - 1.053
     - 5.2
     - 3.279
     - 0.234
   * - AHB-Lite in
     - ``func``
     - ff_n40C_1v95
     - 0.856
     - 0.078
     - 8.0
     - 10.200
     - 0.188
   * - AHB-Lite out
     - ``func``
     - ff_n40C_1v95
     - 1.083
     - 0.867
     - 8.0
     - 10.567
     - 0.437
   * - ``hresetn`` release
     - ``func``
     - ff_n40C_1v95
     - 0.087
     - 0.179
     - 8.0
     - 10.919
     - 0.127
   * - ``scan_in``, chains 0 to 7
     - ``func``
     - ff_n40C_1v95
     - -0.544
     - 1.110
     - 4.3
     - 4.127
     - 0.146
   * - ``scan_out``, chains 0 to 7
     - ``func``
     - ff_n40C_1v95
     - 2.304
     - 1.884
     - 4.3
     - 3.906
     - 0.303
   * - ``scan_in``, chain 8
     - ``func``
     - ff_n40C_1v95
     - 0.063
     - 0.065
     - 8.0
     - 10.988
     - 0.202
   * - ``scan_out``, chain 8
     - ``func``
     - ff_n40C_1v95
     - 0.813
     - 0.749
     - 8.0
     - 10.852
     - 0.324
   * - ``scan_in``, chains 0 to 7
     - ``shift``
     - ss_100C_1v60
     - -1.113
     - 2.829
     - 8.0
     - 28.033
     - 0.631
   * - ``scan_out``, chains 0 to 7
     - ``shift``
     - ss_100C_1v60
     - 6.419
     - 5.228
     - 8.0
     - 27.555
     - 1.054
   * - ``scan_in``, chain 8
     - ``shift``
     - ss_100C_1v60
     - 0.429
     - 0.015
     - 8.0
     - 29.474
     - 0.752
   * - ``scan_out``, chain 8
     - ``shift``
     - ss_100C_1v60
     - 2.353
     - 2.105
     - 8.0
     - 29.115
     - 1.081
   * - ``scan_in``, chains 0 to 7
     - ``shift``
     - ff_n40C_1v95
     - -0.544
     - 1.110
     - 8.0
     - 29.901
     - 0.146
   * - ``scan_out``, chains 0 to 7
     - ``shift``
     - ff_n40C_1v95
     - 2.304
     - 1.884
     - 8.0
     - 29.680
     - 0.303
   * - ``scan_in``, chain 8
     - ``shift``
     - ff_n40C_1v95
     - 0.063
     - 0.065
     - 8.0
     - 30.388
     - 0.202
   * - ``scan_out``, chain 8
     - ``shift``
     - ff_n40C_1v95
     - 0.813
     - 0.749
     - 8.0
     - 30.252
     - 0.324

The setup and hold times of a view hold the block's own derates, but its
delay arcs hold none, so the level above must derate the block's
clock-to-output as it derates its own cells. On the views of run 10 the
slacks lay, port by port, within 16 ps (optimistic) and 0.10 ns
(pessimistic) of the block's own timing on the same parasitics at
ss_100C_1v60 in ``func``. That comparison was not repeated on run 12.
The views leave out the constraints' exceptions that name a clock as their
end. These are the bounds of the
clock crossings inside the block, and no port arc crosses between the
clocks.

Macros
------

The 14 macros are ``sky130_sram_1kbyte_1rw1r_32x256_8`` from the kit's SRAM
release, placed inside the block. Their timing view is typical only, at
1.8 V and 25 C, and serves both corners with a 10% derate on the macros' own
delays. Every slack through a macro, the block's power and its IR drop
therefore rest on that view and are estimates.

The view's tables end at 0.04 ns of input slew. Every macro input pin but
the clocks is held to 0.5 ns of slew, the view's default limit, at both
corners. The worst slew at these pins in run 12 is 0.356 ns at
ss_100C_1v60 and 0.160 ns at ff_n40C_1v95 (``make check-macro-slew``).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff``. Each timing view
is written in a session of its own, with the libraries of one corner and
the constraints of one mode, so that the fast views keep their own
clock-to-output. The constraints are read without their driving cells,
which the level above supplies. The abstract obstructs met1 to met4 over the
whole block and leaves met5 open, but for the supply pins.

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
       name as the file
     - ``htb_func_ss_100C_1v60.lib``, ``htb_func_ff_n40C_1v95.lib``,
       ``htb_shift_ss_100C_1v60.lib``, ``htb_shift_ff_n40C_1v95.lib``
   * - netlist
     - routed netlist after the ECO, with scan chains
     - ``htb.v``
   * - SPEF
     - parasitics that the flow extracts at the slow and fast corners
       (the kit's maximum and minimum rules)
     - ``htb_slow.spef``, ``htb_fast.spef``
   * - SDC
     - the constraints of each mode as the timer resolves them
     - ``htb_func.sdc``, ``htb_shift.sdc``
   * - clock report
     - insertion delay of each clock at each corner and mode
     - ``htb_clock_latency.rpt``
   * - list
     - the files above
     - ``done``
   * - logs
     - a log of each session, the constraints without driving cells and the
       abstract before its obstructions are trimmed
     - ``logs/``

``make handoff-check`` adds ``views.rpt``, the table of the section on
timing at the ports,
and the wrapper netlists and logs of its sessions in ``logs/``. It fails on a
missing view, a port group without ports, a missing arc or a broken budget.
``VIEWS`` names another folder of views. The check was seen to fail on a
copy in ``build/handoff-bad``, in which one view lacked the setup arc of
``pause[3]`` and another view was deleted.

The views are built from the block's own checkout with the installed tools,
and the tools that run each step are listed in the document Tools, kept
with the tool-specific files. Figures that rest on the macros' typical-only
timing model are estimates.
