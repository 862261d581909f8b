Lublin-HTB interface
====================

The block ``htb`` takes descriptors from the buffer manager, meters them per
flow, queues them per emulated link and sends them out when their link and
its port are allowed to send. Dropped descriptors return their buffer handles
on the release link. Configuration and status are on an AHB-Lite slave in the
fabric clock domain. This document gives everything that can be observed at
the ports and registers. ``NUM_LINKS`` is 384 in this design, and link ``L``
belongs to port ``L / (NUM_LINKS / 8)``, so links 0 to 47 belong to port 0.

Ports
-----

Every port is on the south edge. Inputs on ``clk`` are sampled and outputs
on ``clk`` are launched on the rising edge of ``clk``, and the same holds for
``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 104 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``enq_valid``
     - in
     - 1
     - ``clk``
     - descriptor offered by the buffer manager
   * - ``enq_ready``
     - out
     - 1
     - ``clk``
     - descriptor taken in this cycle if ``enq_valid`` is high
   * - ``enq_data``
     - in
     - 64
     - ``clk``
     - input descriptor
   * - ``rel_valid``
     - out
     - 1
     - ``clk``
     - handle of a dropped descriptor offered
   * - ``rel_ready``
     - in
     - 1
     - ``clk``
     - buffer manager takes the handle
   * - ``rel_handle``
     - out
     - 16
     - ``clk``
     - handle of a dropped descriptor
   * - ``deq_valid``
     - out
     - 1
     - ``clk``
     - shaped descriptor offered
   * - ``deq_ready``
     - in
     - 1
     - ``clk``
     - output side takes the descriptor
   * - ``deq_data``
     - out
     - 64
     - ``clk``
     - output descriptor
   * - ``pause``
     - in
     - 8
     - ``clk``
     - pause request of each port from its MAC, bit ``q`` for port ``q``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low, released in step with ``hclk``
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``haddr``
     - in
     - 16
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 2 (word) is served
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has ended
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave ends its data phase
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, connects the core reset straight to ``rst_n``
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

``scan_en`` and ``test_mode`` must be low in functional operation. The RTL
leaves ``scan_in`` unconnected and ties ``scan_out`` to zero, and the chains
are stitched after synthesis.

Pin order
---------

The pins are placed on the south edge in the order below, from west to east.
The order is frozen with the RTL, because the buffer manager abuts with fixed
pins. A bus is placed bit 0 first unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10

   * - Positions
     - Pins
     - Count
   * - 0 to 1
     - ``scan_en``, ``test_mode``
     - 2
   * - 2 to 10
     - ``scan_in[0]`` to ``scan_in[8]``
     - 9
   * - 11 to 19
     - ``scan_out[0]`` to ``scan_out[8]``
     - 9
   * - 20 to 22
     - ``hresetn``, ``hclk``, ``hsel``
     - 3
   * - 23 to 24
     - ``htrans[1]``, ``htrans[0]``
     - 2
   * - 25
     - ``hwrite``
     - 1
   * - 26 to 28
     - ``hsize[2]``, ``hsize[1]``, ``hsize[0]``
     - 3
   * - 29
     - ``hready``
     - 1
   * - 30 to 45
     - ``haddr[0]`` to ``haddr[15]``
     - 16
   * - 46 to 77
     - ``hwdata[0]`` to ``hwdata[31]``
     - 32
   * - 78 to 79
     - ``hreadyout``, ``hresp``
     - 2
   * - 80 to 111
     - ``hrdata[0]`` to ``hrdata[31]``
     - 32
   * - 112
     - ``rst_n``
     - 1
   * - 113 to 114
     - ``enq_valid``, ``enq_ready``
     - 2
   * - 115 to 178
     - ``enq_data[0]`` to ``enq_data[63]``
     - 64
   * - 179 to 180
     - ``rel_valid``, ``rel_ready``
     - 2
   * - 181 to 196
     - ``rel_handle[0]`` to ``rel_handle[15]``
     - 16
   * - 197
     - ``clk``
     - 1
   * - 198 to 199
     - ``deq_valid``, ``deq_ready``
     - 2
   * - 200 to 263
     - ``deq_data[0]`` to ``deq_data[63]``
     - 64
   * - 264 to 271
     - ``pause[0]`` to ``pause[7]``
     - 8

