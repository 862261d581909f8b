Lublin-HTB specification
========================

Lublin-HTB is the bandwidth throttle of the eight-port 2.5 GbE WAN emulator.
Descriptors from the buffer manager are sized, metered per flow and queued per
emulated link. Each link is shaped by its own token bucket and by the bucket
of the port that it serves, and a descriptor leaves when its link wins the
search. The block is one level, ``htb``, hardened flat on sky130hd with 14
macros ``sky130_sram_1kbyte_1rw1r_32x256_8``, a core clock ``clk`` of
104 MHz and a fabric clock ``hclk`` of 50 MHz. ``NUM_LINKS`` is 384, with 48
consecutive link IDs to each port.

What is seen at the ports and registers, including every outcome where
requests meet, is in the interface specification. The placement of the
tables on the macros is in the bank map. This document gives the design that
produces that behaviour.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 60

   * - Unit
     - Contents
   * - ``htb_ingress``
     - enqueue link register and ``enq_ready``, descriptor checks, wire size
   * - ``htb_meter``
     - flow meter table (``fm``), profiles in use, forwarding, flow age tags
   * - ``htb_queue``
     - link queue table (``lq``), descriptor store (``ds``), free-slot bitmap,
       admission, queue word snooping
   * - ``htb_release``
     - release queue and release link
   * - ``htb_timers``
     - time base and its port copies, per-link timers, eligible and in-flight
       flags
   * - ``htb_search``
     - per-port priority round-robin searches, port arbiter, pause registers,
       slot phase
   * - ``htb_shaper``
     - link bucket table (``lb``), port buckets, debit, next eligible time,
       link age tags
   * - ``htb_egress``
     - output queue and output link
   * - ``htb_ahb``
     - AHB-Lite slave on ``hclk``, fabric half of the crossing
   * - ``htb_config``
     - core half of the crossing, registers, counters, table accesses
   * - ``htb_sram``, ``htb_clock_gate``, ``htb_sync``, ``htb_reset_sync``
     - wrappers for the macro, the clock-gate cell and the synchronizers

Slots and throughput
--------------------

The core works in two-cycle slots. Phase A, the first cycle of a slot, is the
cycle that begins at the second rising edge of ``clk`` after ``rst_n`` rises,
when the synchronized core reset is released, and every second cycle after
it. Both ``htb_search`` and the core units keep this phase.
A descriptor is accepted only in phase A and a link wins only in phase A, so
every table sees a fixed pattern of accesses in each slot.

One descriptor in and one out every two cycles is 52 million a second in
each direction at 104 MHz. Eight 2.5 Gb/s ports of minimum frames need
8 x 2.5e9 / (84 x 8) = 29.8 million a second, so the rate has a margin of
75%.

Enqueue pipeline
----------------

Cycle 0 is the enqueue handshake. Work is registered at the end of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 70

   * - Cycle
     - Work
   * - 0
     - handshake, descriptor into the ingress register
   * - 1
     - malformed check, reads of the flow's meter word (``fm``), the link's
       bucket word (``lb``, depth limit and overhead) and the link's queue
       word (``lq``)
   * - 2
     - raw words registered after the falling-edge read
   * - 3
     - bank select, wire size, time ``t`` from the time base, elapsed time
       against the time of the same flow's descriptor two or four cycles
       ahead, else against the stamp read
   * - 4
     - refill products, rate times elapsed ticks (20 x 18 bits)
   * - 5
     - levels added, taken from the same flow's descriptor two or four cycles
       ahead if there is one, and capped at the bursts
   * - 6
     - color, debit, meter write-back of a green or yellow descriptor,
       admission, free slot taken, release register loaded for a drop
   * - 7
     - ``rel_valid`` for a drop, descriptor written to the store
   * - 8
     - queue word written, old tail's next pointer written, link set
       backlogged

The verdict latency is 7: a drop is loaded into the release link's output
register at the end of cycle 6 and shows in cycle 7. The release queue
behind that register fills only while ``rel_ready`` is low.

