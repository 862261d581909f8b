diff --git a/rtl/htb_config.sv b/rtl/htb_config.sv
index 05455c9..3585d1c 100644
--- a/rtl/htb_config.sv
+++ b/rtl/htb_config.sv
@@ -154,8 +154,8 @@ module htb_config #(
   assign link_field = command_address[2];
   assign select_link = command_address[15:12] == 4'h2 && 32'(link_index) < NUM_LINKS;
 
-  assign read_only = select_id || select_status || select_counter;
-  assign decode_error = !(read_only || select_time || select_profile || select_port || select_priority || select_flow || select_link) || (read_only && command_write);
+  assign read_only = select_id || select_status;
+  assign decode_error = !(read_only || select_counter || select_time || select_profile || select_port || select_priority || select_flow || select_link) || (read_only && command_write);
 
   logic register_write;
 
@@ -297,11 +297,15 @@ module htb_config #(
 
   for (genvar index = 0; index < 6; index++) begin : g_counter
     logic        counter_clk;
+    logic        counter_write;
     logic [31:0] count;
 
+    assign counter_write = register_write && select_counter && command_address[5:2] == 4'(index + 4);
+
+    // a write loads its data, and an event in the same cycle counts on top
     htb_clock_gate u_gate (
       .clk       (clk),
-      .enable    (count_event[index]),
+      .enable    (count_event[index] || counter_write),
       .scan_en   (scan_en),
       .gated_clk (counter_clk)
     );
@@ -310,11 +314,35 @@ module htb_config #(
       if (!rst_n) begin
         count <= '0;
       end else begin
-        count <= count + 32'd1;
+        count <= (counter_write ? command_data : count) + 32'(count_event[index]);
       end
     end
 
     assign counter[index] = count;
+
+    // a served write gives its data plus that cycle's event, an event alone adds one, and
+    // otherwise the count holds
+    // The check waits for the first core reset, because the count is unknown before it.
+    logic        count_reset_seen;
+    logic        count_checked;
+    logic [31:0] count_expected;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        count_reset_seen <= 1'b1;
+      else
+        count_reset_seen <= count_reset_seen;
+    end
+
+    always_ff @(posedge clk) begin
+      count_checked <= rst_n && count_reset_seen;
+      if (counter_write)
+        count_expected <= command_data + 32'(count_event[index]);
+      else
+        count_expected <= count + 32'(count_event[index]);
+      if (rst_n && count_checked)
+        assert (count == count_expected);
+    end
   end
 
   // time base load
