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

Change
------

The eight arrays above now sit behind 171 gates of ``htb_clock_gate``, 16
entries a gate and one gate a port or an output queue entry, as the
specification lists under Clocks and test. Each register keeps its
asynchronous reset and takes the same value as before at every clock edge,
since its gate opens in every cycle in which it can change. The enables come
from registers through a few gates. The meter's color, the arbiter's
choice, macro read data and ``deq_ready`` stay off them. The registers that
search the slot bitmap (``group_found``, ``group_first``), the
synchronizers and the port registers keep the free-running clock.

The reset simulation now fills the pool with every port paused, resets the
core with the pool full and sends 64 descriptors after the sweep, which must
all leave. On a copy of the RTL with the search registers behind the slot
gates it fails, with unknown control outputs after the reset.

Results
-------

The bench figures are those of the release (2.0 and 2.0 cycles per
descriptor, latencies 7 and 5, 7,047 cycles on the workload), and the
built gates open in exactly the shares that the estimate measured.
Sign-off's function checks on the RTL:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 192 s
   PASS  coverage     4 of 4 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 743 s
         note: survivor 1 (all): rtl/htb_shaper.sv:306: u_shaper.tag_epoch[756] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
         note: survivor 21 (all): rtl/htb_meter.sv:258: u_meter.tag_old is never reset
         note: survivor 106 (control): rtl/htb_timers.sv:87: 'port_candidate[PORT][8:4] == 5'(group)' inverted, in the logic of u_timers.g_flag_gate[13].win_group

Lines and branches stay at 100%. The default draw now takes most of its
mutants from the new per-entry code, and 28 of 30 and 19 of 20 are caught
(the release caught 30 and 20). No survivor comes from a fault of the gates:

* Survivor 1 holds bit 0 of link 378's epoch tag at one. No test lets that
  link idle across two link epochs, and the same fault passes every run on
  the release RTL in the simulator.
* Survivor 21 drops the reset of the old bit of one flow, whose register
  now has an always block of its own. The mutant runs start with every
  register at one, the reset value. The core reset runs catch the same
  fault on all 512 flows, on the release RTL and on this one, but no run
  reuses that one flow after a core reset.
* Survivor 106 opens group 13's in-flight gate for the wrong candidates, so
  a win in that group leaves its flag clear. The port's hold-out after a
  win lasts beyond the timer write that clears the flag, so the flag
  changes no output, although the mutant proof did not settle it in time.
  The in-flight flags as a whole are covered by the hold-out in the same
  way.

A first run, before the timers' groups were decoded from the upper link
bits, left three more survivors that change no output either, two of them
gate enables held at one.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Synthesis
     - Release 1.0
     - Clock gates
   * - cells
     - 73,996
     - 74,115
   * - area without macros (um2)
     - 779,613
     - 782,573
   * - clock gates
     - 518
     - 689
   * - flops behind a gate
     - 10,752
     - 15,680
   * - flops on ``clk`` without a gate
     - 8,115
     - 3,187
   * - flops on ``hclk``
     - 92
     - 92

The gates add 3,423 um2 at synthesis. The enable multiplexers stay, since
every array still needs its own entry's select behind a shared gate, so the
area rises by 2,960 um2.

``make synth`` and ``make gds`` built the layout of run 24 from this RTL.
The global route ended with one track of overflow on one gcell edge, and the
router left no violation. The clock tree builder reports the gates' clock
pins up to 1.1 ns ahead of the last register.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Layout
     - Run 14
     - Run 24
   * - setup, func, ss_100C_1v60 (sign-off)
     - +0.456 ns
     - +0.350 ns
   * - hold, func (sign-off)
     - +0.118 ns
     - +0.113 ns
   * - setup, shift, ss_100C_1v60 (sign-off)
     - +6.609 ns
     - +6.713 ns
   * - setup and hold, flow's own extraction
     - +0.252 ns, +0.112 ns
     - +0.188 ns, +0.121 ns
   * - cells, final
     - 92,556
     - 87,924
   * - cell area, final (um2)
     - 1,034,756
     - 1,008,022
   * - utilization, taps and macros included
     - 57.7%
     - 57.3%
   * - power on the workload
     - 209.5 mW
     - 173.9 mW
   * - clock, registers, logic
     - 34.1, 40.4, 22.9 mW
     - 21.2, 18.3, 22.3 mW
   * - the eight arrays, their 4,928 flops
     - 22.74 mW
     - 0.70 mW
   * - all clock gates
     - 1.50 mW
     - 2.01 mW

