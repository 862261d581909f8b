Release 1.0 sign-off
====================

Release 1.0 is commit ``a58cc3b``: the RTL frozen at ``d10021f``, the flow
and constraints of record 08, and the testbench with the cases of the design
review's closure findings. A clean clone of that commit with an empty build
folder ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` (run 14). The flow
rebuilt the final DEF of run 13 byte for byte, so the testbench's new cases
are the only change that the run judged beyond record 08.

Before the sign-off command, the same make call built and passed the
project's own checks: scan shift through all nine chains, reset from an
unknown state on the RTL and the synthesized netlist, equivalence of the
final netlist with the RTL, layout targets, the withdrawn macro, the slew at
the macro input pins, and the hand-off views for both modes at both corners,
read back against the port budgets.

The sign-off command then applied the release bars, under which an open item
fails, and passed every check, with the figures of record 08 matched:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 88 s
   PASS  coverage     4 of 4 items passed, 366 s
   PASS  electrical   19 of 19 items passed, 556 s
   PASS  slack        42 of 42 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  lvs          10 of 10 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1856 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS htb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check caught 30 of 30 and 20 of 20, as in record 08. Every other
figure equals record 08: setup +0.456 ns at ss_100C_1v60, hold +0.118 ns at
ff_n40C_1v95, shift setup +6.609 ns, 92,556 cells, 57.7% utilization, DRC
and router violations 0, LVS clean, IR drop 0.06%, 209 mW on the workload.

Not checked by this run: the macros' inside (a black box to DRC and LVS),
density, and the macros' behaviour at the slow and fast corners, for which
the kit has no view. The project lists no fault of its own for the release.
