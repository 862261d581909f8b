Placement timing under the platform's wire values
=================================================

The placement stages estimated wires with ``set_wire_rc -layer met2``, which takes its values
from the technology LEF. The first clock tree trial read the same placed design with the
platform's per-layer values (``setRC.tcl``), which track extraction, and slack fell by more
than 3 ns:

.. code-block:: text

   wire values from the LEF      setup WNS  0.651 ns   u_config.access_read_data[2] D
   platform's layer values        setup WNS -3.064 ns   same endpoint

   _085045_/Y (nand2_1)   0.030 pF  1.103 ns   ->   0.064 pF  1.953 ns

The LEF's values give about half the capacitance of the platform's, so placement and its
repairs had been timed against wires that are too light. The load script now reads the
platform's values for every stage, and it defines both corners and both modes
(``func`` and ``shift``), so repairs see the fast corner and the shift paths too.

Placement was run again with the new load script, on a netlist synthesized again from the
RTL of that time (75,827 cells). Timing-driven placement and ``repair_design`` then worked
against the heavier wires:

===============================  ==========  ==========  =========  ========
Placement                        Cells       Setup WNS   TNS        Hold
===============================  ==========  ==========  =========  ========
before, LEF wire values          81,070      +0.181 ns   0          n/a
same layout, platform values     81,070      -3.064 ns   -279.3 ns  n/a
placed again, platform values    85,265      -0.591 ns   -12.9 ns   +0.001 ns
===============================  ==========  ==========  =========  ========

Clocks are ideal in all three rows, so hold is not meaningful there. The remaining misses are
left to the repair after the clock tree (run 02).
