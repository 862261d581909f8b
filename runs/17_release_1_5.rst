Release 1.5: three RTL faults mended in a new layout
====================================================

Three faults were found in the RTL after Release 1.4: the meter handed a red
descriptor's refilled state to the descriptor of the same flow two or four
cycles behind, a read of ``LINK_DEPTH`` could miss an admission written in
the cycle after its issue, and at 512 links the ingress and the shaper
compared link IDs against a size truncated to 0. Each needs new cells, so
Release 1.5 is a new run of the whole flow from an RTL that also holds the
counter writes of Release 1.2 and the revision of Release 1.4, which had been
patches on copies. The ECO and metal stages of Releases 1.2 to 1.4 stay in
``eco/`` and run at commit ``bf2734b``.

The faults
----------

Meter. A descriptor two or four cycles behind one of its own flow took that
one's time and post levels and cleared its old bit without reading the tag.
For a red descriptor the post levels were its own refilled levels, capped
with its own profile's bursts. That equals the sequential result only while
the profile, its rates and bursts and the flow's age stay as they were, and
in a stream of one descriptor a slot, or every second slot, every descriptor
forwards, so neither the table nor the tag was read again until the stream
paused. Now a red descriptor hands on nothing. The one behind starts from the
last green or yellow descriptor ahead, else from the table and the tag, with
its own profile. Its elapsed time is formed in cycle 3 while the one two
ahead is in cycle 5, before that one's color is known, so both elapsed times
are subtracted and that one's red compare, moved from cycle 6 into the end of
cycle 5, picks between them. Red is registered there. The fraction bits that
red descriptors carried forward are gone, since every state handed on is now
one that is also written.

``LINK_DEPTH``. The read took the queue word, or the dequeue write-back of
its own issue cycle. An admission in enqueue cycle 7 at the issue is written
only in the next cycle, and with a win's write-back between, the read gave
the old depth minus one. The read now also takes the word written in the
cycle after its issue. Admissions are written only in phase A, two cycles
after they count, and write-backs in phase B in the cycle in which they
count, so these two cycles hold every change that the macro's read misses.

Link IDs. ``9'(NUM_LINKS)`` is 0 at 512 links, so the ingress took every
descriptor as malformed and the shaper's guard took every link as old. Both
compares are 10 bits wide, as those of the configuration unit were.

The release's testbench, the locked copy with ``bench/testbench.patch``,
adds a case for each fault. Each was run on Release 1.4's RTL and on Release
1.5's in the four-state simulator, and the meter with the ingress compare
alone mended for the shaper's part:

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Case
     - Run
     - Release 1.4's RTL
     - Release 1.5's
   * - a red flow moved to a profile with full bursts, drained, moved to the
       red profile and back; a peak burst lowered to 0 and raised under a
       yellow stream; both rates raised under a red stream; a red stream
       across ten forward ``TIME`` loads, two of which change the flow
       epoch; each at one and at two slots between descriptors
     - ``test=meter``
     - 240 errors, the first ``handle 03c6 (flow 70 link 251 wire 84)
       dropped, model predicts GREEN``
     - pass
   * - ``LINK_DEPTH[257]`` read with its address phase swept across an
       admission and a win's write-back, with 11 and with 1 descriptor held
     - ``test=counters``
     - 6 errors, such as ``LINK_DEPTH[257] reads 10 with its address phase
       6 cycles before an admission, while the link held 11 to 12``
     - pass
   * - the block built at 512 links: a descriptor to each port's first link
       and to link 511, one with the wrong egress port, and two shaped links
       with bursts of 2 and 1
     - ``make links512``
     - 47 errors (every descriptor dropped as malformed); 17 with the
       ingress compare alone mended (``link 0 sent at 803 previous its
       eligible time allows (848)``)
     - pass

Sign-off's bench check ran every run of the release's testbench in
Verilator on Release 1.5's RTL and passed (run 74). One Verilator build took
1,355 s on four jobs, and the twelve runs 20.7 s together, the longest
priority (5.6 s) and wrap (4.1 s).

The config run
--------------

The locked testbench now sends flow 7 in one slot of two through the
config run's profile changes under traffic, with profiles 0 and 2. On the
RTL of Releases 1.1 and 1.4 the run fails in the four-state simulator on
seeds 1 to 5 with 34, 20, 25, 14 and 24 errors. With the mended meter and the
locked bench's model (with only the earlier releases' counter and revision
changes) it still fails, with 21, 18, 19, 16 and 11. The first errors of seed
1 on the mended RTL:

