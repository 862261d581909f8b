Lublin-HTB design review
========================

The plan was reviewed against the requirements before design work began, and
reviewed again later with four further cases (S1 to S4). Each row gives the
failing case, its severity, the fix now in the design or the reason for none,
and the bench run (``test=NAME``) or layout run that covers it. Layout runs are
numbered as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two descriptors of one flow accepted two cycles apart against a
       100-byte bucket both passed as green, because the second read the
       meter word before the first wrote back.
     - serious
     - Time from the descriptor two or four ahead in cycle 3, its levels in
       cycle 5, and add, cap, color and debit as a two-cycle loop.
     - ``test=meter`` (``far_carry``), pipeline model
   * - R2
     - A drop queued in cycle 7 first showed on ``rel_valid`` in cycle 8.
     - serious
     - The release link's output register is loaded in cycle 6 and is the
       verdict register.
     - ``test=workload`` (verdict latency), ``test=meter``
   * - R3
     - With ``enq_valid`` held high every acceptance waited a cycle in a skid
       register, giving verdicts in cycle 8 or later.
     - serious
     - ``enq_ready`` registered from the slot phase and raised only in the
       cycle whose acceptance enters the ingress register.
     - ``test=workload``
   * - R4
     - The store word could not hold every field and a pointer in bytes of
       its own (72 bits).
     - serious
     - Link ID and egress port come from the winning link, and a descriptor
       whose port or link is wrong is dropped as malformed.
     - ``test=admission``
   * - R5
     - A 64-byte frame with overhead -24 gave 84 wire bytes instead of 64.
     - serious
     - Wire size is length plus 20 plus overhead, then raised to 64.
     - ``test=meter``
   * - R6
     - On a shaped port a low-priority link won while the high-priority
       link's port debit was still in flight.
     - serious
     - A port that wins stays out of the arbiter until its debit is visible.
     - ``test=priority``
   * - R7
     - A synchronizer on ``hresetn`` lost the first access after the reset.
     - serious
     - The slave is reset directly from the pin, and the release is timed as
       a recovery check.
     - ``test=reset_fabric``
   * - R8
     - A reset on one side of the crossing cleared data the other side was
       taking in, so the core wrote zero to address 0 or the slave returned
       zero with OKAY.
     - serious
     - Four-phase handshake, crossing registers without reset, the receiver's
       own copy, and ERROR while the core is not ready.
     - ``test=reset_crossing``, ``test=reset_both``
   * - R9
     - A flow idle for 2^24 + 1,000 cycles saw 1,000 cycles of refill, and a
       link idle for half a wrap stalled.
     - serious
     - Age tags with old bits, port buckets clamped, sticky eligible flags.
     - ``test=wrap``
   * - R10
     - A profile written between a flow's read and write-back was undone by
       the write-back.
     - serious
     - Configuration and state fields in separate bytes, each writer masking
       the other's.
     - ``test=config``, pipeline model
   * - R11
     - Six macros with their channels needed 3,319 um of a 3,300 um die.
     - serious
     - 30 um outer channels: 3,238.68 um of a 3,240.70 um core, checked by the
       floorplan script.
     - run 1, floorplan
   * - R12
     - Search, arbiter and route in dequeue cycle 0 came to 9.6 to 11.6 ns.
     - serious
     - Each port's search registers its candidate before cycle 0.
     - run 7, routed timing at the slow corner
   * - R13
     - Dequeue cycle 2 needed 5.1 ns after the falling edge, and cycle 3 held
       a multiply and add of 8.2 to 9.7 ns.
     - serious
     - Raw fields registered in cycle 2, wire size in cycle 3, debit over
       cycles 4 and 5, timer in cycle 7.
     - run 7, ``test=workload`` (output latency)
   * - R14
     - The link depth limit had no place in any word.
     - minor
     - Byte 3 of the link bucket word, read by the enqueue in cycle 1.
     - ``test=admission``
   * - R15
     - With ``rel_ready`` low and every descriptor red, three handles had
       nowhere to go.
     - minor
     - ``enq_ready`` needs room for every descriptor not yet past its
       verdict.
     - ``test=meter``, slot model
   * - R16
     - The queue word's write port could be booked twice, and a newly filled
       link could be read while being written.
     - minor
     - The schedule gives each write its own port cycle, and a link is set
       backlogged after its writes.
     - ``test=admission``, slot model
   * - R17
     - Setting ``NUM_LINKS`` to reach a cell count was read as logic added to
       reach a size.
     - none
     - No fault. The link count sets capacity within the range that the
       requirements allow. At 256 links or fewer the bank map must be revised.
     - none needed
   * - S1
     - A configuration write and a traffic read of one row in the same cycle
       read undefined data, which a behavioural memory hides.
     - serious
     - No read of a row written in the same cycle is used. A profile or link
       write that meets the enqueue read of its row waits one slot, the link
       bucket write-back is in dequeue cycle 6, and the queue word is
       snooped.
     - ``test=config``, ``test=admission``, pipeline model
   * - S2
     - A two-bit age tag wraps, so a flow idle for four epochs looked fresh.
     - serious
     - A sticky old bit, set at an epoch change when the tag is two behind,
       cleared only by a write-back. No scrubber.
     - ``test=wrap``
   * - S3
     - The core-ready flag, cleared without a clock, fell into the setup
       window of the slave's registers.
     - serious
     - The slave reads the flag only through two ``hclk`` flops that
       ``rst_n`` does not clear.
     - ``test=reset_core``, ``test=reset_crossing``
   * - S4
     - A port returned to the arbiter before its winning link, so a
       low-priority link took every second win.
     - serious
     - The port is held out until cycle 10, when its winner is in the search
       again.
     - ``test=priority``

