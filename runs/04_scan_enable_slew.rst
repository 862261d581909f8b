Scan enable slew
================

The second routed layout repeated the first (run 03) with the scan enable's buffer tree
repaired after the clock tree, on global routes and in the ECO, with its case analysis lifted
for that repair. Global routing ended with 59 tracks of overflow on 56 edges, all with free
tracks, and detailed routing was clean. Sign-off's slack, electrical and clocks checks gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf36937/A 1.511 ns (at most 1.5), _069715_/A1 1.51 ns (at most 1.5)
         fail slew/shift/ss_100C_1v60: 2 pins over; worst antbuf36937/A 1.511 ns (at most 1.5), _069715_/A1 1.51 ns (at most 1.5)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.615 setup_slack_ns=0.30689 hold_slack_ns=0.09755

Every SCE pin now meets the limit. The two pins left over are on one net into an antenna
repeater, 11 ps over. The flow's own extraction had them just under 1.5 ns, since it reads a
little lighter than sign-off's. The ECO's ``repair_design`` now keeps a margin of 5% on slew and
capacitance limits.

=====================================  ===============  ===============
Sign-off (slack, electrical, clocks)   First route      Second route
=====================================  ===============  ===============
setup slack                            +0.354 ns        +0.307 ns
hold slack                             +0.101 ns        +0.098 ns
slew pins over (ss, each mode)         152              2
capacitance pins over                  1                0
clocks                                 pass             pass
=====================================  ===============  ===============