Dequeue pipeline
----------------

Cycle 0 is a won search, always in phase A.

.. list-table::
   :header-rows: 1
   :widths: 8 70

   * - Cycle
     - Work
   * - before 0
     - each port's search registers its candidate link
   * - 0
     - port arbiter picks a port, link taken out of the search, reads of the
       link's queue word and bucket word
   * - 1
     - head pointer through the bank multiplexer to the descriptor store read
   * - 2
     - descriptor registered, queue word writes of the link taken in
   * - 3
     - descriptor to the output register, queue word written back, slot
       freed, wire size from the stored length and the overhead read in
       cycle 0
   * - 4
     - ``deq_valid``, time ``t``, debit product (wire size times cost)
   * - 5
     - port bucket debited, link age tag written
   * - 6
     - next eligible time, empty time written back
   * - 7
     - timer written, link out of flight
   * - 8
     - timer compared, eligible flag set if the time is reached
   * - 9
     - search registers the link again
   * - 10
     - the port and the link can win again

Search, debit and timer update form one loop, which a link goes round at most
once in 10 cycles, 10.4 million times a second against 3.7 million for a
2.5 Gb/s port of minimum frames. A port that wins is held out of the arbiter
until cycle 10, so its own winner is in its registered candidate again, which
keeps strict priority within the port. One busy port alone therefore takes
every fifth slot, and five or more busy ports fill every slot.

Table port schedule
-------------------

Each macro has a read port (port 1) and a read-write port (port 0). The
schedule below holds in every slot.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 22

   * - Table
     - Port 1, phase A
     - Port 1, phase B
     - Port 0, phase A
     - Port 0, phase B
   * - ``fm``
     - idle
     - enqueue read, cycle 1
     - write-back, cycle 6, bytes 0 to 6
     - configuration access
   * - ``lb``
     - dequeue read, cycle 0
     - enqueue read, cycle 1
     - empty time write-back, dequeue cycle 6, bytes 0 to 2
     - configuration access
   * - ``lq``
     - dequeue read, cycle 0
     - enqueue read, cycle 1, or a ``LINK_DEPTH`` read
     - enqueue write, cycle 8
     - dequeue write, cycle 3
   * - ``ds``
     - idle
     - dequeue read, cycle 1
     - old tail's next pointer, enqueue cycle 8, bytes 6 and 7
     - new descriptor, enqueue cycle 7, bytes 0 to 5

The initialization sweep after a core reset writes zero to every row of
``fm``, ``lb`` and ``lq`` on port 0, both banks at once, in 256 cycles. The
descriptor store is not swept, because a slot is read only after the enqueue
that took it has written it.

Same-row reads
~~~~~~~~~~~~~~

The macro leaves a read on port 1 undefined when port 0 writes the same row
in the same cycle, and its model does not say which bits are affected. The
design therefore never uses any read data of a macro whose row was written in
the same cycle:

* ``fm``: a profile write that would meet the enqueue read of its flow waits
  for the next slot, and ``enq_ready`` is held low for that slot so that the
  write finds port 1 idle.
* ``lb``: a configuration write that would meet the enqueue read of its
  link waits for the next slot, with ``enq_ready`` held low for that slot, as
  for ``fm``. The empty-time write-back in dequeue cycle 6 can meet only the
  dequeue read of another link, because its own link stays in flight until
  cycle 7.
* ``lq``: every queue word write is offered to each request of the same link
  in flight, enqueues in cycles 1 to 7 and dequeues in cycles 0 and 2. The
  request then builds on the written word, whatever its read returned.
* ``ds``: a new descriptor goes to a free slot and a dequeue reads a listed
  head, so the two never share a row. An RTL assertion holds this.

The testbench's memory model returns unknown data for the whole word of such
a read.

Flow meter
----------

The meter follows the interface specification's rules exactly, one descriptor
at a time in acceptance order. A descriptor of the same flow may follow two
cycles behind, before the one ahead has written back, so the meter forwards:

