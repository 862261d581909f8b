Global route capacity
=====================

The clock tree and its repair (``cts_repair.tcl``) left setup at +0.385 ns and hold at
+0.101 ns on placement estimates, with the core tree at 3.88 to 3.95 ns of latency and 70 ps
of skew. The macros' clock pins came out within 50 ps early and 175 ps late of the mean of
the registers that launch their addresses and capture their data, so they were left on the
tree that the builder made. Global routing was then tried with three sets of layer
adjustments on this same placement.

With the cuts that served other sky130 blocks (0.45, 0.35, 0.15 and 0.15 on met1 to met4) the
router ended with overflow and had to use closer tracks on met3 and met4:

.. code-block:: text

   GRT-9010 3045 gcell edges exceed the adjusted capacity by 4204 tracks; all have free tracks.
   GRT-9011 Tightest area (2691.0, 1283.4) (2718.6, 1311.0) um: 106% of what detailed routing can fill

The congestion report puts the crowded gcells below the macros' south edges and at the mouths
of the channels round the link bucket group, where the port-0 pins of each macro meet the
logic. Every such edge still had free tracks, so the cuts were too deep rather than the
placement too dense. Smaller cuts took the overflow down:

=========================  ==============  ============  ==============  =========  ========
Adjustment, met1 to met4   Overflow edges  Over, tracks  Setup WNS       Hold       Diodes
=========================  ==============  ============  ==============  =========  ========
0.45 0.35 0.15 0.15        3387            3839          +0.225 ns       +0.114 ns  353
0.30 0.25 0.10 0.10        720             788           -0.101 ns       +0.115 ns  289
0.20 0.15 0.05 0.05        84              88            +0.215 ns       +0.104 ns  267
=========================  ==============  ============  ==============  =========  ========

Figures are after timing repair and antenna repair on the global routes. The third set was
kept, and detailed routing of it finished in 20 s with no violation.

The overflow is against the adjusted capacity only. It is not zero, and a set of still smaller
cuts was not tried.
