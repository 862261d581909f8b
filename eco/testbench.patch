diff --git a/tb/htb_tb.sv b/tb/htb_tb.sv
index 38c3ad9..25874b5 100644
--- a/tb/htb_tb.sv
+++ b/tb/htb_tb.sv
@@ -147,6 +147,11 @@ module htb_tb;
   longint count_released = 0;
   longint count_malformed = 0;
 
+  // event cycles of each counter at the ports, kept by the counter test
+  bit        log_events = 0;
+  bit [15:0] full_counter = ADDR_DROP_LINK_FULL;
+  longint    event_log[6][$];
+
   // traffic knobs
   int enq_gap_percent = 0;
   int deq_ready_percent = 100;
@@ -221,6 +226,7 @@ module htb_tb;
     outstanding[int'(d.handle)] = d;
     accepted_order.push_back(d);
     count_accepted++;
+    note_event(ADDR_ACCEPTED, cycle);
     if (enq_window_open) begin
       if (enq_first_cycle < 0)
         enq_first_cycle = cycle;
@@ -348,6 +354,10 @@ module htb_tb;
     d.dropped = 1;
     if (!d.malformed)
       d.red = (meters.consensus(d.colors) == RED) || (d.uncertain && !d.full_possible);
+    if (d.malformed)
+      note_event(ADDR_DROP_MALFORMED, d.accept_cycle + 6);
+    else
+      note_event(d.red ? ADDR_DROP_RED : full_counter, d.accept_cycle + 6);
     drop_log.push_back(d);
     settle(d);
     retire(d);
@@ -365,6 +375,7 @@ module htb_tb;
     end
     d = outstanding[int'(handle)];
     count_sent++;
+    note_event(ADDR_SENT, cycle);
     if (d.malformed) begin
       fail($sformatf("malformed descriptor %04h (link %0d egress %0d) was sent", handle, d.link, d.egress));
       retire(d);
@@ -697,7 +708,11 @@ module htb_tb;
   function automatic void note_write(bit [15:0] address, bit [31:0] data);
     if (address == ADDR_TIME)
       meters.load(bus_request_cycle, bus_response_cycle, data);
-    else if (address >= 16'h0100 && address < 16'h0200) begin
+    else if (address >= ADDR_DROP_MALFORMED && address <= ADDR_SENT) begin
+      counter_data[counter_of(address)] = data;
+      counter_request[counter_of(address)] = bus_request_cycle;
+      counter_response[counter_of(address)] = bus_response_cycle;
+    end else if (address >= 16'h0100 && address < 16'h0200) begin
       int p, field;
       p = (address - 16'h0100) / 16;
       field = ((address - 16'h0100) % 16) / 4;
@@ -1775,8 +1790,8 @@ module htb_tb;
     reg_write(addr_priority(num_links), 1, 1);
     reg_write(ADDR_ID, 0, 1);
     reg_write(ADDR_STATUS, 0, 1);
-    reg_write(ADDR_ACCEPTED, 0, 1);
-    reg_write(ADDR_DROP_RED, 0, 1);
+    reg_write(ADDR_ACCEPTED, 0);
+    reg_write(ADDR_DROP_RED, 0);
     bus(0, ADDR_ID, 0, value, error, 3'd0);
     if (!error)
       fail("byte read answered OKAY");
@@ -2390,6 +2405,324 @@ module htb_tb;
     end
   endtask
 
+  // counter writes
+  // A read of a counter is kept with the last write of that counter, and checked once every event up to
+  // the read is known.
+  typedef struct {
+    bit [15:0] address;
+    bit [31:0] data;
+    longint    write_request;
+    longint    write_response;
+    longint    read_request;
+    longint    read_response;
+    bit [31:0] value;
+  } counter_read_t;
+
+  localparam int STREAM_PERIOD = 40;
+  localparam int RED_FLOW = 40;
+
+  bit [31:0]     counter_data[6];
+  longint        counter_request[6];
+  longint        counter_response[6];
+  counter_read_t counter_reads[$];
+
+  function automatic bit [15:0] addr_counter(int c);
+    return 16'(16'h0010 + 4 * c);
+  endfunction
+
+  function automatic int counter_of(bit [15:0] address);
+    return (int'(address) - 16'h0010) / 4;
+  endfunction
+
+  // a whole assignment, since Verilator loses a push onto one queue of an array
+  function automatic void note_event(bit [15:0] address, longint event_cycle);
+    int c;
+    c = counter_of(address);
+    if (log_events)
+      event_log[c] = {event_log[c], event_cycle};
+  endfunction
+
+  function automatic longint events_in(int c, longint from, longint to);
+    longint n;
+    n = 0;
+    for (int i = 0; i < event_log[c].size(); i++)
+      if (event_log[c][i] >= from && event_log[c][i] <= to)
+        n++;
+    return n;
+  endfunction
+
+  // every counter from the release of the last core reset
+  function automatic void log_counters();
+    log_events = 1;
+    counter_reads.delete();
+    for (int c = 0; c < 6; c++) begin
+      event_log[c].delete();
+      counter_data[c] = 0;
+      counter_request[c] = core_release_cycle;
+      counter_response[c] = core_release_cycle;
+    end
+  endfunction
+
+  task automatic counter_read(bit [15:0] address);
+    counter_read_t r;
+    int c;
+    c = counter_of(address);
+    reg_read(address, r.value);
+    if (bus_aborted)
+      return;
+    r.address = address;
+    r.data = counter_data[c];
+    r.write_request = counter_request[c];
+    r.write_response = counter_response[c];
+    r.read_request = bus_request_cycle;
+    r.read_response = bus_response_cycle;
+    counter_reads.push_back(r);
+  endtask
+
+  // A read gives the written data plus at least the events from the write's response to the read's
+  // address phase, and at most those from the write's address phase to the read's response. The cycles
+  // are the monitor's, widened for the edges of hclk.
+  function automatic void check_counter_reads();
+    foreach (counter_reads[i]) begin
+      counter_read_t r;
+      longint low, high;
+      bit [31:0] counted;
+      int c;
+      r = counter_reads[i];
+      c = counter_of(r.address);
+      low = events_in(c, r.write_response + 2, r.read_request - 3);
+      high = events_in(c, r.write_request - 3, r.read_response + 2);
+      counted = r.value - r.data;
+      if (counted < low || counted > high)
+        fail($sformatf("counter %04h reads %08h, written %08h in cycles %0d to %0d, read in %0d to %0d: %0d on top, expected %0d to %0d",
+                       r.address, r.value, r.data, r.write_request, r.write_response, r.read_request,
+                       r.read_response, counted, low, high));
+    end
+    counter_reads.delete();
+  endfunction
+
+  task automatic read_all_counters();
+    for (int c = 0; c < 6; c++)
+      counter_read(addr_counter(c));
+  endtask
+
+  // kinds: 0 sent, 1 malformed, 2 red, 3 to the full link, 4 to any link
+  int full_link = -1;
+
+  function automatic htb_descriptor stream_descriptor(int kind);
+    case (kind)
+      1: return make($urandom_range(511, 300), $urandom_range(511, num_links), 64);
+      2: return make(RED_FLOW, random_link($urandom_range(7)), 64);
+      3: return make($urandom_range(511, 300), full_link, 64);
+      default: return make($urandom_range(511, 300), random_link($urandom_range(7)), 64);
+    endcase
+  endfunction
+
+  // One descriptor every STREAM_PERIOD cycles, longer than a write and a read, so that at most one event
+  // falls in their window. Each step starts the write one cycle later against the stream, over two
+  // periods, and reads the counter back.
+  task automatic sweep_counter(bit [15:0] address, int kind);
+    bit streaming;
+    longint first;
+    streaming = 1;
+    first = cycle;
+    fork
+      while (streaming) begin
+        send(stream_descriptor(kind));
+        wait_cycles(STREAM_PERIOD);
+      end
+      begin
+        for (int step = 0; step < 2 * STREAM_PERIOD; step++) begin
+          do
+            wait_cycles(1);
+          while ((cycle - first) % STREAM_PERIOD != step % STREAM_PERIOD);
+          reg_write(address, $urandom);
+          counter_read(address);
+        end
+        streaming = 0;
+      end
+    join
+    wait_sent();
+  endtask
+
+  // one event on a counter written with all ones
+  task automatic wrap_counter(bit [15:0] address, int kind);
+    reg_write(address, 32'hFFFF_FFFF);
+    reg_check(address, 32'hFFFF_FFFF);
+    send(stream_descriptor(kind));
+    wait_sent();
+    wait_cycles(20);
+    reg_check(address, 0);
+  endtask
+
+  task automatic test_counters();
+    bit [31:0] value, data;
+    bit error;
+    power_on();
+    log_counters();
+    set_profile(2, 0, 0, 0, 0);
+    reg_write(addr_flow_profile(RED_FLOW), 2);
+
+    // read-only and unmapped neighbours
+    reg_write(ADDR_ID, 32'hFFFF_FFFF, 1);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
+    reg_write(16'h000C, 32'hFFFF_FFFF, 1);
+    reg_write(16'h0028, 32'hFFFF_FFFF, 1);
+    reg_check(ADDR_ID, ID_VALUE);
+    reg_check(ADDR_STATUS, {7'd0, 9'(num_links), 15'd0, 1'b1}, 32'h01FF_0001);
+    read_all_counters();
+
+    // each counter written and read back, the others kept
+    for (int c = 0; c < 6; c++)
+      reg_write(addr_counter(c), 32'h1111_1111 * (c + 1));
+    for (int c = 0; c < 6; c++)
+      reg_check(addr_counter(c), 32'h1111_1111 * (c + 1));
+    for (int c = 0; c < 6; c++) begin
+      value = $urandom;
+      reg_write(addr_counter(c), value);
+      reg_check(addr_counter(c), value);
+      reg_write(addr_counter(c), ~value);
+      reg_check(addr_counter(c), ~value);
+    end
+    read_all_counters();
+    check_counter_reads();
+
+    // wrap to 0
+    reg_write(ADDR_SENT, 32'hFFFF_FFFF);
+    wrap_counter(ADDR_ACCEPTED, 0);
+    reg_check(ADDR_SENT, 0);
+    wrap_counter(ADDR_DROP_MALFORMED, 1);
+    wrap_counter(ADDR_DROP_RED, 2);
+    read_all_counters();
+    check_counter_reads();
+
+    // drops count in their verdict cycle while their handles wait on the release link
+    rel_hold_low = 1;
+    repeat (12)
+      send(stream_descriptor(2));
+    wait_cycles(200);
+    reg_write(ADDR_DROP_RED, $urandom);
+    counter_read(ADDR_DROP_RED);
+    wait_cycles(40);
+    counter_read(ADDR_DROP_RED);
+    rel_hold_low = 0;
+    drain();
+    counter_read(ADDR_DROP_RED);
+
+    // writes swept against streams of events
+    sweep_counter(ADDR_ACCEPTED, 1);
+    sweep_counter(ADDR_SENT, 0);
+    sweep_counter(ADDR_DROP_MALFORMED, 1);
+    sweep_counter(ADDR_DROP_RED, 2);
+    drain();
+    check_counter_reads();
+
+    // link full, on a paused link that holds its limit
+    full_link = 5 * links_per_port + 9;
+    pause_drive = 8'h20;
+    wait_cycles(4);
+    reg_write(addr_link_depth(full_link), 1);
+    send(stream_descriptor(3));
+    wait_sent();
+    wrap_counter(ADDR_DROP_LINK_FULL, 3);
+    sweep_counter(ADDR_DROP_LINK_FULL, 3);
+    wait_cycles(20);
+    reg_write(addr_link_depth(full_link), 0);
+    pause_drive = 8'h00;
+    drain();
+    check_counter_reads();
+
+    // pool full, with every port paused
+    full_counter = ADDR_DROP_POOL_FULL;
+    pause_drive = 8'hFF;
+    wait_cycles(4);
+    repeat (520)
+      send(stream_descriptor(4));
+    wait_sent();
+    wait_cycles(20);
+    wrap_counter(ADDR_DROP_POOL_FULL, 4);
+    sweep_counter(ADDR_DROP_POOL_FULL, 4);
+    wait_cycles(20);
+    pause_drive = 8'h00;
+    drain();
+    full_counter = ADDR_DROP_LINK_FULL;
+    read_all_counters();
+    check_counter_reads();
+
+    // a write of each counter under the sustained workload
+    set_profile(1, 20'h00800, 20'h01000, 16'd2000, 16'd3000);
+    for (int f = 0; f < 32; f++)
+      reg_write(addr_flow_profile(f), 1);
+    for (int q = 0; q < 8; q++)
+      reg_write(addr_link_depth(q * links_per_port + 3), 2);
+    deq_ready_percent = 92;
+    rel_ready_percent = 92;
+    repeat (1600)
+      send(workload_descriptor());
+    fork
+      while (send_queue.size() > 0) begin
+        wait_cycles($urandom_range(300, 100));
+        pause_drive[$urandom_range(7)] = 1;
+        wait_cycles($urandom_range(60, 10));
+        pause_drive = 0;
+      end
+      for (int i = 0; i < 12; i++) begin
+        wait_cycles($urandom_range(200, 20));
+        reg_write(addr_counter(i % 6), $urandom);
+        counter_read(addr_counter($urandom_range(5)));
+      end
+    join
+    deq_ready_percent = 100;
+    rel_ready_percent = 100;
+    drain();
+    read_all_counters();
+    check_counter_reads();
+    for (int q = 0; q < 8; q++)
+      reg_write(addr_link_depth(q * links_per_port + 3), 0);
+
+    // a write cut by a fabric reset takes effect or leaves the counter
+    for (int round = 0; round < 6; round++) begin
+      value = $urandom;
+      reg_write(ADDR_DROP_POOL_FULL, value);
+      fork
+        bus(1, ADDR_DROP_POOL_FULL, ~value, data, error);
+        begin
+          @(negedge hclk);
+          #(round * 40ns);
+          fabric_reset();
+        end
+      join
+      bus(0, ADDR_DROP_POOL_FULL, 0, data, error, 3'd2, 1);
+      if (error || (data !== value && data !== ~value))
+        fail($sformatf("counter write of %08h over %08h cut by a fabric reset: %s %08h", ~value, value,
+                       error ? "ERROR" : "OKAY", data));
+    end
+
+    // a write cut by a core reset, and a write in the sweep after it, leave the reset value
+    for (int round = 0; round < 6; round++) begin
+      reg_write(ADDR_SENT, 32'h8000_0000 + round);
+      fork
+        bus(1, ADDR_SENT, 32'h5A5A_0000 + round, data, error);
+        begin
+          wait_cycles(4 * round);
+          core_reset();
+        end
+      join
+      reg_write(addr_counter(round), 32'hDEAD_BEEF, 1);
+      wait_core_ready();
+      align_time();
+      log_counters();
+      for (int c = 0; c < 6; c++)
+        reg_check(addr_counter(c), 0);
+    end
+
+    traffic_burst(200);
+    drain();
+    check_counters();
+    read_all_counters();
+    check_counter_reads();
+  endtask
+
   task automatic run_test();
     for (int q = 0; q < 8; q++)
       pause_rise[q] = -1;
@@ -2438,6 +2771,10 @@ module htb_tb;
         watchdog_cycles = 40000;
         test_reset_both();
       end
+      "counters": begin
+        watchdog_cycles = 60000;
+        test_counters();
+      end
       default:
         fail($sformatf("no test named %s", test_name));
     endcase
