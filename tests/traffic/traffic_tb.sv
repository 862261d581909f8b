`timescale 1ns/1ps

module traffic_tb;

  localparam real CLK_PERIOD_NS = 9.615;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 1000.0;
  localparam int NUM_LINKS = 384;
  localparam int LINKS_PER_PORT = 48;
  localparam int SLOTS = 512;
  localparam int WATCHDOG_CYCLES = 100000;

  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_DROP_POOL_FULL = 16'h001C;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        enq_valid = 1'b0;
  wire         enq_ready;
  logic [63:0] enq_data = '0;
  wire         rel_valid;
  logic        rel_ready = 1'b1;
  wire  [15:0] rel_handle;
  wire         deq_valid;
  logic        deq_ready = 1'b1;
  wire  [63:0] deq_data;
  logic [7:0]  pause = '0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [8:0]  scan_out;

  // the only slave on its bus
  assign hready = hreadyout;

  htb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_data   (enq_data),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_handle (rel_handle),
    .deq_valid  (deq_valid),
    .deq_ready  (deq_ready),
    .deq_data   (deq_data),
    .pause      (pause),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // mutant emulation
`ifdef LINK_TIMER_VALID
  initial force dut.u_timers.g_link[`LINK_TIMER_VALID].write_hit =
    dut.u_timers.timer_write_link == 9'(`LINK_TIMER_VALID);