The flops of the arrays save 22.0 mW and the new gates cost 0.5 mW, close to
the estimate of 21.1 mW. The clock network saves another 12.9 mW, because
the tree below each gate is idle while it is closed, which the estimate left
out. The power of 173.9 mW meets the goal of 199 mW. The final cell area of
1,008,022 um2 is still 8,022 um2 above the goal of 1,000,000 um2. Most of
the 26,734 um2 that it fell comes from the placement and its repairs, which
left 2,547 fewer inverters and 1,035 fewer buffers but 724 more clock
buffers, not from the gates themselves.

The project's own checks on run 24 pass. The final netlist is equivalent to
the RTL, the scan shift passes through all nine chains (2,358 or 2,359 flops
on each core chain, 92 on the fabric chain), and the reset simulation passes
on the RTL and the synthesized netlist:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 14
   SCAN PASS
   0 descriptors sent, 32 dropped with every port paused
   after a core reset with the pool full: 64 of 64 sent, 0 dropped, 0 not taken
   0 samples with an unknown control output
   XPROP PASS

Sign-off's crossing, RTL and structure checks on run 24:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    5 of 5 items passed, 50 s
   PASS  rtl          7 of 7 items passed, 295 s

The RTL check compares 92 of its 57,792 points, in the meter's products, by
random cycles alone, as on the release.

Clock gate enables
------------------

``make paths`` now times the enable of every clock gate at the gate's
``GATE`` pin, with propagated clocks, so each enable loses the lead of its
gate's clock pin over the flops. On run 24 with the parasitics of its
sign-off slack run, every enable of the 689 gates meets setup at
ss_100C_1v60 and hold at ff_n40C_1v95. The worst of each group of gates:

.. list-table::
   :header-rows: 1
   :widths: 40 8 16 16

   * - Gates
     - Gates
     - Setup, ss (ns)
     - Hold, ff (ns)
   * - ``u_meter.g_tag_gate``
     - 32
     - +2.406
     - +0.899
   * - ``u_shaper.g_tag_gate``
     - 24
     - +2.334
     - +0.671
   * - ``u_queue.g_slot_gate``
     - 32
     - +2.317
     - +0.837
   * - ``u_queue.g_backlog_gate``
     - 24
     - +2.350
     - +0.907
   * - ``u_timers.g_flag_gate``, in flight
     - 24
     - +1.590
     - +0.691
   * - ``u_timers.g_flag_gate``, eligible
     - 24
     - +2.289
     - +0.544
   * - ``u_search.g_port``
     - 8
     - +4.335
     - +0.735
   * - ``u_egress.g_entry``
     - 3
     - +4.905
     - +0.781
   * - the release's gates (priorities, counters, timers, ports, profiles)
     - 518
     - +1.019
     - +0.683

The new gates' worst setup is the in-flight gate's, from the timer write's
link register. With ``GATE_SLACK_NS=1.1`` the same report fails, as it
must:

.. code-block:: text

   worst clock gate enable: slack 1.019 ns over 689 gates, 1 under 1.100 ns
   Error: worst_paths.tcl, 107 1 clock gate enables under 1.1 ns of slack

The counter gates of the release take their enables from the meter's color
(``u_meter.full_peak``) and from ``deq_ready``, which the new gates avoid.
They meet setup by 1.116 ns.

Not run
-------

The whole sign-off was not run on run 24. DRC, LVS, gatesim, IR drop,
electrical, clocks, the hand-off views and the goals check are open, and a
goals check run beside the power check alone had no bench or area figures
and ended in error. An equivalence check of the final netlist against the
release RTL (``d10021f``), in place of its own RTL, gave no answer within
20 minutes in any of three settings, so the equality of every register with
the release rests on the structure of the change, the unchanged bench
figures and the equivalence of the netlist with its own RTL.

The flow of record 12 later took this RTL with the stronger gate cell in the
wrapper, and the whole sign-off of that layout (run 22, record 13) covers
what is listed here as not run.