Closure findings
----------------

The signed-off layout of run 10 and its documents were read once more
against the specification's limits, and four findings (C1 to C4) came out.
Layout runs and records are those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The macro input pins were held only to the block's 1.5 ns slew limit,
       while the macro's view has tables up to 0.04 ns. Run 10 had 1.092 ns
       at a ``din0`` pin at ss_100C_1v60.
     - moderate
     - Every macro input pin but the clocks is held to the view's default
       limit of 0.5 ns in the run-time copy of the view, and repair meets
       it. Run 12 has 0.356 ns at worst.
     - ``make check-macro-slew``, run 12; sign-off check ``electrical``,
       record 08
   * - C2
     - No record showed which paths limit the clock, or how much slower the
       macro could be before its paths fail.
     - minor
     - ``make paths`` lists the five worst setup paths at ss_100C_1v60 and
       hold paths at ff_n40C_1v95 with their kind, and the worst paths
       through a macro, on sign-off's parasitics.
     - record 08
   * - C3
     - Three mutants of the second draw (``--seed 2``) survived: every link
       taking the timer write of link 369, the capture of the configuration
       command registers inverted, and the meter's far-forwarding register
       of the refill fraction never loaded (the hazard of R1).
     - moderate
     - The priority run shapes half the links beside busy unshaped links,
       and the meter run puts a descriptor four cycles behind one of its own
       flow exactly on the edge of red. The inverted capture changes nothing
       at the ports and survives, because the crossing registers are stable
       a core cycle before the request edge and the core reads them only in
       the two cycles after it.
     - ``test=priority`` (``shaped_beside_busy``), ``test=meter``
       (``far_carry``), second draw 30 of 30 and 19 of 20
   * - C4
     - The specification gave 54.9% starting utilization and the README
       54.7%, and the integration notes about 3.9 ns of insertion delay
       where record 07 has 3.608 ns.
     - minor
     - 54.9% is the first synthesis and 54.7% the frozen RTL, and both
       documents now say which. The insertion delay comes from the
       hand-off step's own report and names its run.
     - runs 1 and 12, ``make handoff``

A third draw (``--seed 3``) was run once as a probe and first caught 24 of
30 and 15 of 20 mutants. The cases below were added for its survivors, and it
now catches 28 of 30 and 20 of 20. The two left change nothing at the ports:
the acknowledge and the ready flag reach the slave through equal two-flop
paths and a core reset clears both, so ``hreadyout``'s arm for an
acknowledge without ready is never taken, and a link is in flight for 7
cycles while its port is held out for 10, so the in-flight flag never decides
a win. Neither was proved equivalent by a tool. The draw that sign-off judges
catches 30 of 30 and 20 of 20 with the new cases.

.. list-table::
   :header-rows: 1
   :widths: 5 42 30 18

   * - ID
     - Case that no run showed
     - Added case
     - Covered by
   * - P1
     - A wrong winner offset or key bit in a port's search, because every
       backlog had links of different levels inside a group of four.
     - a backlog with every link at one level, in strict turn order, each
       port's wait for its turn bounded to 20 cycles
     - ``test=priority``
   * - P2
     - A wrong link or flow age tag, because debt crossed only one kind of
       link epoch boundary, and the flow epoch case had no refill.
     - debt into link epochs 1 and 2 for every link, and a flow refill of
       1/256 byte per tick from an even epoch
     - ``test=wrap``
   * - P3
     - A timer written in a slot without a win, since no port was ever
       ready in a cycle in which it cannot win.
     - each port let out of pause for one such cycle, with a shaped link of
       the same bank on the read port
     - ``test=priority`` (``ready_without_win``)
   * - P4
     - A table write held ``enq_ready`` low for two slots, or a port register
       loaded by other accesses.
     - held slots counted for each write, port registers read back after
       other accesses
     - ``test=config`` (``held_once``)

Second release findings
-----------------------