* In cycle 3 a descriptor takes its elapsed time from the time of the same
  flow's green or yellow descriptor two cycles ahead (then in cycle 5), else
  four ahead (in cycle 7), else from the stamp and tag read. The one two
  ahead is colored only late in that cycle, from the peak level that it
  registers, so both elapsed times are formed and that color picks one. Time
  is fixed at cycle 3, so the products in cycle 4 never wait for a level.
* In cycle 5 it takes the levels that the same descriptor leaves, two ahead
  (in cycle 7) or four ahead (in cycle 9), from the one whose time it took.

A red descriptor writes and hands on nothing, so the descriptor behind it is
metered from the state that the red one started from, with its own profile
and with the flow's old bit as it stands, which is the sequential result. A
forwarded state carries no fraction bits, as the table's does not. Malformed
descriptors neither read, write nor forward. Add, cap and the red compare make
cycle 5, and the yellow compare, debit and write-back cycle 6.

Each flow has an age tag in registers: the flow epoch (``TIME[23:22]``) of
its last write-back and an old bit. At every change of the epoch, every tag
whose epoch is two or more behind sets its old bit. A write-back clears it,
and a core reset sets every old bit. A flow that is not old was written back
less than two epochs (2^23 cycles) ago, which the 18-bit elapsed time (2^24
cycles) spans. An old flow is taken as full.

Queue manager
-------------

The descriptor store holds 512 descriptors for all links. Each link has a
queue word with its head, tail and depth, and each slot a next pointer in its
own bytes. The free slots are a bitmap of 512 registers, searched for the
lowest free slot in eight groups of 64 whose results are registered every
cycle. The bitmap is clocked through gates, but the group results, which
have no reset, stay on the free-running clock, so they follow the bitmap's
reset to all free in the first cycle after a core reset.

An enqueue reads its link's queue word in cycle 1 and takes in every write of
that link up to cycle 7. Admission in cycle 6 counts the depth from that word,
plus one when the descriptor two ahead was admitted to the same link (its word
is written in the same cycle). In cycle 8 the enqueue builds the new word from
the newest one: if the link is empty its slot becomes the head, otherwise the
old tail's next pointer is written. A dequeue that emptied the link in cycle 7
is in that newest word, so an enqueue never writes a pointer into a slot that
has left the link. The link is set backlogged with the queue word write in
cycle 8, after the descriptor write of cycle 7, so its first win finds both
written.

A dequeue reads the queue word in cycle 0, takes in the writes of its link in
cycles 0 and 2, and reads the head descriptor in cycle 1. When an enqueue
writes the head's next pointer in cycle 2, that pointer is forwarded. In
cycle 3 the dequeue writes the new head and depth, frees the slot and clears
the backlog flag if the link is empty.

Shaper, timers and search
-------------------------

The shaper keeps each link's bucket as the time at which it would be empty,
so a debit is an addition of wire size times cost and the next eligible time
is read from the bucket with no division. The arithmetic is in the interface
specification. The empty time is written back in dequeue cycle 6 and the
timer in cycle 7. The port buckets are registers, debited in cycle 5 and held
at the time base when idle.

Each link has a 21-bit timer register and an eligible flag. The flag is set
by the first compare that finds the time reached and stays set until the next
timer write, so a time already passed when it is written makes the link
eligible in the next cycle, and a link idle across any number of timer wraps
stays eligible. The time base has one copy for each port, counting in step,
so that each copy drives only the 48 comparators of its port.

Each port's search finds, among its candidate links, the highest priority and
then the first link after its last winner. It is a tournament over groups of
eight links on a key of candidacy, priority and round-robin turn, and it
registers its candidate every cycle. The arbiter in cycle 0 picks, in round
robin, one port that has a candidate, is not paused (pause registered once at
the pins), is open (bucket not in debt and room in the output queue, both
from registers) and is not held out.