.. code-block:: text

   ERROR cycle 14762: handle 0c58 (flow 7 link 20 wire 64) dropped, model predicts GREEN
   ERROR cycle 14766: handle 0c5a (flow 7 link 20 wire 64) dropped, model predicts GREEN
   ERROR cycle 14768: handle 0c5b (flow 7 link 20 wire 64) dropped, model predicts GREEN

The model meters each descriptor accepted between a write's address phase and
its response with the old value and leaves its verdict unchecked, while the
interface specification lets the block use either value. Three descriptors
of flow 7 were accepted at cycles 14717 to 14721, inside the window of the
``FLOW_PROFILE`` write to profile 0, and the block metered them under profile
0 and passed them, where the model metered them red under profile 2 and
changed nothing. At one in two the flow is bound by its rate (64 bytes every
4 cycles against 4 bytes a cycle), so its levels stay near the cost, and the
first error is the first red after the block's level fell below the cost by
exactly those three debits. A copy of that bench that accepts no descriptor
inside the windows passes seeds 1 to 5 on both the mended and the released
RTL.

The release's testbench follows each meter value written under traffic
from every cycle of the write's access: each alignment of the time base that
still waits for the new value is split at every descriptor whose charge the
write changes, and the copies that agree after the response are merged. With
it the step passes seeds 1 to 5 on Release 1.5's RTL and fails on Release
1.4's, with 19, 12, 23 and 14 errors on seeds 1 to 4 (seed 5 passes), so it
now finds the meter fault that the cut to one descriptor in ten had hidden.
The locked testbench keeps its model, and ``signoff/pending`` lists the
step's failure on the released RTL and on the locked testbench.

The flow
--------

=====  ================================================  ==========  ==========  ============
Run    Change                                            Setup (ns)  Hold (ns)   Cells (um2)
=====  ================================================  ==========  ==========  ============
66     RTL of Releases 1.2 and 1.4, meter as it was      +0.023      +0.103      995,591
67     the three mends                                   +0.002      +0.130      1,000,740
68     synthesis, best of four tries                     +0.013      +0.123      988,758
69     24 spare groups placed by the flow                +0.007      +0.122      990,471
70     every port buffer kept from repair                -0.803 GR   +0.091 GR   1,007,990 GR
71     input ports' nets kept from repair                -0.018      +0.121      991,400
72     inputs' buffers moved to their pins               +0.012      +0.119      994,008
73     clock roots moved to their pins                   -0.036      +0.105      993,828
=====  ================================================  ==========  ==========  ============

The figures are the flow's last extraction (GR: global routes) and its own
count of cell area, without fill, taps and macros. Sign-off's slack check
read +0.252 and +0.116 ns on run 69, +0.241 and +0.120 ns on run 71, +0.249
and +0.082 ns on run 72, and +0.241 and +0.081 ns on run 73.

With the mended meter one try of synthesis came out 11,475 um2 larger than
the same RTL with the old meter, though the meter alone, synthesized by
itself, was 1,650 um2 smaller: the difference lies in how a run at high
effort builds the rest of the block, and it took the layout over the limit of
1,000,000 um2. Synthesis now keeps the best of four tries by its estimate,
3,446,317 um2 with the macros, and the layout returned to 988,758 um2.

The spare groups are those of Release 1.3's ECO, on the same grid, placed at
detailed placement with their gates kept from repair and their tie nets held:
two inverters, two NAND2, two NOR2, an a21oi, an o21ai_0, a mux2, an sdfrtp
and a tie cell each, 264 cells and 1,892 um2. Their map is committed as
``flow/spare_map.tsv``, and sign-off holds it equal. The floorplan check
counted the 24 spare flops as scan flops on no chain, so it now counts them
apart and fails if one is on a chain (``make floorplan-spare-bad``).

Run 69's hand-off views read more hold slack than the block has at ten
``hwdata`` inputs, up to 24 ps at ff_n40C_1v95, against the 10 ps that
``make handoff-compare`` allows:

.. code-block:: text

   FAIL htb_func_ff_n40C_1v95: hwdata[11] reads 0.343 ns of hold slack through the view and 0.319 ns in the block, 0.024 ns optimistic

Timing-driven global placement had put each of them, and ``hresetn`` and
``pause[0]``, on a buffer of its own beside the logic, 210 to 830 um from the
pin, and ``buffer_ports`` kept it, so the port drove a long wire that the view
takes as a lumped load. Keeping every port buffer from repair (run 70) took
setup to -0.803 ns at global routes, since the repairs size those buffers.
Keeping only the input ports' nets (run 71) left the buffers where placement
had put them. In run 72 such a buffer moves to its pin before the repairs,
and the hold differences went under 10 ps, but the views then read 19 ps
more setup slack at every input of ``clk`` at ss_100C_1v60: the tree builder
had placed ``clk``'s root inverter 170 um from its pin. In run 73 both roots
move to their pins after the tree is built, which delays every sink alike,
and the views read at most 4 ps more setup slack than the block and never
more hold slack.