Release 1.0 and the logs of its clean rebuild were read again for the second
release, whose limits add goals on power (199 mW) and cell area
(1,000,000 um2). Five findings (F1 to F5) came out, and the clock gates of
F3 brought three hazards (H1 to H3), each excluded by the change and covered
by a named run. Records are those of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The placement estimate read +0.285 ns after the tree's repair and the
       first global route -0.474 ns on 58 endpoints, so every repair before
       global route was judged on an estimate 0.39 ns optimistic on average.
     - major
     - Signal wires are priced at 0.20 fF and 0.6 ohm per micron, fitted to
       sign-off's extraction. Routes longer than their Steiner trees and the
       maximum extraction rules were the cause, not congestion. The mean gap
       fell to 0.166 ns, and a tail at the macro pins remains.
     - ``make estimate-gap``, runs 14 and 21, record 12
   * - F2
     - Nothing repaired setup before the tree, whose first repair started
       from -1.133 ns on 177 endpoints and resized 19,158 cells.
     - major
     - Setup is repaired at placement with the tree's expected skew and
       variation (0.30 ns) and clock gate pins 0.6 ns early. Repairs after
       the tree change only the cells of failing paths. Placement reads
       +0.539 ns with that cost, and the tree opened 6 endpoints to
       -0.080 ns.
     - run 21, record 12
   * - F3
     - 8,115 of the 18,959 registers on ``clk`` took every clock edge, and
       clock and register power were 34.1 and 40.4 mW of the 209.5 mW.
     - major
     - 171 shared gates over 4,928 registers of the per-entry arrays, 16
       entries to a gate, estimated at 21.1 mW on the workload before the
       RTL changed.
     - record 10, power of the record run in record 13
   * - F4
     - The hand-off views derated their checks and not their delays, gave
       ``rst_n`` setup arcs, came with the flow's parasitics, and were
       compared with flat timing only on run 10.
     - moderate
     - Every arc carries the derate and the notes say the chip adds none,
       ``rst_n`` has no arc, the views and the SPEF are sign-off's, and
       ``make handoff-compare`` fails on a view more optimistic than the
       block by over 10 ps.
     - ``make handoff-check``, ``make handoff-compare``, records 11 and 13
   * - F5
     - ``make paths`` read port hold up to 15 ps below sign-off.
     - minor
     - The constraints pick the register nearest the mean clock arrival
       while they are read, and the script read them before its
       parasitics, so a gated register 17.9 ps early stood for the mean.
       The script now reads the parasitics first, and agrees with sign-off
       within 1 ps.
     - ``make paths``, record 11
   * - H1
     - A register without reset that follows the slot bitmap
       (``u_queue.group_found``, ``group_first``) behind a gate that stays
       closed after a core reset would keep a full pool for ever.
     - major
     - Those registers stay on the free-running clock, and the bitmap keeps
       its asynchronous reset to all free behind its gates.
     - ``make reset-x`` (core reset with the pool full, then traffic, on
       the RTL and the netlist)
   * - H2
     - A gate in a synchronizer, or on the port registers that hold the
       block's worst hold paths.
     - major
     - Synchronizers, the ingress registers fed by ``enq_*`` and the egress
       output registers have no gate.
     - sign-off check ``crossings``, record 13
   * - H3
     - A gate enable that misses setup because the gate takes its clock
       ahead of its registers.
     - moderate
     - Every enable comes from registers through a short decode, never from
       the meter's color loop or macro read data.
     - ``make paths`` (clock gate enable), record 13

The draw that sign-off judges is taken from the RTL, so the clock gates
changed it. On the new RTL it catches 28 of 30 and 19 of 20 mutants (runs 22
and 23), above the bars of 26 and 14, and the testbench is locked for this
release, so no bench case was added for the three that survive:

* Bit 0 of link 378's age tag stuck at 1 (``u_shaper.tag_epoch``). A tag
  written in an even link epoch then reads one epoch later than it is, so the
  link is marked old one epoch late. Sent early in epoch 0 and again late in
  epoch 2, the link takes an empty time more than 2^20 cycles old as about
  600,000 cycles ahead and holds its next descriptor that long. No run of the
  bench observes it, and the age tag test does.
* The meter's old bits never reset (``u_meter.tag_old``). A flow's first
  descriptor after reset is then metered from a last time of zero rather than
  as an old flow, and no run of the bench observes the difference. The
  four-state reset simulation was run with this mutant and passes. The age
  tag test gives every flow a profile that refills 1/256 byte a tick, and
  the mutant then drops every first descriptor as red.
* The in-flight gate of group 13 opened on the inverted condition. The links
  of that group are then never marked in flight, and, as for the third
  draw's survivor, a link's port is held out for 10 cycles while the link is
  in flight for 7, so the flag never decides a win.

The age tag test (``make age-tags``) kills the first two and fails on each
in ``make age-tags-mutants``. The third was neither proved equivalent nor
killed.

