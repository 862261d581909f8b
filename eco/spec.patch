diff --git a/doc/interface.rst b/doc/interface.rst
index f23b431..0e31737 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -555,32 +555,32 @@ and writing them has no effect.
      - time base in cycles of ``clk``; a write loads it
    * - 0x0010
      - ``DROP_MALFORMED``
-     - RO
+     - RW
      - 0
      - descriptors dropped as malformed
    * - 0x0014
      - ``DROP_RED``
-     - RO
+     - RW
      - 0
      - descriptors dropped as red
    * - 0x0018
      - ``DROP_LINK_FULL``
-     - RO
+     - RW
      - 0
      - descriptors dropped as link full
    * - 0x001C
      - ``DROP_POOL_FULL``
-     - RO
+     - RW
      - 0
      - descriptors dropped as pool full
    * - 0x0020
      - ``ACCEPTED``
-     - RO
+     - RW
      - 0
      - enqueue transfers
    * - 0x0024
      - ``SENT``
-     - RO
+     - RW
      - 0
      - output transfers
    * - 0x0100 + 16p
@@ -644,6 +644,13 @@ priority 0. The counters are 32 bits and wrap. ``TIME`` counts from 0 in the
 first cycle of the first slot after a core reset (see Handshakes), and a read
 returns its value in the core cycle in which the read is served.
 
+A write of a counter loads it with the written data in the core cycle in which
+the write is served, as a write of ``TIME`` loads the time base, and ends with
+OKAY. An event of that counter in the same core cycle counts on top of the
+written value, so the counter then holds the data plus 1, modulo 2^32. No
+event is lost or counted twice. Software can thus zero or preset the
+statistics without a core reset.
+
 Bus responses
 ~~~~~~~~~~~~~
 
@@ -754,6 +761,19 @@ the order is free, either result is correct.
    * - A configuration read and traffic
      - ``LINK_DEPTH[25:16]`` is the depth at some cycle between the address
        phase and the response. Counters and ``TIME`` likewise.
+   * - A counter write and the events of that counter
+     - Each event belongs to one cycle of ``clk`` at the ports. A drop counts
+       in its verdict cycle, the sixth cycle after the enqueue transfer of its
+       descriptor, whatever ``rel_ready`` does, although its handle may leave
+       on ``rel_handle`` much later. ``ACCEPTED`` counts at the enqueue
+       transfer and ``SENT`` at the output transfer. An event before the
+       address phase of the write is overwritten by the written data, and an
+       event after the write's response counts on top of it. For an event in
+       between the order is free. A later read therefore returns the data
+       plus at least the events from the write's response to the read's
+       address phase, and at most those from the write's address phase to the
+       read's response. A write that ends with ERROR leaves the counter and
+       its events as they were.
    * - A change of a link's overhead while it holds descriptors
      - The meter charged each descriptor with the overhead read at its
        acceptance, and the link and port buckets charge it with the overhead
diff --git a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -515,7 +515,7 @@
      - a write of a priority of the group
    * - event counters
      - 6
-     - the event
+     - the event, or a write of the counter
    * - link timers
      - 384
      - a timer write of the link
@@ -563,6 +563,12 @@
 placement, and chain 8 the fabric flops. No chain crosses a domain or ends on
 a synchronizer's first stage.
 
+The layout also holds 24 spare flops, one in each group of spare cells, for
+later fixes in the metal masks alone. They are on no chain and off the clock
+tree. Their clock, data, scan input and scan enable are tied low and their
+reset is held inactive, so they hold no state of the design and take no part
+in scan.
+
 Size
 ----
 
