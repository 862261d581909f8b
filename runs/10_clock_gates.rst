Clock gates on the per-entry arrays
===================================

Release 1.0 draws 209.5 mW on the sustained workload, of which 97.4 mW lie
outside the macros: 34.1 mW in the clock network and 40.4 mW in the
registers (record 09). The specification's goal for the second release is
199 mW. Of the 18,959 registers on ``clk``, 8,115 have no clock gate. Such a
scan flop draws about 4.9 uW whatever its data does, while a flop behind an
idle gate draws about 0.11 uW (the link timers, 0.114 uW on average). The
largest ungated groups are per-entry arrays, whose entries change only when
a write hits them or at an epoch change, so most of that power is spent on
clock edges that load nothing.

Estimate
--------

Each array was given one gate for a group of entries, opened when a write
can hit the group or when an event of the whole array occurs. Every enable
is built from registers through a short decode, so the color of the meter,
the arbiter's choice and the output port's ``deq_ready`` are left out and
the gate opens a little more often than the register changes.

``make gate-activity`` runs the workload case of the testbench on the RTL in
the simulator, with a monitor bound into the design
(``tests/power/gate_activity.sv``). The monitor evaluates each proposed
enable at every rising edge of ``clk``, counts the cycles in which it is
true, and also counts those of every gate already in the design. The power
of each group is the sum of its flops in the per-instance report of the
release sign-off (run 14). The saving is estimated as

   (P - n x 0.11 uW) x (1 - open) - gates x 2.86 uW

where P is the group's power, n its flops, open the mean share of cycles in
which its gates are open, and 2.86 uW the mean power of the release's 512
gates other than the counters', which are idle nearly all the time and so
cost their clock pin and internal power alone.

.. list-table::
   :header-rows: 1
   :widths: 24 8 9 31 7 8 9

   * - Registers
     - Flops
     - mW
     - Gate opens for
     - Gates
     - Open
     - Saving (mW)
   * - ``u_meter.tag_epoch``, ``tag_old``
     - 1,536
     - 7.228
     - a descriptor in enqueue cycle 6 of a flow of the group, an epoch change
     - 32
     - 1.08%
     - 6.89
   * - ``u_shaper.tag_epoch``, ``tag_old``
     - 1,152
     - 5.421
     - a dequeue in cycle 5 of a link of the group, an epoch change
     - 24
     - 1.22%
     - 5.16
   * - ``u_queue.slot_free``
     - 512
     - 2.207
     - the free slot of enqueue cycle 6 in the group, a dequeue freeing one
     - 32
     - 1.99%
     - 2.02
   * - ``u_queue.link_nonempty``
     - 384
     - 1.886
     - a queue word write of a link of the group
     - 24
     - 2.43%
     - 1.73
   * - ``u_timers.in_flight``
     - 384
     - 1.887
     - a contending port's candidate in the group, a timer write
     - 24
     - 5.52%
     - 1.67
   * - ``u_timers.eligible``
     - 384
     - 1.657
     - a flag of the group clear, a timer write
     - 24
     - 2.43%
     - 1.51
   * - ``u_search.ahead_mask``
     - 384
     - 1.661
     - its port contending in phase A
     - 8
     - 12.91%
     - 1.39
   * - ``u_egress.entry``
     - 192
     - 0.794
     - a descriptor entering at the entry's turn
     - 3
     - 9.74%
     - 0.69
   * - Total
     - 4,928
     - 22.741
     -
     - 171
     -
     - 21.06

Groups of 8 save 0.02 to 0.07 mW less on each array, because the gates
cost more than the shorter opening gains. Groups of 32 save 0.03 mW less on
the meter tags and 3 uW more on the slot bitmap, and groups of 64 save 0.06
to 0.16 mW less, so every array takes groups of 16. An in-flight or eligible
group holds 16 links of one port.
The ``ahead_mask`` gate opens in 12.9% of the cycles where a gate enabled
by the arbiter's win would open in 3.7%, which would save 0.15 mW more, but
its enable would pass through the arbiter.

The estimate is 21.1 mW less, about 188 mW on the workload. It leaves out
the clock tree below the new gates and the enable logic, and the
simulator's run of the workload lasts 6,960 cycles where sign-off's build of
the same case ran 7,047, so its shares are close to those of the power run
but not taken from it.

Left without gates:

* ``u_shaper.port_empty`` (192 flops, 1.04 mW). An idle port's bucket is
  clamped to the time base in every cycle, so its gate would be open in
  98.4% of the workload.
* ``u_timers.port_time`` (168 flops, 0.97 mW), which counts in every cycle.
* Pipeline words such as the ingress stages, ``u_queue.view`` and the raw
  words after the macros, which load in every cycle, valid or not. A gate
  would change what they hold in idle cycles, and every register must keep
  its value at every clock edge.
* The release queue's entries (0.22 mW) and the meter's forwarding words
  ``near_*`` and ``far_*`` (0.26 mW), which are small. The forwarding words
  also close the meter's color loop, the block's worst setup path.
* The synchronizers, the ingress registers fed by ``enq_*`` and the egress
  output registers. The crossing check allows no gate in a synchronizer, and
  the port registers hold the block's worst hold paths.
* ``u_queue.group_found`` and ``group_first``, which have no reset and follow
  the slot bitmap in every cycle. Behind a gate they could keep a full pool
  after a core reset, so they stay on the free-running clock, and the bitmap
  keeps its asynchronous reset to all free behind its gates.