The second and third draws (``--seed 2``, ``--seed 3``), taken on the new
RTL with the locked testbench, catch 27 of 30 and 16 of 20, and 28 of 30
and 15 of 20, above the bars of 26 and 14, and leave survivors of their own. Seven of them are killed by the project's
own tests, which drive ``htb`` only through its ports. Each mutant is
emulated in a run of its own, by a ``force`` on the named net in the harness
or by a copy of the RTL that differs from the original in the mutated line
only, and ``make age-tags-mutants`` and ``make traffic-mutants`` fail unless
every such run ends with the failing verdict. A mutant is named by its draw
and its number in that draw.

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - Mutant
     - Change
     - Seen at the ports
     - Test
   * - 2/15
     - Slot 408 is never freed by a dequeue.
     - The second fill of ports 5 to 7 and the third fill of all 512 slots
       each drop their last descriptor as pool full.
     - ``make traffic`` (``pool_refill``)
   * - 2/19
     - Bit 7 of the head is taken as 1 in slot 299's compare, so slot 299
       is never freed.
     - The third fill of all 512 slots drops its last descriptor as pool
       full.
     - ``make traffic`` (``pool_refill``)
   * - 2/21
     - The gate of slots 464 to 479 opens for a dequeue from slots 496 to
       511 instead, so those 16 slots are never freed.
     - The second fill of ports 5 to 7 drops 16 descriptors as pool full.
     - ``make traffic`` (``pool_refill``)
   * - 3/94
     - Link 142's timer write is taken without its valid, in every cycle in
       which the search named link 142 seven cycles earlier.
     - With its port paused in every cycle in which it could win and a
       neighbor in its group of 16 waiting on a long debit, link 142 is not
       sent within 10,000 cycles of the pause falling, where 5 cycles are
       due.
     - ``make traffic`` (``link_pace``)
   * - 3/95, 3/100
     - The age tag epoch of link 221 (95) or 156 (100) is written whenever
       its group's tag clock runs.
     - Writes for neighbors in link epoch 1 keep the quiet link new in
       epoch 2, and its second descriptor there waits over 2,000 cycles.
     - ``make age-tags`` (``link_neighbor``)
   * - 3/97
     - The same write for link 250 taken on the inverted condition.
     - As for 95.
     - ``make age-tags`` (``link_neighbor``)
   * - 3/101
     - The age tag of flow 304 is written on every write-back in its group.
     - Writes for neighbors in flow epochs 1 and 2 keep flow 304 new, and
       its descriptor in epoch 2 is dropped as red.
     - ``make age-tags`` (``flow_neighbor``)

Mutant 94 is only half visible in the locked testbench's terms. A timer write
without a valid clears the link's eligible flag only while the flag gate of
its group is open, that is while another link of the group is waiting, and
it loads the time computed by an idle stage from read data that the macro no
longer holds. In the four-state simulator that time is unknown, so the flag
never sets again. With defined data the link would wait until the time base
reaches the loaded value, which can be up to 2^20 cycles or none. The mutant
was not run in a two-state simulator.

