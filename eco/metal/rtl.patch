--- a/rtl/htb_config.sv
+++ b/rtl/htb_config.sv
@@ -56,7 +56,7 @@
   input  logic                   count_pool_full
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4854_4201;
+  localparam logic [31:0] DESIGN_ID = 32'h4854_4202;
   localparam int PROFILES = 16;
   localparam int PORTS = 8;
   localparam int PRIORITY_GROUPS = NUM_LINKS / 8;
