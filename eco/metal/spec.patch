diff --git a/doc/interface.rst b/doc/interface.rst
index e9e8113..d2ad979 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -533,13 +533,13 @@ and writing them has no effect.
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4854_4201
-     - block identifier
+     - 0x4854_4202
+     - [31:8] block identifier, [7:0] revision
    * - 0x0004
      - ``STATUS``
      - RO
      - 0x0180_0001
-     - [0] core ready, [25:16] ``NUM_LINKS``
+     - [0] core ready, [1] paused, [25:16] ``NUM_LINKS``
    * - 0x0008
      - ``TIME``
      - RW
@@ -636,6 +636,12 @@ priority 0. The counters are 32 bits and wrap. ``TIME`` counts from 0 in the
 first cycle after the core reset synchronizer releases, and a read returns its
 value in the core cycle in which the read is served.
 
+``STATUS[1]`` reads 1 when ``pause`` was high on at least one port in the
+cycle before the core cycle in which the read is served, and 0 otherwise. It
+is thus the pause that the search applies to a win in the serving cycle. The
+reset value of ``STATUS`` assumes every ``pause`` low. The revision in
+``ID[7:0]`` is 0x02 for Release 1.4.
+
 A write of a counter loads it with the written data in the core cycle in which
 the write is served, as a write of ``TIME`` loads the time base, and ends with
 OKAY. An event of that counter in the same core cycle counts on top of the
@@ -750,6 +756,11 @@ the order is free, either result is correct.
    * - A configuration read and traffic
      - ``LINK_DEPTH[25:16]`` is the depth at some cycle between the address
        phase and the response. Counters and ``TIME`` likewise.
+   * - A read of ``STATUS`` and a change of ``pause``
+     - ``STATUS[1]`` gives ``pause`` as it was in one cycle from the cycle
+       before the address phase to the response. A read during which
+       ``pause`` holds over that whole span returns its value. For a change
+       within the span either value is correct.
    * - A counter write and the events of that counter
      - Each event belongs to one cycle of ``clk`` at the ports. A drop counts
        in its verdict cycle, the sixth cycle after the enqueue transfer of its
