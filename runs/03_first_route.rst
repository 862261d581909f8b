First routed layout
===================

The first pass through every stage (clock trees, repair, global and detailed routing, fill and
the ECO on extracted parasitics) routed in 20 s with no router violation and gave a GDS. The
flow's own extraction, with the kit's maximum and minimum rules, put setup at +0.118 ns and
hold at +0.102 ns after the ECO. Sign-off's slack, electrical and clocks checks were then run
on it:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 152 pins over; worst u_queue.deq_raw[88]$_DFF_P_/SCE 3.013 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew34262/X 492.8 fF (at most 353.4)
         fail slew/func/tt_025C_1v80: 10 pins over; worst _064622_/B 1.944 ns (at most 1.5)
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.615 setup_slack_ns=0.35388 hold_slack_ns=0.10062

The shift mode failed on the same pins. Sign-off's setup slack (+0.354 ns) was 0.24 ns better
than the flow's own extraction, and its hold slack agreed within 2 ps.

Two causes were found. The scan enable reaches every scan flop, and it is held by case analysis
in both modes (0 in ``func``, 1 in ``shift``). Repair leaves such nets alone, so none of the
flow's reports showed the slew on its buffer tree. One leaf was driven by a ``clkbuf_1``
(``rebuffer7192``) over 690 um of wire to eight loads. Sign-off holds the slew of constant nets,
and every SCE pin of the ``u_queue.deq_raw`` registers was over the limit. The flow now lifts
the case analysis on ``scan_en`` for one ``repair_design`` after the tree, on global routes and
in the ECO.

The other cause was one buffer that the ECO's ``repair_design`` put in the channel between the
link queue and the descriptor store macros. Its net (``net26667``) was routed over 2,808 um to
loads 650 um away, round the port-0 pins that crowd that channel. The next run places the ECO's
cells from a different layout, and that net did not come back.

The sign-off run took 9.6 minutes. Its figures for the second layout are in run 04.
