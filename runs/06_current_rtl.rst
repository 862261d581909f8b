Current RTL from synthesis to GDS
=================================

The RTL had moved on since the netlist of runs 2 to 8: the macros now carry the plan's
instance names (``u_meter.fm_b0_w0.u_macro`` and so on), and the meter and shaper products
were shortened. ``make all`` rebuilt everything from synthesis to the GDS and the picture in
3 minutes 22 s. The floorplan found all 14 macros by their new names, and the macros' clock pins
lay from 24 ps early to 106 ps late of their registers.

Global routing reported no overflow at any step, and detailed routing was clean in 14 s.
Sign-off's slack and clocks checks passed, but the electrical check did not:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer14411/A 1.545 ns (at most 1.5), rebuffer14412/A 1.545 ns (at most 1.5)
   PASS  slack        42 of 42 items passed

The five pins hang on one net of the scan enable's tree, driven by a ``clkbuf_1`` over 79 fF.
The flow's timer saw that net as constant in both modes, so no report of the flow showed its
slew, and the repair with the case analysis lifted had found it just inside the limit. That
repair now keeps a margin of 10% on slew and capacitance, and the ECO buffered the net.

==============================  ==============  ==============
Figure                          Run 9           Run 10
==============================  ==============  ==============
synthesized cells               73,996          73,996
placed cells, final             86,671          87,088
global route overflow           0               0
router violations               0               0
setup, flow's extraction        +0.165 ns       +0.145 ns
hold, flow's extraction         +0.124 ns       +0.123 ns
setup, sign-off                 +0.367 ns       +0.355 ns
hold, sign-off                  +0.116 ns       +0.117 ns
slew pins over, sign-off        5               0
==============================  ==============  ==============

Run 10 passes sign-off's slack, electrical and clocks checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.615 setup_slack_ns=0.3554 hold_slack_ns=0.11699
            clock_latency_ns=3.608 clock_skew_ns=0.233 port_skew_ns=0.086 clock_slew_ps=132.4

Sign-off's layout checks, DRC and LVS also pass on run 10, with the macros as black boxes
and density not checked:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=6.6434e+06 core_area_um2=6.5317e+06 cell_area_um2=1.0047e+06 wire_length_um=5.4586e+06

The whole flow from synthesis took 2 minutes 53 s on eight cores. The core tree has 3.39 to
3.55 ns of latency and 156 ps of skew by the tree builder's own count, and the fabric tree
1.13 ns and 4 ps. Paths through the macros rest on their typical view, so their slacks are
estimates. IR drop, power and the checks of function, logic and constraints were not run on
this layout.