The new tree puts the 440 link registers 205 ps earlier at ss_100C_1v60 and
46 ps earlier at ff_n40C_1v95 than Release 1.4's (3.973 to 3.767 ns, 1.456
to 1.409 ns). The integration notes give the figures that the chip must
balance to and the margins of a chip left balanced to Release 1.4.

Sign-off
--------

Run 74, ``signoff run signoff/htb.toml --record -j 8`` on run 73's layout
(commit ``28b7b49``), gave SIGNOFF PASS with 30 checks, frozen, levels,
faults and record not applicable. Its bench was the release's testbench of
that hour, which differs from the committed one only in how the model
follows writes under traffic.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 320 s
   PASS  bench        16 of 16 items passed, 1107 s
   PASS  slack        42 of 42 items passed, 1251 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1872 s
   SIGNOFF PASS htb: 30 passed; not applicable: frozen, levels, faults, record

============================  ==================  ==================
Figure                        Release 1.4 (63)    Release 1.5 (74)
============================  ==================  ==================
setup, ss_100C_1v60           +0.050 ns           +0.241 ns
hold, ff_n40C_1v95            +0.113 ns           +0.081 ns
cell area                     999,178 um2         993,830 um2
power                         172.7 mW            171.3 mW
synthesis cells               73,609              73,497
wire length                   5.712 m             5.546 m
IR drop                       0.06%               0.061%
coverage                      100% and 100%       100% and 100%
mutants                       28/30, 19/20        28/30, 19/20
============================  ==================  ==================

The project's own checks passed on run 73's layout: scan shift on the nine
chains, with the 24 spare flops off every chain, reset from an unknown state
on the RTL and the netlist, equivalence (EQUIVALENT in 13 s), the floorplan,
the withdrawn macro, the macro input slew (0.347 ns at ss_100C_1v60 against
0.5 ns), the hand-off views and ``make links512``.

Release
-------

Run 75 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``147afdb`` with an empty build folder, 2,113 s on 8 cores. It rebuilt
run 73's final DEF byte for byte (digest
``60b86c1455ef34b572a07077fbefe0c0843035d5680c6c6f8e3ad7d90aae5366``), passed
the project's own checks (equivalence in 10 s) and ``make links512``, and
gave SIGNOFF PASS with 31 checks, the record's 20 figures matched, with the
committed testbench. The hand-off views then passed ``make handoff-check``
and ``make handoff-compare``. CI of the same commit, a fresh clone with an
empty home folder on 7 cores, passed all 19 steps in 1,455 s, with the build
at most 4,146 MB.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS htb: 31 passed; not applicable: frozen, levels, faults

Not checked
-----------

* The mutant draws of ``--seed 2`` and ``--seed 3`` (``signoff run
  signoff/htb.toml --only mutants --seed N`` on this RTL) catch 27 of 30 and
  16 of 20, and 28 of 30 and 15 of 20, as on Release 1.1's RTL. No test was
  added for their survivors, and whether each is one that the project's own
  tests kill was not checked. The age tag, slot reuse and link pacing tests
  passed on this RTL and failed on each of their ten mutants, as they must.
* The locked testbench's config step fails on the mended RTL with the
  locked model, for the cause above. That failure is the bench's and stays
  listed.
* The ECO and metal stages were not run on this layout, and Releases 1.2 to
  1.4 were not rebuilt.
* The epoch case uses bursts of 940 bytes, not the 1,000 of the fault's
  first description: with 1,000 the slow refill reaches one frame inside a
  ``TIME`` load's window, where the model cannot tell which time base
  metered it. Frames accepted inside write and load windows are made larger
  than the bursts, so they are red either way.
* The ``LINK_DEPTH`` case counts its leads from the cycle in which the bench
  drives ``htrans``, so the failing reads show as 6 and 7 cycles before the
  admission, where the fault's description counts 1 to 3 core cycles from the
  address phase.
* The release's model needs its own ``TIME`` load under traffic, because the
  locked model's load first advances each alignment to its landing cycle,
  behind descriptors metered during the access. It holds as long as no epoch
  boundary falls inside the access.
* The locked ``reset_both`` run reads ``LINK_DEPTH[5]`` while queued traffic
  still runs after the resets. An intermediate version of the release's
  testbench that moved write timing by a cycle failed seed 3 there with the
  block right, so a later change of write timing can expose it again.
* With the release's testbench the config step fails on four of five seeds
  on Release 1.4's RTL, not on all five, and the meter run catches the fault
  on every seed.