Link age tags follow the flow rule with the link epoch ``TIME[20:19]``. A link
that is not old was written back less than 2^20 cycles ago, so its empty time
lies within 2^20 cycles of the time base and the modulo compare holds. An old
link's empty time is taken as the time base.

Queues at the ports
-------------------

The release link has an output register and a 4-entry queue, 5 handles in
all. ``enq_ready`` is raised in phase A only while, in the cycle before, the
handles held (one that leaves in that cycle included) plus the descriptors in
cycles 1, 3 and 5 are fewer than 5, so every descriptor that might drop has a
place. With ``rel_ready`` high a handle leaves in the cycle after it shows,
which keeps one descriptor accepted every slot.

The output link has an output register and a 3-entry queue. A port is open
only while the descriptors held, ``deq_valid`` and the wins in dequeue cycles
1 to 3 leave one place free. With ``deq_ready`` high a descriptor leaves in
its cycle 4, so one can be sent every slot.

Field formats and ranges
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 22 30

   * - Field
     - Bits
     - Format
     - Unit
     - Range
   * - frame length
     - 14
     - unsigned
     - byte
     - 0 to 16,383
   * - wire size
     - 15
     - unsigned
     - byte
     - 64 to 16,530
   * - link overhead
     - 8
     - signed
     - byte
     - -128 to 127
   * - ``CIR``, ``PIR``
     - 20
     - 8.12
     - byte per tick of 64 cycles
     - 3.2 kb/s to 3.33 Gb/s, step 3.2 kb/s
   * - ``CBS``, ``PBS``
     - 16
     - unsigned
     - byte
     - 0 to 65,535
   * - ``Tc``, ``Tp``
     - 20
     - 16.4
     - byte
     - 0 to 65,535.94
   * - stamp and tag
     - 16 + 2
     - unsigned
     - tick, epoch of 2^16 ticks
     - 2^24 cycles (161 ms)
   * - link and port cost
     - 16
     - 8.8
     - cycle per byte
     - 3.25 Mb/s to beyond the port rate, 0 unshaped
   * - link and port burst
     - 8
     - unsigned
     - 256 cycles
     - 0 to 628 us
   * - empty time ``E``
     - 24
     - 21.3
     - cycle
     - modulo 2^21 cycles (20.2 ms)
   * - timer
     - 21
     - unsigned
     - cycle
     - reach up to 2^20 cycles (10.1 ms)
   * - depth limit
     - 8
     - unsigned
     - descriptor
     - 1 to 255, 0 for none
   * - depth
     - 10
     - unsigned
     - descriptor
     - 0 to 512
   * - time base
     - 32
     - unsigned
     - cycle
     - wraps after 41.3 s

A tick is 64 cycles (615 ns), 1.625 million a second. The meter rates run
from 2^-12 byte per tick, 397 byte/s or 3.2 kb/s, to 256 bytes per tick,
416 Mbyte/s or 3.33 Gb/s, which covers every emulated link up to the port
rate with 33% to spare. Bursts of up to 64 kbyte cover 210 us at 2.5 Gb/s and
more at lower rates.

A link or port cost ``C`` gives a rate of 104e6 / ``C`` byte/s. The rate
holds for links and ports with a burst of at least 1, and with a burst of 0
each frame also waits about 6 cycles. Where ``B * C`` exceeds 2^19 cycles, a
send can find its link old and forgive up to ``256 * tau`` cycles, so such a
link keeps its rate only with a burst of 0. The largest cost, 65,535/256
cycles per byte, gives 3.25 Mb/s. At 2.5 Gb/s ``C`` is about 85/256 and the
step to the next code is 1.2%, which the emulator sets to the nearest code.
Links below 3.25 Mb/s are not covered. A debit must stay below 2^20 cycles,
together with the burst (``256 * tau + B * C < 2^20``, and
``256 * taup + B * Cp < 2^20`` for a port), with a link's ``tau`` the larger
of its burst at this send and at its previous send. At the lowest rate the
limit allows frames of up to 4,095 wire bytes, and a 9,000-byte frame needs
at least 7.2 Mb/s. A 1,538-byte frame at 3.25 Mb/s takes 3.8 ms, well within
the timer's reach of 10.1 ms. The burst reaches 628 us of link time,
196 kbyte at 2.5 Gb/s.

