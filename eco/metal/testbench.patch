diff --git a/tb/htb_tb.sv b/tb/htb_tb.sv
index 25874b5..3c7051f 100644
--- a/tb/htb_tb.sv
+++ b/tb/htb_tb.sv
@@ -2,7 +2,7 @@ module htb_tb;
 
   import htb_model_pkg::*;
 
-  localparam bit [31:0] ID_VALUE = 32'h4854_4201;
+  localparam bit [31:0] ID_VALUE = 32'h4854_4202;
   localparam int SWEEP_CYCLES = 256;
   localparam real MIN_RESET_NS = 1000.0;
 
@@ -2723,6 +2723,120 @@ module htb_tb;
     check_counter_reads();
   endtask
 
+  // paused bit of STATUS
+  // The pins are kept as the core registers them at each rising edge. The address phase begins at the
+  // rising edge of hclk before the request cycle and the response ends at the one after the response
+  // cycle, so a read may show the pins of any cycle from two before its request cycle to one after its
+  // response cycle.
+  bit [7:0] pause_taken[256];
+  int       status_fixed_reads = 0;
+  int       status_either_reads = 0;
+
+  always @(posedge clk)
+    pause_taken[cycle % 256] <= pause;
+
+  function automatic bit check_status(bit [31:0] value, longint request, longint response);
+    bit seen_low, seen_high;
+    seen_low = 0;
+    seen_high = 0;
+    for (longint c = request - 2; c <= response + 1; c++)
+      if (pause_taken[c % 256] != 0)
+        seen_high = 1;
+      else
+        seen_low = 1;
+    if (value[0] !== 1'b1 || value[25:16] !== 10'(num_links) || (value & ~32'h03FF_0003) != 0)
+      fail($sformatf("STATUS reads %08h", value));
+    if (seen_low && seen_high) begin
+      status_either_reads++;
+      return 0;
+    end
+    status_fixed_reads++;
+    if (value[1] !== seen_high)
+      fail($sformatf("STATUS reads %08h with pause %s from cycle %0d to %0d", value, seen_high ? "high" : "low",
+                     request - 2, response + 1));
+    return 1;
+  endfunction
+
+  // the check waits until the pins of the last cycle of the read are kept
+  task automatic status_read(output bit [31:0] value, output bit fixed);
+    longint request, response;
+    fixed = 0;
+    reg_read(ADDR_STATUS, value);
+    if (bus_aborted)
+      return;
+    request = bus_request_cycle;
+    response = bus_response_cycle;
+    while (cycle <= response + 2)
+      @(negedge clk);
+    fixed = check_status(value, request, response);
+  endtask
+
+  // pause held for the whole read
+  task automatic status_steady(bit [7:0] pins);
+    bit [31:0] value;
+    bit fixed;
+    pause_drive = pins;
+    wait_cycles(6);
+    status_read(value, fixed);
+    if (!fixed)
+      fail($sformatf("pause %02h moved during the read of STATUS", pins));
+    reg_check(ADDR_ID, ID_VALUE);
+  endtask
+
+  // Each step moves the change of pause one cycle later against the read, from well before its address
+  // phase to well after its response, so that every step reads either the old or the new value.
+  task automatic status_across(bit [7:0] old_pins, bit [7:0] new_pins, string name);
+    int old_reads, new_reads, open_reads;
+    bit [31:0] value;
+    bit fixed;
+    old_reads = 0;
+    new_reads = 0;
+    open_reads = 0;
+    for (int delay = 0; delay < 36; delay++) begin
+      pause_drive = old_pins;
+      wait_cycles(4);
+      fork
+        begin
+          wait_cycles(8);
+          status_read(value, fixed);
+        end
+        begin
+          wait_cycles(delay);
+          pause_drive = new_pins;
+        end
+      join
+      if (!fixed)
+        open_reads++;
+      else if (value[1] == (new_pins != 0))
+        new_reads++;
+      else
+        old_reads++;
+    end
+    $display("STATUS with pause %s: %0d old, %0d either, %0d new", name, old_reads, open_reads, new_reads);
+    if (old_reads == 0 || new_reads == 0)
+      fail($sformatf("pause %s never fell outside the read", name));
+    pause_drive = 0;
+    wait_cycles(4);
+  endtask
+
+  task automatic test_status();
+    status_steady(8'h00);
+    for (int q = 0; q < 8; q++)
+      status_steady(8'(1 << q));
+    status_steady(8'hFF);
+    reg_check(addr_port_cost(0), 0);
+    for (int q = 0; q < 8; q++)
+      status_steady(8'hFF ^ 8'(1 << q));
+    status_steady(8'h00);
+
+    status_across(8'h00, 8'h10, "rising");
+    status_across(8'h04, 8'h00, "falling");
+    status_across(8'h00, 8'hFF, "rising on all ports");
+    status_across(8'hFF, 8'h00, "falling on all ports");
+    pause_drive = 0;
+    $display("STATUS reads: %0d fixed, %0d either", status_fixed_reads, status_either_reads);
+  endtask
+
   task automatic run_test();
     for (int q = 0; q < 8; q++)
       pause_rise[q] = -1;
@@ -2750,6 +2864,7 @@ module htb_tb;
       "config": begin
         watchdog_cycles = 60000;
         test_config();
+        test_status();
       end
       "wrap": begin
         watchdog_cycles = 120000;
