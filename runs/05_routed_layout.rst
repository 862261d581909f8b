Routed layout without overflow
==============================

Runs 03 and 04 routed clean but left overflow in the global route, up to 94 tracks before
repair. The congestion report put nearly all of it at one corner, where the link queue row, the
lower descriptor store macro and the lower link bucket macro meet (x 2125 to 2220 um,
y 1030 to 1110 um):

.. code-block:: text

   capacity:15 usage:17 congestion:2   (2194.2, 1097.1) (2201.1, 1104.0)
   capacity:22 usage:23 congestion:1   (2132.1, 1055.7) (2139.0, 1062.6)
   capacity:21 usage:22 congestion:1   (2125.2, 1083.3) (2132.1, 1090.2)

The placer had filled the channels beside the link queue row, which no soft blockage covered,
and the layer adjustments held back capacity that the router never lacked (every such edge had
free tracks). The row's blockage now reaches one channel further on each side, and only met1
(0.10) and met2 (0.05) keep capacity back. The first full route then left 2 tracks on one edge,
and the incremental routes after timing and antenna repair ended with none.

The wider blockage cost placement some slack under ideal clocks (-1.431 ns against -0.591 ns),
which the repair after the tree recovered. Sign-off's slack, electrical and clocks checks all
pass on this layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.615 setup_slack_ns=0.30252 hold_slack_ns=0.12791
   SIGNOFF PARTIAL htb (not signed off): 3 passed

=================================  ==============  ==============
Figure                             Run 04          This run
=================================  ==============  ==============
global route overflow, tracks      59              0
router violations                  0               0
detailed routing                   23 s            21 s
setup slack, sign-off              +0.307 ns       +0.303 ns
hold slack, sign-off               +0.098 ns       +0.128 ns
slew pins over                     2               0
clock latency (clk, slow)          n/a             3.81 ns
clock skew, reported               n/a             0.33 ns
port skew                          n/a             0.124 ns
clock slew at typical              n/a             136 ps
cells                              n/a             91,302
utilization                        57%             57%
=================================  ==============  ==============

The tree builder gave the core tree 3.56 to 3.64 ns of latency with 83 ps of skew, and the
macros' clock pins lay from 94 ps early to 118 ps late of the registers on their address and
data pins. The flow's extraction after the ECO read +0.118 ns of setup and +0.132 ns of hold,
so it is 0.18 ns pessimistic on setup against sign-off.

Sign-off's layout checks were then run on the same DEF:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=6.6434e+06 core_area_um2=6.5317e+06 cell_area_um2=1.0187e+06 wire_length_um=5.77e+06
            placed_cells=91302 utilisation_pct=57.4 vias=852484 router_violations=0

The kit's DRC deck passed on the merged GDS in 39 minutes, with the macros taken as black
boxes and density not checked:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2321 s
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
         note: density was not checked

LVS passed too, in 18 minutes, again with the macros as black boxes:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1066 s
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)

Paths through the macros rest on their typical view with a 10% derate, so those slacks are
estimates. The netlist is the one synthesized before run 2, and the flow was run on it from the
floorplan on. IR drop, power and the checks of function, logic and constraints were not run on
this layout, nor was density.