The other survivors of those draws were not worked on, and none was proved
equivalent by a tool. In the second draw they are 96 (the capture of the
configuration command inverted, as in C3), 100 and 102 (a timer flag gate
opened on every write, while each flag's own enable still holds it) and 107
(an in-flight gate never opened by a win). In the third draw they are 20 (the
in-flight flag of link 369 never set) and 1 (``hreadyout``'s arm for an
acknowledge without ready never taken), for the reasons given for that draw
above.

Model counterexamples
---------------------

Each rule below was taken out of a protocol model in turn, and the checker
found the case given. Every rule is in the design. The models were written
after the queue manager's RTL, not before it as the requirements ask, so
these cases confirm rules that the RTL already had. ``E0`` is the enqueue
handshake and ``D0`` the win. For M2 and M11 the admission run accepts the
second descriptor of an idle link in every slot from ``E0 = D0 - 8`` to
``E0 = D0 + 6``, with ``D0`` the win of the first, and so includes both
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 42 30 18

   * - ID
     - Case without the rule
     - Rule
     - Covered by
   * - M1
     - Three dropped descriptors in flight, release link held off, a release
       queue with room for two: a handle is lost.
     - room for every descriptor before its verdict
     - ``test=meter``
   * - M2
     - A dequeue frees the old tail before the enqueue's pointer write
       lands, which then hits a free slot.
     - the enqueue builds its pointer from the newest queue word
     - ``test=admission``, directed
   * - M3
     - A link set backlogged at admission wins before its descriptor is
       written.
     - backlogged after the writes of cycles 7 and 8
     - ``test=admission``
   * - M4
     - A red descriptor's levels are not handed on, so the one two behind
       takes time and levels from different descriptors.
     - time and levels both from the last green or yellow descriptor ahead,
       else from the table and the tag (R39)
     - ``test=meter``
   * - M5
     - A write-back of the whole meter word restores the old profile.
     - byte lanes
     - ``test=config``
   * - M6
     - A profile write meets the enqueue read of its flow.
     - the write waits one slot
     - ``test=config``
   * - M7
     - A link write meets the enqueue read of its link, so the depth limit
       is read undefined.
     - the write waits one slot, and one acceptance is held back
     - ``test=config``
   * - M8
     - The empty-time write-back in dequeue cycle 5 needs port 0 in the
       cycle of a link write. Where the link write gives way, the write-back
       meets the enqueue read of its own link (``E0 = D0 + 4``).
     - the write-back in dequeue cycle 6
     - ``test=config``
   * - M9
     - Descriptors to one link every slot: the fifth is admitted against a
       stale depth.
     - queue word writes offered to the link's requests in flight
     - ``test=admission``
   * - M10
     - Depth limit 1, two descriptors in consecutive slots: both admitted.
     - count the descriptor two ahead
     - ``test=admission``
   * - M11
     - The enqueue writes the head's next pointer in the dequeue's cycle 2,
       after the dequeue read it.
     - the pointer written in cycle 2 is forwarded
     - ``test=admission``, directed
   * - M12
     - A link that may win while in flight wins in every slot, and a win in
       dequeue cycle 6 of its previous win reads the row being written back.
     - a link in flight is not a candidate
     - ``test=admission``, ``test=workload``

Release 1.2 findings
--------------------

Release 1.2 makes the six event counters writable as a functional ECO on
Release 1.1's routed layout. The change was reviewed before its patches were
written (R1 to R6), and the work on it brought further faults (R7 to R13).
The counter tests of the copy's testbench are in the ``counters`` run, and
the ECO's figures are in record 14.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The released testbench expects ERROR from writes of ``ACCEPTED`` and
       ``DROP_RED``, and it must stay as released.
     - major
     - The change travels as patches in ``eco/`` that make applies to a copy
       in the build folder. The testbench patch turns those two writes to
       OKAY and adds the ``counters`` run.
     - ``make eco-src``, the copy's bench at sign-off
   * - R2
     - One configuration cannot both rebuild Release 1.1 and judge the
       patched layout, and ``[frozen]`` in ``htb.toml`` would compare the
       layout with itself.
     - major
     - ``signoff/htb_eco.toml`` judges the copy and the ECO's layout, with
       Release 1.1's final DEF as the frozen start.
     - sign-off of both configurations, record 14
   * - R3
     - The counters' clock gate enables lie in no register's fan-in cone, so
       a write without an event would not load and equivalence would fail.
     - major
     - The patch's end points include every clock gate enable that
       changed, and all six counter gates are among them.
     - ``make eco-patch`` report, sign-off check ``equiv``
   * - R4
     - Data + 1 in the same core cycle cannot be told from data at the
       ports, and a lost event on the write's cycle looks like a write served
       one cycle later.
     - major
     - An assertion in the configuration unit checks every counter in every
       core cycle after the first core reset. It fired 24 times on a copy
       that drops that event, where the port tests passed.
     - every bench run of the copy
   * - R5
     - A drop counts six cycles after acceptance while its handle may wait
       behind ``rel_ready``.
     - moderate
     - The meeting-point row keys on the verdict cycle, and a case writes
       ``DROP_RED`` with ``rel_ready`` held low and red handles waiting.
     - ``counters`` run
   * - R6
     - "Byte for byte equal" to the release layout had nothing to compare
       with.
     - moderate
     - The SHA-256 of Release 1.1's final DEF is committed in
       ``eco/start.sha256``, and the ECO stage stops on a start with another
       digest.
     - ``make eco-start``, CI (seen failing on another digest)
   * - R7
     - The first RTL patch took the counters out of the read-only set and
       thereby out of the address map, so every counter access ended with
       ERROR.
     - major
     - ``select_counter`` joined the decoded addresses. Synthesis showed it
       first: none of the counter gate enables changed.
     - ``counters`` run, ``make eco-patch`` report
   * - R8
     - Drawn values miss end points that differ only on rare words. The
       first comparison of the netlists found 193 end points and no clock
       gate, because a counter write needs a decoded address.
     - major
     - End points whose cones read other sources than before are compared
       on every value of those sources, or of the sources that one cone
       alone reads, with drawn values for the rest. That found all six
       gates. 50 end points that read other sources but have too many to try
       are taken as unchanged and left to the equivalence check.
     - ``make eco-patch`` report, sign-off check ``equiv``
   * - R9
     - Reused nets were chosen by their names in the old synthesized
       netlist, but the flow's repairs rebuilt logic under those names, and
       127 registers of the patched netlist differed from the new synthesis.
     - major
     - The start layout's own netlist is simulated to choose nets for reuse,
       each checked on every value of its sources where they are few.
     - sign-off check ``equiv`` on the ECO
   * - R10
     - Packed into the nearest free sites, the patch filled every site
       around the counters and left more nets than tracks there (18,599
       router violations after two rounds).
     - major
     - The patch is spread so that it takes at most a quarter of the free
       area of any bin of ten rows.
     - ECO stage log, sign-off check ``routing``
   * - R11
     - Setup repair moved six held start cells, which the frozen placement
       check counts.
     - moderate
     - Start cells are locked during repairs, and any that moved is put back
       before legalization. The stage prints the count after each step.
     - sign-off check ``frozen``
   * - R12
     - The patch's loads on start nets, and the router's moves of
       neighbouring wires to make room for it, took the configuration read
       paths from +0.538 ns to -0.106 ns at sign-off, and a scan net to
       1.515 ns of slew against 1.5 ns.
     - major
     - Every start net that the patch reads feeds it through a buffer beside
       its driver, the start's near-critical nets are routed first, repairs
       may buffer the nets that the router moved, and no patch cell goes
       into the bins of the read mux. Sign-off then read +0.079 ns (run 39).
     - ``make eco-paths``, runs 31 to 39, record 14
   * - R13
     - The router moved the wires of 73 clock nets around the patch, so the
       link registers' mean clock latency rose 15 ps at ss_100C_1v60 against
       5 ps allowed, and a few ingress and release registers are up to
       0.15 ns later.
     - moderate
     - None found in three attempts: routing the clock nets first left the
       layout byte for byte the same, and a sparser patch or one kept out of
       the trunk buffers' bins still moved the mean by 6.3 and 5.7 ps. The
       frozen clock tree may not be repaired. The
       integration notes give the chip the new figures, and the item stands
       in ``signoff/pending``.
     - ``make eco-views``, record 14

Release 1.3 findings
--------------------

Release 1.3 patches the same change into Release 1.1's layout again with
every start wire that the change does not need held, and adds spare cells. The
job was reviewed before the stage was rewritten (R14 to R20), and the work on
it brought further faults (R21 to R28). The figures are in record 15.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - ``make eco-views`` compared the mean latency of Release 1.1's 408
       link registers with that of the ECO's 440, which add the 32 ``SENT``
       registers, so the sets differed as well as the layouts.
     - moderate
     - The views list each register's arrival, and the comparison matches
       registers by name and judges the common ones, the mean within 5 ps and
       each within 10 ps, at ss_100C_1v60 and ff_n40C_1v95.
     - ``make eco-views``, ``make eco-views-bad``
   * - R15
     - Spare scan flops on no chain made the netlist check's chain trace
       fail, which stops ``eco-checks`` and ``make signoff``.
     - major
     - The trace counts ``spare_*`` flops apart, and fails where a chain or a
       scan input reaches one.
     - ``make eco-checks``, ``make eco-chain-bad``
   * - R16
     - Sign-off's frozen check counts an added flop as a change of the clock
       tree.
     - moderate
     - The stage lists the spare flops with the swept cells in the frozen
       check's exceptions, with the reason, and a rebuilt entry holds the
       committed copy equal.
     - sign-off checks ``frozen`` and ``rebuilt``
   * - R17
     - Holding the wires in the first route alone would let the antenna and
       repair rounds move neighbours again, and views or checks read from the
       stage's own database would describe a layout that sign-off did not
       judge.
     - major
     - Every routing pass of the stage runs in a session that holds the
       start's other nets as special nets, and the final database, netlist
       and reports are read back from the final DEF in a session of their
       own.
     - ``make eco-routes``, sign-off check ``frozen``
   * - R18
     - A new cell on a site under a held met1 wire gives a short or a pin
       without access that no later step may clear.
     - major
     - New cells take only places where their obstructions and pins keep the
       spacing from every held shape on li1 and met1 and each signal pin keeps
       a contact point clear of held met1. A separate check reads the held
       wires from the start DEF.
     - ``make eco-sites``, ``make eco-sites-bad``
   * - R19
     - The route comparison set unlike sets side by side and would not see a
       start net that had vanished into SPECIALNETS.
     - moderate
     - The comparison is on start nets, name for name against the stage's
       lists, and fails on any change to SPECIALNETS.
     - ``make eco-routes``, ``make eco-routes-bad``
   * - R20
     - The room for spares had to come out of repairs after routing, which
       added only 325 um2 in Release 1.2.
     - moderate
     - Spare cells are the smallest drives, and the record gives the area by
       step of the stage. All 24 groups fit (999,178 um2 at the stage's
       end).
     - record 15
   * - R21
     - Held wires left the configuration area without room for the patch's
       nets: 46 router violations in the first pass, all between changed
       nets. Keeping new cells out of bins whose tracks were half used pushed
       repair buffers up to 240 um away, and setup at global routes fell to
       -4.4 ns with the cell area over its goal.
     - major
     - No room limit on new cells. Where a violation names only changed
       nets, the held signal net nearest it goes back to the router, never a
       clock net or a net of the start's 200 worst paths of any scene, and
       each such net is listed with its reason (44).
     - ECO stage log, ``released_nets.txt``, ``make eco-routes``
   * - R22
     - Without timing in the routing session, global routing sent a two-pin
       patch net round the crowded gcells, 487 um for 60 um of distance, and
       setup read -2.445 ns after the first route.
     - major
     - The routing session reads the constraints and global routing weighs
       each net by its slack (-1.317 ns after the first route).
     - ECO stage log, record 15
   * - R23
     - Held like start nets in later rounds, the earlier rounds' nets left the
       router no way through: it gave up after 1,763 violations and the
       releases grew past 600 nets.
     - major
     - Later rounds give the earlier rounds' nets back to the router with
       their wires, which it moves only to make way. Slack then moves from
       round to round by up to 0.7 ns, so the stage keeps the round that
       meets every margin with the most setup slack, or has the most.
     - ECO stage log, record 15
   * - R24
     - Diodes from the router's own antenna cure landed under held wires,
       and moving them reopened the route in a loop.
     - moderate
     - The router cures antenna violations with metal bridges alone, and
       diodes for the rest are placed clear of held wires.
     - ECO stage log, sign-off check ``antenna``
   * - R25
     - After fill, the DEF writer listed every cell's supply pins in place of
       the start's wildcard connections, which the route comparison read as a
       change of SPECIALNETS.
     - minor
     - The final DEF takes the supply nets of the layout before fill once
       their wiring is found equal (seen failing on a copy with one strap
       moved 10 nm).
     - ``make eco-routes``
   * - R26
     - The legalizer took a cell's own routed nets for held wires, so cells
       that had not moved were placed again and 1,755 nets went back to the
       router in one round.
     - moderate
     - Only new, resized or moved cells are legalized, clear of every routed
       net but their own.
     - ECO stage log
   * - R27
     - With no clock wire moved, every ``clk`` register took its clock at
       least 20 ps later at ss_100C_1v60 (the link registers +30.7 ps on
       average): held as special nets, the clock nets lost the tree's
       non-default spacing in the routing session, and new wires ran beside
       the trunk at the LEF's spacing (+9.9 fF on ``clknet_2_0_0_clk``).
     - major
     - None in this release. Attempt 10 of record 15 (``ECO_KEEP_OUT=1``)
       gives the held wires of the 26 nets that carry the rule a ring of
       blockage out to the rule's spacing: the trunk kept its capacitance
       within 0.4 fF at the stage's extraction, but the repair rounds
       diverged and the stage stopped on the limit of 100 released nets. The
       item stands in ``signoff/pending``.
     - ``make eco-views``, record 15 (run 53)
   * - R28
     - CI of the release stopped on the project's runner after 2,147 s with
       no space left on the device: the ECO stage kept every round's DEFs and
       both corners' parasitics (6.3 GB), and the build had reached about
       9.6 GB when round 6's parasitics were written.
     - major
     - The stage removes each of a round's files once the next step has read
       it and keeps only the final layout's parasitics (peak 1.0 GB, same
       final DEF); the hand-off folder links sign-off's files; CI removes the
       large files of finished sign-off runs and bad copies that no later
       step reads, and prints the build's size after each step (at most
       6,453 MB).
     - CI of commit ``052343b``, record 15