There are 272 signal pins. Their coordinates are set by the floorplan from
the die width.

Descriptors
-----------

.. list-table:: Input descriptor ``enq_data``
   :header-rows: 1
   :widths: 12 22 40

   * - Bits
     - Field
     - Notes
   * - 15:0
     - handle
     - buffer handle, returned on ``rel_handle`` if dropped
   * - 29:16
     - frame length
     - bytes, 0 to 16383
   * - 32:30
     - ingress port
     - carried through, not checked
   * - 35:33
     - egress port
     - must equal the port of the link
   * - 44:36
     - flow ID
     - 0 to 511
   * - 53:45
     - link ID
     - must be below ``NUM_LINKS``
   * - 63:54
     - reserved
     - ignored

.. list-table:: Output descriptor ``deq_data``
   :header-rows: 1
   :widths: 12 22 40

   * - Bits
     - Field
     - Source
   * - 32:0
     - handle, length, ingress port
     - as received
   * - 35:33
     - egress port
     - port of the link that sent it
   * - 44:36
     - flow ID
     - as received
   * - 53:45
     - link ID
     - link that sent it
   * - 54
     - color
     - 0 green, 1 yellow
   * - 63:55
     - zero
     -

For every descriptor that is sent, ``deq_data[53:0]`` equals
``enq_data[53:0]`` of the accepted descriptor, because a descriptor whose link
or egress port is wrong never reaches the queue.

Normal operation
----------------

Handshakes
~~~~~~~~~~

A transfer takes place in every cycle in which valid and ready are both high
at the rising edge. The block holds ``rel_valid``, ``rel_handle``,
``deq_valid`` and ``deq_data`` stable from the cycle valid rises until the
transfer. It samples ``enq_data`` only in the transfer cycle, and the buffer
manager may drop ``enq_valid`` without a transfer.

The block works in two-cycle slots. The first cycle of a slot is the cycle
that begins at the second rising edge of ``clk`` after ``rst_n`` rises, in
which ``TIME`` is 0, and every second cycle after it. A write of ``TIME``
does not move the phase. ``enq_ready`` is high only in the first cycle of a
slot, so with ``enq_valid`` held high one descriptor is accepted every two
cycles. One descriptor can be sent every two cycles.

``enq_ready`` is also held low for one slot in these cases:

* the release queue holds 5 handles, counting its output register, and
  ``enq_ready`` stays low while the handles waiting and the descriptors
  accepted but not yet past their verdict would fill it, both counted in the
  cycle before the slot, a handle that leaves in that cycle included;
* a read of ``LINK_DEPTH`` needs the queue table's read port, once for each
  read;
* a write of ``FLOW_PROFILE`` meets the meter read of a descriptor of the same
  flow, or a write of ``LINK_SHAPE`` or ``LINK_DEPTH`` meets the enqueue read of
  a descriptor of the same link, once for each such write.

It is low from the assertion of ``rst_n`` until the initialization sweep has
ended.

Wire size
~~~~~~~~~

Each descriptor is charged its wire size in bytes, both by its flow meter and
by its link and port buckets::

   wire = max(64, length + 20 + overhead)

``overhead`` is the signed overhead of the link (``LINK_SHAPE[31:24]``, -128
to 127 bytes), and the sum is formed signed before the maximum is taken.

Verdict
~~~~~~~

Every accepted descriptor gets exactly one verdict. It is queued on its link,
or dropped for the first of these reasons that applies:

.. list-table::
   :header-rows: 1
   :widths: 14 50 20

   * - Reason
     - Condition
     - Counter
   * - malformed
     - link ID at or above ``NUM_LINKS``, or egress port not the port of the
       link
     - ``DROP_MALFORMED``
   * - red
     - the flow meter colors it red
     - ``DROP_RED``
   * - link full
     - the link holds at least its depth limit, and the limit is not 0
     - ``DROP_LINK_FULL``
   * - pool full
     - all 512 descriptor slots are in use
     - ``DROP_POOL_FULL``