Time stamps, empty times and timers all wrap. The age tags, the old bits and
the sticky eligible flags make every idle time, however long, behave as the
interface specification states.

Configuration path
------------------

The AHB-Lite slave in ``htb_ahb`` decodes each transfer and passes it to
``htb_config`` by a four-phase request and acknowledge, each crossing through
two flops (``htb_sync``). The address, write data, read data and error
registers of the crossing have no reset, because the request and acknowledge
qualify them, and the core takes its own copy on the edge where its
synchronized request first shows. The core acts only on a rising edge of that
request seen after its own reset, because the edge detector resets to one, so
a request held across a core reset is ignored. The acknowledge is held until
the request falls.

The core-ready flag (registered end of the sweep) reaches the slave through
two ``hclk`` flops that ``rst_n`` clears without a clock and two more that
only ``hresetn`` clears. The slave never samples the asynchronously cleared
flop directly, so the clear cannot land in the setup window of its state. For
two cycles after a fabric reset the copy is not yet known, and a transfer
waits rather than ending in ERROR. A register read takes about six data-phase
cycles of ``hclk``, and a table access a few more.

Table accesses use the port 0 cycles of the schedule. A ``LINK_DEPTH`` read
also needs the ``lq`` read port, which it gets in phase B of a slot in which
no descriptor was accepted, so ``enq_ready`` is held low for one slot. The
read takes the queue word written in its own cycle (a dequeue write-back) or in
the next (the write of an admission that was in enqueue cycle 7), since the
macro returns neither, so every admission and write-back before the read is
counted.

Resets
------

``rst_n`` is asserted without a clock and released through ``htb_reset_sync``
(two flops on ``clk``). In ``test_mode`` the synchronized reset is bypassed to
the pin, so that scan controls it. ``hresetn`` resets the slave directly from
the pin, as AHB-Lite releases it in step with ``hclk``, and its release is
timed as a recovery check. A synchronizer would hold the slave in reset through
the first address phase and lose that access.

The minimum length of each reset is 1 us: 104 cycles of ``clk`` and 50 of
``hclk``. The longest thing it must outlast is a fabric reset during a core
table access, which the core finishes, acknowledges and then releases through
both synchronizers, about 20 ``hclk`` cycles. The core reset needs 2 ``clk``
cycles for its synchronizer and 4 ``hclk`` cycles for the ready flag.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 40

   * - Mode
     - ``clk``
     - ``hclk``
     - Case analysis
   * - ``func``
     - 9.615 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The two
functional clocks are asynchronous, and each direction of the crossing is
bounded by a maximum delay of one ``clk`` period. The core tree is built from
``clk`` at the south edge, with the macros' clock pins balanced against the
registers that launch their addresses and capture their data. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``htb_clock_gate`` with the test
enable on ``scan_en``, 689 at 384 links:

.. list-table::
   :header-rows: 1
   :widths: 30 8 46

   * - Registers
     - Gates
     - Gate opens for
   * - profile registers
     - 64
     - a write of the register
   * - port cost and burst
     - 16
     - a write of the register
   * - link priorities, 8 a gate
     - 48
     - a write of a priority of the group
   * - event counters
     - 6
     - the event, or a write of the counter
   * - link timers
     - 384
     - a timer write of the link
   * - flow age tags, 16 flows a gate
     - 32
     - an epoch change, a metered descriptor of a flow of the group in
       enqueue cycle 6, whether it is red or not
   * - link age tags, 16 links a gate
     - 24
     - an epoch change, a dequeue of a link of the group in cycle 5
   * - free-slot bitmap, 16 slots a gate
     - 32
     - the slot that a metered descriptor in enqueue cycle 6 would take,
       whatever its verdict, and the head that a dequeue frees in cycle 3
   * - backlog flags, 16 links a gate
     - 24
     - a queue word write of a link of the group
   * - in-flight flags, 16 links a gate
     - 24
     - a timer write in the group, a contending port whose candidate lies
       in the group
   * - eligible flags, 16 links a gate
     - 24
     - a timer write in the group, a clear flag in the group
   * - round-robin mask of a port
     - 8
     - its port ready in phase A (a candidate, not paused, open and not held
       out)
   * - output queue entry
     - 3
     - a descriptor entering at the entry's turn