Release 1.4 findings
--------------------

Release 1.4 is a change in the metal masks alone on Release 1.3's final layout
and its spare cells. The job was reviewed before the stage was written (R29 to
R33), and the work on it brought further faults (R34 to R38). The figures are
in record 16.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - A new pin landing is an li1 pad with an mcon, and a tie net taken off a
       spare loses wires on its layers, so a ``layers`` list of routing layers
       alone fails the frozen check at the first spare used.
     - major
     - The frozen check holds the layers that ``layers`` names unchanged
       (R38), so it names via4 and met5, the layers that no changed net
       reaches, and ``base_layers`` holds the rest below li1. The project's
       check lists every layer on which a changed net has shapes before or
       after, cut layers included (li1, mcon, met1, via, met2, via2, met3,
       via3, met4), fails on any li1 wire of a changed net, whose li1 may
       only be its pin landings, and fails on any change on via4 or met5.
     - sign-off check ``frozen``, ``make metal-layout``
   * - R30
     - Release 1.3's configuration holds ``eco/spare_map.tsv`` equal to its
       stage's five-column map, so a column added there fails Release 1.3's
       rebuilt check.
     - moderate
     - The stage writes its own map with a column of use, held equal to
       ``eco/metal/spare_map.tsv`` by the new configuration's rebuilt entry.
       ``eco/spare_map.tsv`` is unchanged.
     - sign-off check ``rebuilt`` of both configurations
   * - R31
     - The spares cannot drive the distances between groups (an ``o21ai_0``
       about 130 um of wire, an ``a21oi_1`` about 230 um; groups are 360 um
       apart), and no cell can move beside a tap.
     - major
     - The stage maps every changed net's half-perimeter load against its
       driver's limit at ss_100C_1v60 before any routing and stops on an
       excess. Long nets go to inverters, and a tap on ``net12966``, whose
       ``inv_1`` would have carried 116 fF against its 115 fF, was moved to
       ``net5827``, an ``inv_4`` with the same function.
     - ``make metal`` (``reports/feasibility.tsv``), record 16
   * - R32
     - A tapped start net is routed whole, and the read data bits end in
       gates that share the load enable: a term on a worst path or past the
       enable would cost the +0.050 ns or let ``access_read_data`` change
       while ``hclk`` samples it.
     - major
     - The edit session lists the nets of Release 1.3's 200 worst endpoints
       and 200 worst paths of each scene and check and stops on a changed
       start net among them; a second list on sign-off's parasitics is
       compared after the stage; each changed start net's slack is reported
       before and after. The new terms join the read data ahead of the
       enable, which the equivalence check and the qualified crossing hold.
     - ``make metal-tap-bad``, ``make metal-worst``, sign-off checks
       ``equiv`` and ``crossings``
   * - R33
     - No ``select_id`` or ``select_status`` net survives synthesis, and bit
       0 of ``ID`` is folded into gates that other reads share, so a
       prescribed tie breaks another register.
     - major
     - The netlist was simulated to find nets equal to each decode and the
       pins of the read data's cone where a term can join without changing
       any other register, before any routing. Bit 0 of the revision is a
       tie of the ``select_id`` input of ``_093431_``, which reaches bit 0
       alone; the equivalence check proves the result.
     - sign-off check ``equiv``, ``make metal-checks``, record 16
   * - R34
     - ``STATUS[1]`` needs the OR of eight registers about 1,300 um from the
       head of bit 1's read logic, and the spares take about 4.9 ns at
       ss_100C_1v60 to carry it there, where it must arrive by about
       9.7 ns after the edge, against 10.3. Near the register the chain
       carries the old terms with 0.37 ns of slack, and every spare gate
       added on it costs 0.5 ns or more.
     - major
     - Six changes in three places of the chain were routed and timed; the
       best reads -0.673 ns of setup at the stage's extraction, which reads
       the start at -0.038 ns where sign-off reads +0.050 ns. ``STATUS[1]``
       is left out of Release 1.4, which makes the revision alone, and the
       item stands in ``signoff/pending`` with what it would take.
     - ``eco/metal/attempts``, record 16
   * - R35
     - The block's own ``select_status`` (``_027977_``, inverted) arrives at
       9.9 ns at ss_100C_1v60, from a decode at x 1,667 um, too late to
       travel back east; building it again from the ID decode's terms put
       200 um of wire on each of them and cost the ID decode 1.4 ns.
     - moderate
     - Neither serves; recorded with the attempts. The release's change uses
       only ``net5827``, the ``select_id`` that the block has.
     - record 16
   * - R36
     - The edit session's first error listed refused nets as a Tcl list, so
       the check on a bad input grepped braces and passed no message.
     - minor
     - The refused nets are joined by spaces, and ``make metal-tap-bad`` greps
       the named net.
     - ``make metal-tap-bad``
   * - R37
     - The routing session writes its list of diodes with one newline when it
       places none, and the stage's test for an empty file took that for a
       diode.
     - minor
     - The stage fails only on a list with a name in it.
     - ``make metal``
   * - R38
     - The first sign-off run of the stage (run 62) named in ``layers`` every
       layer that the change touches, and the frozen check failed on each of
       the nine: it reads the list as the layers to hold, as the fill and
       wires on them must stay.
     - major
     - ``layers`` names via4 and met5, and the masks that change are listed
       by the project's check and in record 16.
     - sign-off check ``frozen``, run 63