A malformed descriptor is checked before the meter and leaves the meter
untouched. A red descriptor leaves its flow meter as it was. A green or
yellow descriptor that is then dropped as link full or pool full has already
been debited from its flow meter. The handle of every dropped descriptor is
sent on ``rel_handle``, and handles leave in the order in which their
descriptors were accepted.

A descriptor holds a slot, and counts in its link's depth, from its
admission (cycle 6 after its acceptance) until its link wins the search for
it and the queue word is written back (cycle 3 after the win). The admission
counts in the link's depth every descriptor admitted before it and leaves
out every one whose write-back came in an earlier cycle. It finds a free slot
only among the slots freed three or more cycles earlier, because the free-slot
search is registered. Seen from the ports, with the output queue empty and
``deq_ready`` high, a descriptor first shown on ``deq_valid`` in cycle ``k``
after the acceptance of another one has left the link's depth for that one if
``k`` is at most 6, and has freed its slot for it if ``k`` is at most 4.

Flow meter
~~~~~~~~~~

Each of the 512 flows has a color-blind two-rate three-color meter. The flow's
word names one of 16 profiles (``FLOW_PROFILE``), and the profile gives the
committed and peak rates (``CIR``, ``PIR``, in bytes per tick of 64 cycles,
with 12 fraction bits) and the committed and peak burst sizes (``CBS``,
``PBS``, in bytes). The committed and peak levels ``Tc`` and ``Tp`` are kept
in bytes with 4 fraction bits.

The time of a descriptor is ``t``, the value of the time base (``TIME``) in
cycle 3 after its acceptance. Its tick is ``t[21:6]`` and its flow epoch is
``t[23:22]``. For each descriptor that passes the malformed check, in the
order of acceptance:

1. If the flow is old, ``Tc = CBS`` and ``Tp = PBS``. Otherwise the elapsed
   time is ``e = ({epoch, tick} - {tag, stamp}) mod 2^18`` ticks, and
   ``Tc = min(CBS, Tc + CIR * e)`` and ``Tp = min(PBS, Tp + PIR * e)``, with
   the products truncated to 4 fraction bits.
2. With ``B`` the wire size, the descriptor is red if ``Tp < B``, yellow if
   ``Tc < B``, and green otherwise.
3. A red descriptor changes nothing. A yellow one sets ``Tp = Tp - B``, a
   green one sets ``Tc = Tc - B`` and ``Tp = Tp - B``, and both store the
   levels, set ``stamp = tick`` and ``tag = epoch``, and clear the old flag.

A flow becomes old at the first change of the flow epoch after which
``(epoch - tag) mod 4`` is 2 or more, and every flow is old after a core
reset. The result is the same as metering the descriptors one at a time in
acceptance order, however closely descriptors of one flow follow each other.

The meter is exact to 1/16 byte. A flow idle for more than one epoch
(2^22 cycles, 40.3 ms) may be taken as full up to one epoch early. This
makes no difference where ``CBS <= CIR * 65536`` and ``PBS <= PIR * 65536``.

Link and port shaping
~~~~~~~~~~~~~~~~~~~~~

Each link has a cost per byte ``C`` (cycles per byte with 8 fraction bits), a
burst ``tau`` (units of 256 cycles) and an empty time ``E`` (cycles with 3
fraction bits, modulo 2^21 cycles). The empty time is the time at which the
link's bucket would hold no debt. When a descriptor of wire size ``B`` is
sent at time ``t`` (the time base in cycle 4 after the win)::

   E0   = t if the link is old, else E
   base = E0 if C is not 0 and (E0 - t) mod 2^21 is below 2^20 and not 0,
          else t
   E    = base + B * C            (3 fraction bits kept)
   next = int(E) - 256 * tau      (mod 2^21)

The link may win again once the time base has reached ``next``, that is
from the first cycle in which ``(TIME[20:0] - next) mod 2^21`` is below
2^20, or at once if that already holds when the timer is written. The shaper
takes the overhead for ``B`` from the link's word as read at the win. A link with
``C = 0`` is unshaped. A link becomes old by the rule for flows, with the
link epoch ``TIME[20:19]`` (2^19 cycles, 5.04 ms), and is old after a core
reset. ``256 * tau + B * C`` must stay below 2^20 cycles for the largest
wire size used on the link, with ``tau`` the larger of the link's burst at
this send and at its previous send.

