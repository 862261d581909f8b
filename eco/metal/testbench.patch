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
 
@@ -2723,6 +2723,68 @@ module htb_tb;
     check_counter_reads();
   endtask
 
+  // STATUS under pause
+  // Revision 0x02 leaves STATUS[1] at 0, so each read of STATUS gives core ready and NUM_LINKS
+  // alone, whatever pause does around it.
+  int status_reads = 0;
+
+  task automatic status_read();
+    bit [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (bus_aborted)
+      return;
+    status_reads++;
+    if (value !== {6'd0, 10'(num_links), 15'd0, 1'b1})
+      fail($sformatf("STATUS reads %08h with pause %02h", value, pause));
+  endtask
+
+  // pause held for the whole read
+  task automatic status_steady(bit [7:0] pins);
+    pause_drive = pins;
+    wait_cycles(6);
+    status_read();
+    reg_check(ADDR_ID, ID_VALUE);
+  endtask
+
+  // Each step moves the change of pause one cycle later against the read, from well before its
+  // address phase to well after its response.
+  task automatic status_across(bit [7:0] old_pins, bit [7:0] new_pins);
+    for (int delay = 0; delay < 36; delay++) begin
+      pause_drive = old_pins;
+      wait_cycles(4);
+      fork
+        begin
+          wait_cycles(8);
+          status_read();
+        end
+        begin
+          wait_cycles(delay);
+          pause_drive = new_pins;
+        end
+      join
+    end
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
+    status_across(8'h00, 8'h10);
+    status_across(8'h04, 8'h00);
+    status_across(8'h00, 8'hFF);
+    status_across(8'hFF, 8'h00);
+    pause_drive = 0;
+    $display("STATUS reads under pause: %0d", status_reads);
+  endtask
+
   task automatic run_test();
     for (int q = 0; q < 8; q++)
       pause_rise[q] = -1;
@@ -2750,6 +2812,7 @@ module htb_tb;
       "config": begin
         watchdog_cycles = 60000;
         test_config();
+        test_status();
       end
       "wrap": begin
         watchdog_cycles = 120000;