A gate's enable must meet setup at its own clock pin, which the gate's delay
puts ahead of its flops, so enables come from registers through a short
decode only. The meter's color, the arbiter's choice, macro read data and
the ports are kept off them, and a gate opens for a superset of the cycles
in which its registers change. Every register keeps its value at every
clock edge, as without the gates. No gate clocks a synchronizer, the ingress
registers fed by ``enq_*``, the egress or release output registers, or a
register without reset that must take its value after a core reset by being
clocked. The in-flight and eligible groups each lie within one port, which
holds while the links of a port are a multiple of 16.

Scan is full. Chains 0 to 7 hold the core flops, balanced and stitched by
placement, and chain 8 the fabric flops. No chain crosses a domain or ends on
a synchronizer's first stage.

The layout also holds 24 spare flops, one in each group of spare cells, for
later fixes in the metal masks alone. They are on no chain and off the clock
tree. Their clock, data, scan input and scan enable are tied low and their
reset is held inactive, so they hold no state of the design and take no part
in scan.

Size
----

``NUM_LINKS`` sets the size. The first synthesis at 384 links gave 75,827
cells and its first placement 81,070 (run 1 of the run table). One step of
8 links moves about 750 cells, mostly link timers and their comparators
(about 60 cells a link) and the search (about 23). The placed count moves by
more than that from one flow setting to the next (81,070 to 85,265 cells in
runs 1 and 2 on one netlist), so 384 links, the nearest to 82,000 placed
cells at the first placement, were kept. The frozen RTL gives 73,996 cells
at synthesis. Run 12, with the macro input slew limit below, has 84,234
after detailed placement and 92,556 in the final layout (record 08). The RTL
of the second release, with the shared clock gates of the per-entry arrays,
synthesizes to 73,201 cells at high effort, and run 21 has 83,984 after
detailed placement and 88,454 in the final layout (record 12).

Floorplan
---------

The die follows from the first synthesis. The cells take 913,497 um2,
counting each flop at the size of its scan twin, and the 14 macros take
14 x 479.78 x 397.5 = 2,669,976 um2. At 55% the core needs
(913,497 + 2,669,976) / 0.55 = 6,515,405 um2, which at 1.6:1 is a core of
3,240.70 by 2,015.52 um on the site grid. A ring of 22 sites (10.12 um) and
4 rows (10.88 um) gives a die of 3,260.94 by 2,037.28 um, 6.64 mm2 at
1.601:1, with a starting utilization of 54.9% for the first synthesis. The
frozen RTL synthesizes to 902,752 um2 of cells counted the same way, which
starts at 54.7% (runs 10 and 12). The second release keeps this outline,
and its netlist takes 893,444 um2 of cells once the flops are scan flops,
which starts at 54.6% (run 21, ``make layout-targets``).

The macros stand in three rows at the north edge. The top row holds bank 0 of
every 64-bit table, from west to east ``fm_b0_w0``, ``fm_b0_w1``,
``ds_b0_w0``, ``ds_b0_w1``, ``lb_b0_w0``, ``lb_b0_w1``, which follows the
data flow from the enqueue pins to the output pins. The second row holds
bank 1 in the same order. The third row holds ``lq_b0`` and ``lq_b1`` under
the descriptor store, so the head pointer's path from ``lq`` to the ``ds``
read address in dequeue cycle 1 is short. Macros are R0, with their port 0
pins facing south to the logic.