`endif

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // outputs, sampled between edges with both ready inputs held high
  logic [53:0] offered[int];
  int accept_cycle[int];
  int sent_cycle[int];
  int released_cycle[int];

  always @(negedge clk) begin
    if ($isunknown({enq_ready, rel_valid, deq_valid}) && rst_n === 1'b1)
      fail($sformatf("unknown control output: enq_ready %b rel_valid %b deq_valid %b",
                     enq_ready, rel_valid, deq_valid));
    if (deq_valid === 1'b1) begin
      if ($isunknown(deq_data[53:0]))
        fail($sformatf("unknown output descriptor %h", deq_data));
      else if (!offered.exists(int'(deq_data[15:0])))
        fail($sformatf("handle %04h sent but never accepted", deq_data[15:0]));
      else if (sent_cycle.exists(int'(deq_data[15:0])))
        fail($sformatf("handle %04h sent twice", deq_data[15:0]));
      else begin
        sent_cycle[int'(deq_data[15:0])] = cycle;
        if (deq_data[53:0] !== offered[int'(deq_data[15:0])])
          fail($sformatf("handle %04h sent as %h, accepted as %h", deq_data[15:0], deq_data[53:0],
                         offered[int'(deq_data[15:0])]));
      end
    end
    if (rel_valid === 1'b1) begin
      if ($isunknown(rel_handle))
        fail("unknown released handle");
      else
        released_cycle[int'(rel_handle)] = cycle;
    end
  end

  initial begin
    @(posedge rst_n);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    $display("TRAFFIC FAIL");
    $finish;
  end

  // bus accesses, driven between edges and ended by hreadyout
  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                     output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 100);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 100);
    read_data = hrdata;
    error = hresp !== 1'b0 || waited >= 100;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bus(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %04h answered ERROR", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    bus(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of %04h answered ERROR", address));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    int tries;
    tries = 0;
    do begin
      bus(1'b0, ADDR_STATUS, 32'd0, data, error);
      tries++;
    end while ((error || data[0] !== 1'b1) && tries < 100);
    if (tries >= 100)
      fail("core not ready after its reset");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    @(negedge hclk);
    hresetn = 1'b1;
    #3.0;
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // one descriptor, held until the core takes it
  task automatic send(input int handle, input int link, input int flow, input int length);
    @(negedge clk);
    enq_valid = 1'b1;
    enq_data = '0;
    enq_data[15:0] = 16'(handle);
    enq_data[29:16] = 14'(length);
    enq_data[35:33] = 3'(link / LINKS_PER_PORT);
    enq_data[44:36] = 9'(flow);
    enq_data[53:45] = 9'(link);
    while (enq_ready !== 1'b1)
      @(negedge clk);
    accept_cycle[handle] = cycle + 1;
    offered[handle] = enq_data[53:0];
    @(negedge clk);
    enq_valid = 1'b0;
  endtask


  // every handle in the list must leave within limit cycles of the last acceptance
  task automatic wait_sent(input int handles[$], input int limit, input string what);
    int last;
    int pending;
    last = 0;
    foreach (handles[index])
      if (accept_cycle[handles[index]] > last)
        last = accept_cycle[handles[index]];
    do begin
      @(posedge clk);
      pending = 0;
      foreach (handles[index])
        if (!sent_cycle.exists(handles[index]) && !released_cycle.exists(handles[index]))
          pending++;
    end while (pending != 0 && cycle < last + limit);
    foreach (handles[index])
      if (released_cycle.exists(handles[index]))
        fail($sformatf("%s: handle %04h dropped", what, handles[index]));
      else if (!sent_cycle.exists(handles[index]))
        fail($sformatf("%s: handle %04h not sent %0d cycles after the last acceptance", what,
                       handles[index], cycle - last));
  endtask

  // slot reuse
  // Slot i holds descriptor i of a fill from an empty pool, because the free-slot search takes
  // the lowest free slot. Descriptor i goes to port i / 64, so ports 5 to 7 hold slots 320 to 511.
  localparam int POOL_LIMIT = 4000;
  localparam int SPARE_HANDLE = 16'hF000;

  function automatic int pool_link(input int index);
    return (index / 64) * LINKS_PER_PORT + index % LINKS_PER_PORT;
  endfunction

  task automatic fill(input int round, input int first, input int count, output int handles[$]);
    handles = {};
    for (int index = first; index < first + count; index++) begin
      send(round * 1024 + index, pool_link(index), index, 64);
      handles.push_back(round * 1024 + index);
    end
    repeat (20) @(posedge clk);
    foreach (handles[index])
      if (released_cycle.exists(handles[index]))
        fail($sformatf("fill %0d: handle %04h dropped", round, handles[index]));
  endtask

  // with every slot taken, one more descriptor must come back as pool full
  task automatic check_full(input int round, input int drops);
    logic [31:0] pool_full;
    send(SPARE_HANDLE + round, 0, 0, 64);
    repeat (20) @(posedge clk);
    reg_read(ADDR_DROP_POOL_FULL, pool_full);
    $display("fill %0d: %0d descriptors in use, DROP_POOL_FULL %0d", round,
             offered.size() - sent_cycle.size() - released_cycle.size(), pool_full);
    if (!released_cycle.exists(SPARE_HANDLE + round))
      fail($sformatf("fill %0d: a descriptor past a full pool was not dropped", round));
    if (pool_full != 32'(drops))
      fail($sformatf("fill %0d: DROP_POOL_FULL %0d, expected %0d", round, pool_full, drops));
  endtask

  task automatic test_pool_refill();
    int first_fill[$];
    int refill[$];
    int second_fill[$];
    int held;
    power_on();
    pause = 8'hFF;
    repeat (4) @(posedge clk);

    // every slot, then ports 5 to 7 drained and refilled while 0 to 4 hold theirs
    fill(1, 0, SLOTS, first_fill);
    check_full(1, 1);
    pause = 8'h1F;
    wait_sent(first_fill[320:511], POOL_LIMIT, "fill 1, ports 5 to 7");
    held = 0;
    foreach (first_fill[index])
      if (index < 320 && sent_cycle.exists(first_fill[index]))
        held++;
    if (held != 0)
      fail($sformatf("%0d descriptors left on paused ports", held));
    pause = 8'hFF;
    repeat (4) @(posedge clk);
    fill(2, 320, SLOTS - 320, refill);
    check_full(2, 2);

    // everything out, then every slot once more
    pause = 8'h00;
    wait_sent({first_fill, refill}, POOL_LIMIT, "drain");
    pause = 8'hFF;
    repeat (4) @(posedge clk);
    fill(3, 0, SLOTS, second_fill);
    check_full(3, 3);
    pause = 8'h00;
    wait_sent(second_fill, POOL_LIMIT, "fill 3");
    $display("pool: %0d sent, %0d released", sent_cycle.size(), released_cycle.size());
  endtask

  // link pacing
  // Cost 8 cycles a byte and a burst of 256 cycles on one link, with 64-byte descriptors queued
  // back to back. The burst lets the second one leave 256 cycles after the first, and from then
  // on the empty time keeps its fraction, so every later one leaves 512 cycles after the one before.
  localparam int PACE_COUNT = 16;
  localparam int PACE_GAP = 512;
  localparam int PACE_BURST = 256;
  localparam int PACE_LIMIT = PACE_COUNT * PACE_GAP + 2000;
  localparam int PAUSE_PULSES = 32;
  localparam int OUTPUT_LATENCY = 5;

  task automatic test_link_pace();
    int link;
    int handles[$];
    int gap;
    int shortest;
    int longest;
    int released;
    if (!$value$plusargs("link=%d", link))
      link = 142;
    power_on();
    reg_write(16'h2000 + 16'(8 * link), 32'h0001_0800);

    for (int index = 0; index < PACE_COUNT; index++) begin
      send(index, link, index, 44);
      handles.push_back(index);
    end
    wait_sent(handles, PACE_LIMIT, $sformatf("link %0d", link));

    // one slot of jitter, because wins fall in the first cycle of a slot
    // The second descriptor may also lose the few cycles that the timer write and the search
    // take after the time is reached, which later ones make up from the burst.
    shortest = PACE_GAP;
    longest = 0;
    for (int index = 1; index < PACE_COUNT; index++) begin
      if (!sent_cycle.exists(index) || !sent_cycle.exists(index - 1))
        continue;
      gap = sent_cycle[index] - sent_cycle[index - 1];
      if (index == 1 && (gap < PACE_GAP - PACE_BURST || gap > PACE_GAP - PACE_BURST + 8))
        fail($sformatf("link %0d: second descriptor %0d cycles after the first", link, gap));
      if (index > 1 && (gap < PACE_GAP - 2 || gap > PACE_GAP + 2))
        fail($sformatf("link %0d: descriptor %0d sent %0d cycles after the one before", link,
                       index, gap));
      if (index > 1 && gap < shortest)
        shortest = gap;
      if (index > 1 && gap > longest)
        longest = gap;
    end
    $display("link %0d: first gap %0d cycles, then %0d to %0d cycles", link,
             sent_cycle.exists(1) ? sent_cycle[1] - sent_cycle[0] : -1, shortest, longest);

    // A pause high in every second cycle of a slot keeps the port from winning, while the
    // search still names the link in the cycles between wins. The neighbor in the same group
    // of 16 waits on a long debit meanwhile, so the group's eligible flags keep their clock.
    // Once the pause stays low, the link has reached its time and must leave with the output
    // latency.
    repeat (2 * PACE_GAP) @(posedge clk);
    reg_write(16'h2000 + 16'(8 * (link ^ 1)), 32'h0000_FF00);
    send(PACE_COUNT + 1, link ^ 1, 1, 44);
    wait_sent('{PACE_COUNT + 1}, PACE_LIMIT, $sformatf("link %0d", link ^ 1));
    send(PACE_COUNT, link, 0, 44);
    do
      @(negedge clk);
    while (enq_ready !== 1'b1);
    for (int pulse = 0; pulse < PAUSE_PULSES; pulse++) begin
      @(negedge clk);
      pause[link / LINKS_PER_PORT] = 1'b1;
      @(negedge clk);
      pause[link / LINKS_PER_PORT] = 1'b0;
    end
    @(negedge clk);
    released = cycle;
    wait_sent('{PACE_COUNT}, PACE_LIMIT, $sformatf("link %0d after pause", link));
    if (sent_cycle.exists(PACE_COUNT)) begin
      $display("link %0d: sent %0d cycles after the pause fell", link,
               sent_cycle[PACE_COUNT] - released);
      if (sent_cycle[PACE_COUNT] - released > OUTPUT_LATENCY)
        fail($sformatf("link %0d: sent %0d cycles after the pause fell, limit %0d", link,
                       sent_cycle[PACE_COUNT] - released, OUTPUT_LATENCY));
    end
  endtask

  initial begin
    string test_name;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "pool_refill": test_pool_refill();
      "link_pace": test_link_pace();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    if (errors == 0)
      $display("TRAFFIC PASS");
    else begin
      $display("%0d errors", errors);
      $display("TRAFFIC FAIL");
    end
    $finish;
  end

endmodule
