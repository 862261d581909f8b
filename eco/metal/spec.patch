diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -541,8 +541,8 @@ and writing them has no effect.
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
@@ -644,6 +644,9 @@ priority 0. The counters are 32 bits and wrap. ``TIME`` counts from 0 in the
 first cycle of the first slot after a core reset (see Handshakes), and a read
 returns its value in the core cycle in which the read is served.
 
+The revision in ``ID[7:0]`` is 0x02 for Release 1.4. ``STATUS[1]`` reads 0
+in this revision, whatever ``pause`` is.
+
 A write of a counter loads it with the written data in the core cycle in which
 the write is served, as a write of ``TIME`` loads the time base, and ends with
 OKAY. An event of that counter in the same core cycle counts on top of the