Release 1.5 findings
--------------------

Release 1.5 is a new run of the flow from an RTL that holds the changes of
Releases 1.2 and 1.4 and three mends of faults found in the RTL (R39 to R41).
The locked testbench's config run and the work on the layout brought further
findings (R42 to R46). The figures are in record 17.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - A descriptor two or four cycles behind one of its own flow took that
       one's time and post levels and cleared its old bit. For a red one
       those were its own refilled levels under its own profile, so a flow
       with a descriptor in every slot, or every second slot, ignored a
       ``FLOW_PROFILE`` write, a burst lowered and raised, rates raised and
       an epoch change until the stream paused.
     - serious
     - A red descriptor hands on nothing. Time and levels come from the last
       green or yellow descriptor two or four ahead, else from the table and
       the tag, picked by the red compare of the one two ahead in its cycle
       5.
     - ``test=meter``, ``test=config`` (with the release's testbench)
   * - R40
     - A ``LINK_DEPTH`` read issued while an admission of the link was in
       enqueue cycle 7 missed its write in the next cycle, and with a win's
       write-back in the issue cycle returned the old depth minus one.
     - moderate
     - The read also takes the queue word written in the cycle after its
       issue.
     - ``test=counters``
   * - R41
     - At ``NUM_LINKS`` = 512 the ingress compared the link ID with
       ``9'(NUM_LINKS)``, which is 0, so every descriptor was malformed, and
       the shaper's old-bit guard took every link as old.
     - serious
     - Both compares are 10 bits wide. The coverage exclusion of the guard
       names the new text, and its reason holds at 512 links too.
     - ``make links512``
   * - R42
     - The locked testbench's config run sends flow 7 in one slot of two
       through ``FLOW_PROFILE`` and ``LINK_SHAPE`` writes. Its model meters
       each descriptor accepted inside a write's window with the old value
       and leaves it unchecked, while the block may use either. The flow is
       bound by its rate there, so the debits of the window move the
       model's levels off the block's and later colors differ, on every RTL.
     - moderate
     - None in the design, which follows the interface specification. The
       release's testbench follows each written meter value from every
       cycle of the write's access, and passes the step on the mended RTL
       and fails it on Release 1.4's. The locked copy keeps its model, and
       ``signoff/pending`` holds both results. A copy of the locked bench
       that accepts nothing inside those windows passes seeds 1 to 5 on both
       RTLs.
     - ``test=config``, record 17
   * - R43
     - With the mended meter one try of synthesis gave a layout with
       1,000,740 um2 of cells, over the limit.
     - moderate
     - Synthesis keeps the best of four tries by its estimate, which gave
       988,758 um2 without the spares and 990,471 um2 with them.
     - runs 67 to 69
   * - R44
     - Timing-driven placement left ten ``hwdata`` inputs on buffers beside
       their logic, 620 to 700 um from the pins, and the views read up to
       24 ps more hold slack than the block has there.
     - moderate
     - Such a buffer moves to its pin before the repairs, and every input
       port's net is kept from repair.
     - ``make handoff-compare``, runs 71 and 72
   * - R45
     - The tree builder placed ``clk``'s root 170 um from its pin, and the
       views read 19 ps more setup slack than the block has at every input
       of ``clk`` at ss_100C_1v60.
     - moderate
     - Both roots move to their pins after the tree is built.
     - ``make handoff-compare``, run 73
   * - R46
     - A new tree moves the link registers' mean clock delay by 205 ps at
       ss_100C_1v60 against Release 1.4, more than the 50 ps that a chip
       balanced to Release 1.4 can absorb without a new balance.
     - moderate
     - The integration notes give the new figures and their effect on the
       link margins, and ``make handoff-check`` records them.
     - ``make handoff-check``, integration notes