Channels inside and between groups, and above and between the rows, are
60 um. The outer west and east channels carry only a few met3 control pins and
are 30 um. Six macros in a row then need

   6 x 479.78 + 5 x 60 + 2 x 30 = 3,238.68 um

of the core's 3,240.70 um, 2.02 um to spare, which the floorplan script
checks. Vertically the rows take 60 + 3 x 397.5 + 2 x 60 = 1,372.5 um, so
the lowest macro stands about 640 um above the core's south edge, clear of the
300 um keep-out that the pins and the ingress, release and egress registers
need. Soft blockages cover the channels, and the channels beside the link
queue row are one channel wider.

All 272 signal pins are on the south edge on met2 in the frozen order. The
113 fabric, reset and scan pins are packed at 1.84 um from 30 um inside the
west end, and the 159 link pins are spread at 18.40 um from there to 30 um
short of the east end.

Signals route on met1 to met4. The power grid has met1 rails, met4 straps at
55.2 um and met5 straps at 54.4 um, the met5 straps being the block's supply
pins where the chip's straps land. Each macro's met4 ring is tied to the met5
straps that cross it. Static IR drop must stay within 3% on each rail, with
each macro taken at 4 mW because the kit has no SRAM power model.

Timing budgets
--------------

The period is 9.615 ns. Setup uncertainty (0.289 ns) and 5% late derate on
the cells (10% on the macros, which have a typical view only) leave about
8.9 ns of logic and wire for a path between registers.

A macro drives its read data after the falling edge, 4.808 ns into the cycle.
Its Liberty gives 0.34 to 0.48 ns from the clock to the data, 0.53 ns with the
derate. That leaves 4.808 - 0.53 - 0.289 = 3.99 ns for the route from the
macro, the bank multiplexer and the setup of the capturing register, or for
the head pointer of dequeue cycle 1 the route to the ``ds`` address pins and
their setup (0.11 ns). Both figures rest on the typical-only SRAM model and
are estimates.

The macro's view gives its setup, hold and clock-to-data figures in tables
that end at 0.04 ns of input slew, and the tables are flat, so the view says
nothing about slower edges. It limits the address and mask pins to 0.04 ns,
which no cell of the library can drive through the route to a macro, and it
gives 0.5 ns as the library's default limit. Every macro input pin but the
clocks (address, data, mask, chip select and write enable of both ports) is
therefore held to 0.5 ns at every corner, the view's own default and no
looser. The timer takes no pin in ``set_max_transition``, so the set-up step
writes the limit into the run-time copy of the view, which the flow's repairs
and sign-off both read. The worst slew at these pins is 0.356 ns at
ss_100C_1v60 and 0.160 ns at ff_n40C_1v95 (run 12, ``make check-macro-slew``).

.. list-table::
   :header-rows: 1
   :widths: 20 50

   * - Stage
     - Deepest logic
   * - enqueue 3
     - bank select, wire size add, elapsed time subtracts, and the pick by
       the red compare of the descriptor two ahead
   * - enqueue 4
     - 20 x 18 rate products
   * - enqueue 5
     - level add, cap and red compare, which also picks the elapsed time of
       the descriptor two behind
   * - enqueue 6
     - yellow compare, debit and admission
   * - dequeue 0
     - port arbiter, candidate select and the route to the ``lq`` and ``lb``
       read addresses (about 5.5 ns planned)
   * - dequeue 1
     - falling-edge read, bank multiplexer, ``ds`` address (the estimate
       above)
   * - dequeue 4
     - 15 x 16 debit product
   * - dequeue 5 and 6
     - empty time add and next eligible time
   * - timers
     - 21-bit compare per link from the port copy of the time base

