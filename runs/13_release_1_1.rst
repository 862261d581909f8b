Release 1.1 sign-off
====================

Release 1.1 is the RTL with the shared clock gates of record 10, the flow of
record 12 and the hand-off views of record 11, on the outline, pins, straps
and macro places of Release 1.0. Two whole sign-off runs judged it.

Run 22 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` on the build of
commit ``d7ced4a``, which wrote the figures of ``runs/signoff.csv``. Before the
sign-off command, the same make call built and passed the project's own
checks:

.. code-block:: text

   chain 0: 2358 flops, output known after 2358 shifts, 0 of 2869 samples wrong
   chain 8: 92 flops, output known after 92 shifts, 0 of 603 samples wrong
   SCAN PASS
   XPROP PASS                      (RTL, with a core reset while the pool is full)
   XPROP PASS                      (synthesized netlist)
   Verdict: EQUIVALENT (exit 0)    (final netlist against the RTL, 12 s)
   ok   start utilization: 54.6% of 6531696 um2, target 55%
   ok   utilization of 11_eco: 56.0% of 6531696 um2, 57.0% with taps

The withdrawn macro was absent from every netlist, the DEF, the GDS and the
kit copy, and the worst slew at the macro input pins was 0.372 ns at
ss_100C_1v60 and 0.166 ns at ff_n40C_1v95 against 0.5 ns. The sign-off
command then passed every check:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 127 s
   PASS  crossings    5 of 5 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  coverage     4 of 4 items passed, 356 s
   PASS  slack        42 of 42 items passed, 436 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1174 s
   PASS  lvs          10 of 10 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===============================  ==============  ==============
Figure                           Release 1.0     Release 1.1
===============================  ==============  ==============
setup, func, ss_100C_1v60        +0.456 ns       +0.264 ns
hold, ff_n40C_1v95               +0.118 ns       +0.113 ns
setup, shift, ss_100C_1v60       +6.609 ns       +6.206 ns
power on the workload            209.5 mW        172.5 mW
clock, registers, logic          34.1, 40.4,     19.8, 18.1,
                                 22.9 mW         22.5 mW
macros                           112.1 mW        112.1 mW
cell area                        1,034,756 um2   990,357 um2
cells, final                     92,556          88,454
cells, synthesis                 73,982          73,187
wire length                      5.46 m          5.59 m
IR drop                          0.06%           0.06%
mutants caught                   30/30, 20/20    28/30, 19/20
===============================  ==============  ==============

The goals on power (at most 199 mW) and cell area (at most 1,000,000 um2)
pass with 26.5 mW and 9,643 um2 to spare. The draw of mutants is taken from
the RTL, so it changed with the clock gates, and the three survivors are in
the design review.

After the sign-off command, ``make handoff-compare`` wrote the views from the
run's parasitics. The first read-back failed, as it must, because the link
registers' mean clock latency at ss_100C_1v60 had moved from Release 1.0's
3.844 ns to 3.933 ns:

.. code-block:: text

   FAIL htb_func_ss_100C_1v60: the link registers' mean latency 3.933 ns is +0.089 ns off the recorded 3.844 ns

The integration notes now state the change for the chip (3.933 ns at
ss_100C_1v60 and 1.447 ns at ff_n40C_1v95), and the check holds later
layouts to those figures. Run again, every port group met its budget in both
modes at both corners, and no port read more than 7 ps more slack through a
view than in the block.

Release run
-----------

Run 23 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean clone of
commit ``6eeb4b4`` with an empty build folder, on 8 cores in 2,246 s. The flow
rebuilt the synthesized netlist and the final DEF of run 22 byte for byte,
and the project's own checks gave the same lines as above. The sign-off
command applied the release bars, under which an open item fails:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 186 s
   PASS  coverage     4 of 4 items passed, 390 s
   PASS  slack        42 of 42 items passed, 469 s
   PASS  power        4 of 4 items passed, 658 s
   PASS  lvs          10 of 10 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1943 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS htb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views were then written from the run's parasitics, and
``make handoff-check`` and ``make handoff-compare`` passed with the figures of
the integration notes: the link registers at 3.933 ns and 1.447 ns, and no
port more than 7 ps more optimistic through a view than in the block.

After the release commit the scan chain trace of the floorplan check was
taught to follow inverter pairs, which the setup repair at placement now puts
on some scan paths. The check had never run on this layout before the first
CI run of the release commit, where it failed on every core chain although the
scan shift simulation passed on all nine. The reset simulation's waits were
bounded, and the age tag test was added, in the same later commits.

Not checked
-----------

The macros' inside is a black box to DRC and LVS, and their timing, power
and IR figures rest on the typical view. No ``[[fault]]`` of the project's
own is listed.

After the release run the second and third mutant draws were taken on the
same RTL (``signoff run signoff/htb.toml --only mutants --seed 2`` and
``--seed 3``):

.. code-block:: text

   90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The design review lists their survivors, of which the project's own slot
reuse, link pacing and neighbor age tag tests kill seven in emulation.