Each port has a cost ``Cp`` and burst ``taup`` in the same units
(``PORT_COST``, ``PORT_BURST``) and an empty time ``Ep``, which is held at
the time base whenever it would fall behind. A descriptor sent on the port
sets ``Ep = max(Ep, t) + B * Cp``. The port is in debt while
``int(Ep) - TIME`` is above ``256 * taup``. ``256 * taup + B * Cp`` must stay
below 2^20 cycles, as for links.

Search and order
~~~~~~~~~~~~~~~~

A link is a candidate when it holds a descriptor, has reached its time and
is not in flight. It is in flight from its win until its next time has been
written (cycle 7 after the win). Each port picks, among its candidates, the
highest priority (``LINK_PRIORITY``, 0 is highest), and within that priority
the first link after the last link that won on the port, in increasing link
ID with wrap. One port wins in the first cycle of a slot, chosen in round
robin after the last port that won, among the ports that have a registered
candidate, whose ``pause`` was low in the previous cycle, that were not in
debt and had room in the output queue in that cycle, and whose last win was
at least 10 cycles earlier. A link that reaches its time in cycle ``n`` can
be its port's registered candidate from cycle ``n + 2``, and a descriptor
accepted in cycle ``A`` into an empty link can win from cycle ``A + 10``.
After a core reset each round robin starts as if port 7, and the last link
of each port, had won last. The output queue holds 4 descriptors, counting
its output register, and a port has room while the descriptors waiting and
those won and not yet in it leave one place free.
The winning link sends the oldest descriptor that it holds.

Descriptors of one link leave in the order in which they were accepted. The
order between links is set only by the search. A paused port still sends
every descriptor that has already won.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 14 40 40 8

   * - Latency
     - From
     - To
     - Cycles
   * - verdict
     - the enqueue transfer
     - the first cycle in which ``rel_valid`` shows that handle, with
       ``rel_ready`` high and no earlier handle waiting
     - 7
   * - output
     - the cycle in which ``pause[q]`` falls, in the second cycle of a slot
     - the first cycle in which ``deq_valid`` shows the descriptor
     - 5

The output latency holds when port ``q`` has a candidate link, is not in
debt, no other port has a candidate, the output queue is empty and
``deq_ready`` is high. The paused port wins in the next cycle and
``deq_valid`` rises 4 cycles after the win. When ``pause`` falls in the first
cycle of a slot, the win waits one more cycle for the next slot, which is not
part of the latency. The first cycle of a slot is the one in which
``enq_ready`` can be high.

Registers
---------

The registers are 32 bits wide at word addresses. Bits not listed read as 0,
and writing them has no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 18 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4854_4202
     - [31:8] block identifier, [7:0] revision
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x0180_0001
     - [0] core ready, [25:16] ``NUM_LINKS``
   * - 0x0008
     - ``TIME``
     - RW
     - 0
     - time base in cycles of ``clk``; a write loads it
   * - 0x0010
     - ``DROP_MALFORMED``
     - RW
     - 0
     - descriptors dropped as malformed
   * - 0x0014
     - ``DROP_RED``
     - RW
     - 0
     - descriptors dropped as red
   * - 0x0018
     - ``DROP_LINK_FULL``
     - RW
     - 0
     - descriptors dropped as link full
   * - 0x001C
     - ``DROP_POOL_FULL``
     - RW
     - 0
     - descriptors dropped as pool full
   * - 0x0020
     - ``ACCEPTED``
     - RW
     - 0
     - enqueue transfers
   * - 0x0024
     - ``SENT``
     - RW
     - 0
     - output transfers
   * - 0x0100 + 16p
     - ``PROFILE_CIR[p]``
     - RW
     - 0x000F_FFFF
     - [19:0] committed rate, bytes per tick, 8.12
   * - 0x0104 + 16p
     - ``PROFILE_PIR[p]``
     - RW
     - 0x000F_FFFF
     - [19:0] peak rate, bytes per tick, 8.12
   * - 0x0108 + 16p
     - ``PROFILE_CBS[p]``
     - RW
     - 0x0000_FFFF
     - [15:0] committed burst, bytes
   * - 0x010C + 16p
     - ``PROFILE_PBS[p]``
     - RW
     - 0x0000_FFFF
     - [15:0] peak burst, bytes
   * - 0x0200 + 8q
     - ``PORT_COST[q]``
     - RW
     - 0
     - [15:0] cost per byte, cycles, 8.8
   * - 0x0204 + 8q
     - ``PORT_BURST[q]``
     - RW
     - 0
     - [7:0] burst, units of 256 cycles
   * - 0x0800 + 4L
     - ``LINK_PRIORITY[L]``
     - RW
     - 0
     - [2:0] priority, 0 highest
   * - 0x1000 + 4F
     - ``FLOW_PROFILE[F]``
     - RW
     - 0
     - [3:0] profile of flow ``F``
   * - 0x2000 + 8L
     - ``LINK_SHAPE[L]``
     - RW
     - 0
     - [15:0] cost per byte, cycles, 8.8; [23:16] burst, units of 256
       cycles; [31:24] overhead, signed bytes
   * - 0x2004 + 8L
     - ``LINK_DEPTH[L]``
     - RW
     - 0
     - [7:0] depth limit, 0 for none; [25:16] current depth, read only

