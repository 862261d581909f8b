Whole sign-off of run 10
========================

The layout of run 10 (the RTL frozen at ``d10021f``, the flow of ``84ef089``)
was judged by two whole sign-off runs on a copy of its netlist, DEF and GDS
(``signoff run signoff/htb.toml -D build=build/frozen``). A clean checkout of
the later commits rebuilds the same synthesized netlist and the same final DEF
byte for byte, as a CI run from a fresh clone showed.

The first run failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 56 s
         fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": enq_data[54], enq_data[55], enq_data[56], enq_data[57], enq_data[58] and 6 more
   FAIL  crossings    5 of 6 items passed, 182 s
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv
         note: mode shift only shifts scan chains, and was not searched
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for htb: run once with --record, and commit it
   SIGNOFF FAIL htb (not signed off): 27 passed; failed: structure, crossings, record

The eleven unread inputs are the reserved bits 63 to 54 of the input
descriptor and ``htrans[0]``, which the slave does not need because it has no
burst state. Both are now listed under ``[[allow]]`` with that reason. The
configuration had a second reset entry for the ``shift`` mode, which sign-off
does not search, so it matched nothing and was removed. The record of the
figures was then written by the second run with ``--record``.

The second run passed every check that applies, and wrote ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures:

=========================================  ==================
Figure                                     Value
=========================================  ==================
setup slack, func, ss_100C_1v60            +0.355 ns
hold slack, func, ff_n40C_1v95             +0.117 ns
setup slack, shift, ss_100C_1v60           +6.547 ns
clock latency and skew (clk)               3.608 ns, 0.233 ns
port skew, clock slew at typical           0.086 ns, 132 ps
die, core                                  6.643 mm2, 6.532 mm2
placed cells, utilization                  87,088, 57.2%
synthesized cells (registers)              73,982 (18,959)
wire length, vias                          5.46 m, 809,085
router violations, DRC, LVS, antennas      0, 0, clean, 0
power on the workload                      204 mW (112 mW macros)
static IR drop                             0.06% (1.09 mV)
lines, branches, mutants                   100%, 100%, 30 of 30, 20 of 20
bench figures                              2.0, 2.0, 7, 5
=========================================  ==================

Paths through the macros, their power and the IR drop rest on the macro's
typical view and are estimates. DRC took the macros as black boxes and did
not check density. The equivalence of the final netlist with the RTL (check
``rtl``) rests on 20,000 random cycles for 92 of 57,792 compare points in the
meter's refill fractions. The project's own equivalence check proved the
same netlist equal to the RTL with scan held off.

``make signoff`` was then run in a clean clone of ``affeb8c``, whose flow had
been built there by CI. Its own checks passed (scan shift through all nine
chains, reset from an unknown state on the RTL and the synthesized netlist,
equivalence in 13 s, layout targets, withdrawn macro), and the whole sign-off
run ended with the figures of the record matched:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS htb: 30 passed; not applicable: frozen, rebuilt, levels, faults
