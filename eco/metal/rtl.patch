diff --git a/rtl/htb.sv b/rtl/htb.sv
index 5f30710..bbd25c1 100644
--- a/rtl/htb.sv
+++ b/rtl/htb.sv
@@ -113,6 +113,7 @@ module htb #(
   logic [9:0]  cfg_lq_depth;
 
   logic        init_done;
+  logic [7:0]  pause_held;
   logic [31:0] now;
   logic        time_load_valid;
   logic [31:0] time_load_value;
@@ -164,6 +165,7 @@ module htb #(
     .cfg_lq_done        (cfg_lq_done),
     .cfg_lq_depth       (cfg_lq_depth),
     .init_done          (init_done),
+    .pause_held         (pause_held),
     .now                (now),
     .time_load_valid    (time_load_valid),
     .time_load_value    (time_load_value),
@@ -222,7 +224,8 @@ module htb #(
     .win_link        (win_link),
     .win_port        (win_port),
     .port_contending (port_contending),
-    .port_candidate  (port_candidate)
+    .port_candidate  (port_candidate),
+    .pause_held      (pause_held)
   );
 
   // enqueue pipeline
diff --git a/rtl/htb_config.sv b/rtl/htb_config.sv
index 3585d1c..5151392 100644
--- a/rtl/htb_config.sv
+++ b/rtl/htb_config.sv
@@ -44,6 +44,7 @@ module htb_config #(
   input  logic [9:0]             cfg_lq_depth,
 
   input  logic                   init_done,
+  input  logic [7:0]             pause_held,
   input  logic [31:0]            now,
   output logic                   time_load_valid,
   output logic [31:0]            time_load_value,
@@ -56,7 +57,7 @@ module htb_config #(
   input  logic                   count_pool_full
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4854_4201;
+  localparam logic [31:0] DESIGN_ID = 32'h4854_4202;
   localparam int PROFILES = 16;
   localparam int PORTS = 8;
   localparam int PRIORITY_GROUPS = NUM_LINKS / 8;
@@ -374,6 +375,7 @@ module htb_config #(
     end
     if (select_status) begin
       read_value[0] = core_ready;
+      read_value[1] = |pause_held;
       read_value[25:16] = 10'(NUM_LINKS);
     end
     if (select_time) begin
diff --git a/rtl/htb_search.sv b/rtl/htb_search.sv
index 96a8ada..8deca22 100644
--- a/rtl/htb_search.sv
+++ b/rtl/htb_search.sv
@@ -15,7 +15,9 @@ module htb_search #(
   output logic [2:0]             win_port,
 
   output logic [7:0]             port_contending,
-  output logic [7:0][8:0]        port_candidate
+  output logic [7:0][8:0]        port_candidate,
+
+  output logic [7:0]             pause_held
 );
 
   localparam int PORTS = 8;
@@ -38,7 +40,6 @@ module htb_search #(
     logic       behind;
   } key_t;
 
-  logic [PORTS-1:0]          pause_held;
   logic [PORTS-1:0]          candidate_valid;
   logic [PORTS-1:0][8:0]     candidate_link;
   logic [PORTS-1:0][5:0]     candidate_offset;