``p`` runs from 0 to 15, ``q`` from 0 to 7, ``F`` from 0 to 511 and ``L``
from 0 to ``NUM_LINKS - 1``. The reset values are those seen after a core
reset and its initialization sweep. Every flow then uses profile 0, whose
reset values allow each flow about 3.3 Gb/s with bursts of 65,535 bytes. Every
link and port is unshaped, has no depth limit and no overhead, and has
priority 0. The counters are 32 bits and wrap. ``TIME`` counts from 0 in the
first cycle of the first slot after a core reset (see Handshakes), and a read
returns its value in the core cycle in which the read is served.

The revision in ``ID[7:0]`` is 0x02. ``STATUS[1]`` reads 0
in this revision, whatever ``pause`` is.

A write of a counter loads it with the written data in the core cycle in which
the write is served, as a write of ``TIME`` loads the time base, and ends with
OKAY. An event of that counter in the same core cycle counts on top of the
written value, so the counter then holds the data plus 1, modulo 2^32. No
event is lost or counted twice. Software can thus zero or preset the
statistics without a core reset.

Bus responses
~~~~~~~~~~~~~

The slave samples a transfer in a cycle in which ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers get an OKAY response without
wait states, and SEQ is treated as NONSEQ. Every other transfer holds
``hreadyout`` low while the core serves it, for at most 20 cycles of
``hclk`` when the core is ready, and ends with OKAY. It ends with the
two-cycle ERROR response instead, and has no effect, when:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0;
* the address is not in the map, or names a link at or above
  ``NUM_LINKS``;
* it writes a read-only register;
* the core is not ready, which covers a core reset and the initialization
  sweep after it, and an access under way when ``rst_n`` falls.

An ERROR response holds ``hreadyout`` low with ``hresp`` high for one cycle,
then raises ``hreadyout`` with ``hresp`` still high. ``hrdata`` is 0 from the
data phase of each sampled transfer until a read ends with OKAY, and keeps
that read's data until the next sampled transfer.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 16

   * - Reset
     - Domain
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - asserted without a clock, released through two ``clk`` flops
     - 1 us
   * - ``hresetn``
     - ``hclk``
     - asserted without a clock, released in step with ``hclk``
     - 1 us

Both clocks must run during the minimum length. 1 us is 104 cycles of
``clk`` and 50 of ``hclk``, enough for the longest bus access (20 cycles of
``hclk``) to run out, for both synchronizers of the crossing, and for the two
``hclk`` flops through which the slave reads the core-ready flag.

A core reset alone clears the core logic, the configuration registers, the
counters and the time base, and drops every descriptor in the block without
releasing its handle. After its release the initialization sweep writes every
table row, which takes 256 cycles, and ``enq_ready`` rises within 270 cycles
of the release. ``enq_ready``, ``rel_valid`` and ``deq_valid`` are low from
the assertion of ``rst_n`` until the sweep ends, and ``pause`` is ignored.
Until the sweep ends the slave answers every transfer with ERROR, and an
access under way when ``rst_n`` falls ends with ERROR, or with OKAY if the
core had answered it before. A read that ends with OKAY returns the value
from before the reset. A bus request left pending across a core reset is
never acted on after it.