Before the clock tree is built the clocks are ideal, so setup repair at
placement is charged with what the tree will cost. On the final layout of
Release 1.0 the 398 worst endpoints lost 0.306 ns on average to skew and
clock-path variation beyond the uncertainty (0.394 ns at the 90th
percentile), and clock gates took their clock 0.48 to 0.66 ns ahead of their
registers. Placement therefore repairs against 0.30 ns more setup uncertainty
on ``clk`` (0.10 ns on ``hclk``) with every gate's clock pin 0.6 ns early,
and aims at no worse than -0.48 ns, 5% of the period. Its wire estimate
prices signal wires at 0.20 fF and 0.6 ohm per micron, at which it agrees with
sign-off's extraction on average (record 12). The core clock tree's skew is
bounded at 0.3 ns.

The buffer manager's links have 4.3 ns of the period outside the block at
each end, which leaves 5.3 ns inside: the enqueue handshake, ``enq_ready``,
``rel_valid`` and ``deq_valid`` are all driven from or captured in registers
next to their pins. ``pause`` arrives 5.2 ns into the cycle and goes straight
into its pin register. The AHB-Lite ports have 8 ns of the 20 ns period
outside the block. Measured slack is in the run records.

Verification
------------

Two Murphi models check the slot protocol and the table pipelines at the
smallest size at which requests collide. The requirements ask for such
models before the RTL, but these were written and first run after the queue
manager's RTL existed, so they check the design as built rather than having
shaped it. Each model was compared with the RTL by reading, and the pipeline
model was brought up to date when the link bucket write-back moved to dequeue
cycle 6. ``make model`` runs both. Each
has a switch for every rule that the design depends on, and taking any one
out gives the counterexample listed in the design review. With every rule in,
on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 10

   * - Model
     - Scope
     - States
     - Time
   * - slots
     - free bitmap, link lists, enqueue, dequeue, drop and release at the
       message level, 3 slots, 2 links, 4 handles, release queue of 2, output
       queue of 2
     - 1,815,444
     - 42 s
   * - pipeline
     - ``fm``, ``lb``, ``lq`` and ``ds`` cycle by cycle with the port
       schedule, forwarding, snooping, waits and the in-flight rule above,
       2 flows, 2 links, 2 slots
     - 865,083
     - 25 s

Both check ownership (a slot is free or on exactly one list, no write to a
free slot, the free bitmap matches the depths), data (every table read, once
used, equals the value that sequential processing gives, and no read of a row
written in the same cycle is used), order (each link sends its descriptors in
acceptance order, exactly once) and deadlock (from every state all traffic
and configuration requests can drain). In the slot model an unexpected
message, such as a write to a slot that is not taken or a release of a handle
that was not dropped, is an error. A read of a row written in the same cycle
is unknown in the pipeline model and is an error once used.

The slot model leaves out timing, colors, shaping and configuration. Its wins
wait for the head descriptor's write, which the pipeline model shows the
schedule guarantees. The pipeline model leaves out the arithmetic (a version
number stands for each word), age tags and wraps, ``TIME`` loads,
configuration reads, the ``LINK_DEPTH`` read and its hold, the release and
output queues, ports and the port hold-out, the sweep and resets. It checks the meter, link bucket and queue tables from separate
start states, so that their state counts add, and no state has traffic on all
three at once. Neither model is tied to the RTL by a tool, so a change of the
schedule must be carried into the pipeline model by hand.

The self-checking testbench is written from the interface specification by
another author than the RTL's. Its sustained workload prints the figures
below, which the sign-off limits bound.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Figure
     - Bound
   * - ``enqueue_cycles_per_descriptor``
     - at most 2.0
   * - ``dequeue_cycles_per_descriptor``
     - at most 2.0
   * - ``verdict_latency_cycles``
     - at most 7
   * - ``output_latency_cycles``
     - at most 5

RTL assertions hold the internal stage counts: a drop with nothing ahead shows
on ``rel_handle`` in enqueue cycle 7, a descriptor with nothing ahead is on
``deq_data`` in dequeue cycle 4, and wins fall only in phase A.