A fabric reset alone clears the slave. Traffic and the configuration go on.
A write that the core has already taken is completed, a read that the core
has taken is served and its data discarded, and the core never acts on a
cleared address or data. The first transfer after ``hresetn`` rises,
including one in the very first cycle, is served normally.

When both resets are asserted, each side is cleared as above, and they may
be released in either order. The slave answers ERROR until the sweep has
ended, as seen through its synchronizer.

Meeting points
--------------

The table below lists every place where two requests can meet on one flow,
link, slot, table row or register, and its outcome. Where the outcome says
the order is free, either result is correct.

.. list-table::
   :header-rows: 1
   :widths: 28 60

   * - Requests
     - Outcome
   * - Descriptors of one flow, two or more cycles apart
     - Metered as if one at a time in acceptance order.
   * - Descriptors of one link
     - Sent in acceptance order, each exactly once.
   * - Enqueue and dequeue on one link, including a link with one
       descriptor and an enqueue to a link that is being emptied
     - Both take effect. The new descriptor is sent after the others and the
       depth counts both. The admission rule above gives which dequeues an
       admission sees.
   * - Enqueue against dequeue on the descriptor pool
     - As for one link, by the admission rule.
   * - Two dequeues of one link
     - Cannot meet, because a link in flight is not a candidate.
   * - Two wins of one port less than 10 cycles apart
     - Cannot happen. The port's winning link is a candidate again for the
       port's next win.
   * - A configuration write and traffic (``FLOW_PROFILE``, ``LINK_SHAPE``,
       ``LINK_DEPTH``, profiles, port costs and bursts, priorities)
     - A descriptor accepted before the address phase of the write uses the
       old value, and one accepted after the write's response uses the new
       value. For one accepted in between the order is free. For link costs
       and bursts, port costs and bursts and priorities, the win takes the
       place of the acceptance. Traffic never changes a configured value, and
       a configuration write never changes a level, stamp, empty time or
       depth.
   * - A configuration read and traffic
     - ``LINK_DEPTH[25:16]`` is the depth at some cycle between the address
       phase and the response. Counters and ``TIME`` likewise.
   * - A counter write and the events of that counter
     - Each event belongs to one cycle of ``clk`` at the ports. A drop counts
       in its verdict cycle, the sixth cycle after the enqueue transfer of its
       descriptor, whatever ``rel_ready`` does, although its handle may leave
       on ``rel_handle`` much later. ``ACCEPTED`` counts at the enqueue
       transfer and ``SENT`` at the output transfer. An event before the
       address phase of the write is overwritten by the written data, and an
       event after the write's response counts on top of it. For an event in
       between the order is free. A later read therefore returns the data
       plus at least the events from the write's response to the read's
       address phase, and at most those from the write's address phase to the
       read's response. A write that ends with ERROR leaves the counter and
       its events as they were.
   * - A change of a link's overhead while it holds descriptors
     - The meter charged each descriptor with the overhead read at its
       acceptance, and the link and port buckets charge it with the overhead
       read at its win.
   * - A read and a write of one table row in the same cycle
     - The read data of that macro is not used, so nothing is visible at the
       ports. A profile or link write that would meet the enqueue read of its
       flow or link waits one slot (see Handshakes). A request that reads a
       queue word being written takes the written word instead.
   * - A write of ``TIME`` while traffic runs
     - A descriptor whose time is taken before the load uses the old time
       base, one after it the new. A load that moves the time base forward
       by less than ``2^20 - 256 * (tau + 1)`` cycles, with ``tau`` the
       largest link burst in use, acts as an idle gap of that length. Any
       other load affects only colors and departure times. It refills each
       flow as if the flow had been idle for an arbitrary time, and can leave
       each link's and port's empty time anywhere in the 2^21-cycle circle,
       from where the rules above apply. A link or port can then wait up to
       2^20 cycles. Every other rule in this document still holds.
   * - An epoch boundary or wrap while traffic runs
     - No effect beyond the rules above, at any idle time of a flow or link.
   * - A bus access and a core reset
     - As under Resets.
