`timescale 1ns/1ps

module age_tag_tb;

  localparam real CLK_PERIOD_NS = 9.615;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 1000.0;
  localparam int NUM_LINKS = 384;
  localparam int LINKS_PER_PORT = 48;
  localparam int FLOWS = 512;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_TIME = 16'h0008;
  localparam bit [15:0] ADDR_DROP_RED = 16'h0014;

  // link epoch is TIME[20:19]
  localparam bit [31:0] LINK_EPOCH = 32'h0008_0000;
  localparam bit [31:0] LINK_EPOCH_STEPS [3] = '{32'h0008_0100, 32'h0010_0100, 32'h0017_0000};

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
`ifdef STUCK_LINK_TAG
  initial force dut.u_shaper.tag_epoch[`STUCK_LINK_TAG][0] = 1'b1;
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
  int accept_cycle[int];
  int sent_cycle[int];
  bit sent_yellow[int];
  int released_cycle[int];

  always @(negedge clk) begin
    if ($isunknown({enq_ready, rel_valid, deq_valid}) && rst_n === 1'b1)
      fail($sformatf("unknown control output: enq_ready %b rel_valid %b deq_valid %b",
                     enq_ready, rel_valid, deq_valid));
    if (deq_valid === 1'b1) begin
      if ($isunknown(deq_data[54:0]))
        fail($sformatf("unknown output descriptor %h", deq_data));
      else if (sent_cycle.exists(int'(deq_data[15:0])))
        fail($sformatf("handle %04h sent twice", deq_data[15:0]));
      else begin
        sent_cycle[int'(deq_data[15:0])] = cycle;
        sent_yellow[int'(deq_data[15:0])] = deq_data[54];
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
    $display("TAGS FAIL");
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

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    #3.0;
    rst_n = 1'b1;
    wait_core_ready();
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
    @(negedge clk);
    enq_valid = 1'b0;
  endtask

  // links in port-interleaved order, so that every port keeps up with the input
  function automatic int spread_link(input int index);
    return (index % 8) * LINKS_PER_PORT + (index / 8) % LINKS_PER_PORT;
  endfunction

  // every handle accepted in [first, first + count) must leave within limit cycles of it
  task automatic wait_sent(input int first, input int count, input int limit, input string what,
                           output int worst);
    int last;
    int pending;
    last = 0;
    foreach (accept_cycle[handle])
      if (handle >= first && handle < first + count && accept_cycle[handle] > last)
        last = accept_cycle[handle];
    do begin
      @(posedge clk);
      pending = 0;
      for (int handle = first; handle < first + count; handle++)
        if (accept_cycle.exists(handle) && !sent_cycle.exists(handle)
            && !released_cycle.exists(handle))
          pending++;
    end while (pending != 0 && cycle < last + limit);
    worst = 0;
    for (int handle = first; handle < first + count; handle++) begin
      if (!accept_cycle.exists(handle))
        continue;
      if (released_cycle.exists(handle))
        fail($sformatf("%s: handle %04h dropped", what, handle));
      else if (!sent_cycle.exists(handle))
        fail($sformatf("%s: handle %04h, link %0d, not sent %0d cycles after its acceptance", what,
                       handle, spread_link(handle - first), cycle - accept_cycle[handle]));
      else if (sent_cycle[handle] - accept_cycle[handle] > worst)
        worst = sent_cycle[handle] - accept_cycle[handle];
    end
  endtask

  // link epochs
  // Every link sends early in link epoch 0 and idles into late epoch 2, by TIME loads below 2^20
  // cycles that act as idle gaps. The link must be old there. One taken as new reads its empty
  // time, by then 2^20 cycles behind, as about 600,000 cycles ahead and holds its next descriptor.
  localparam int LINK_ROUND = 1024;
  localparam int LINK_LIMIT = 2000;

  task automatic test_link_epoch();
    logic [31:0] now;
    int worst;
    power_on();
    for (int link = 0; link < NUM_LINKS; link++)
      reg_write(16'h2000 + 16'(8 * link), 32'h0000_0100);

    // first descriptor of each link
    for (int index = 0; index < NUM_LINKS; index++)
      send(index, spread_link(index), index % FLOWS, 44);
    wait_sent(0, NUM_LINKS, LINK_LIMIT, "epoch 0", worst);
    repeat (200) @(posedge clk);
    reg_read(ADDR_TIME, now);
    $display("epoch 0: %0d links sent by TIME %0d, worst latency %0d cycles", sent_cycle.size(), now, worst);
    if (now >= LINK_EPOCH / 2)
      fail($sformatf("first round ended late in epoch 0, at TIME %0d", now));

    // idle into late epoch 2
    foreach (LINK_EPOCH_STEPS[step]) begin
      reg_write(ADDR_TIME, LINK_EPOCH_STEPS[step]);
      repeat (20) @(posedge clk);
    end
    reg_read(ADDR_TIME, now);
    $display("idle until TIME %0d, link epoch %0d", now, now[20:19]);

    // two descriptors a link, the second behind the first one's debit
    for (int round = 1; round <= 2; round++) begin
      for (int index = 0; index < NUM_LINKS; index++)
        send(round * LINK_ROUND + index, spread_link(index), index % FLOWS, 44);
      wait_sent(round * LINK_ROUND, NUM_LINKS, LINK_LIMIT, $sformatf("epoch 2, round %0d", round), worst);
      $display("epoch 2, round %0d: worst latency %0d cycles", round, worst);
    end
    reg_read(ADDR_TIME, now);
    if (now[20:19] != 2'd2)
      fail($sformatf("rounds left link epoch 2, TIME %0d", now));
  endtask

  // flow age after a core reset
  // Profile 1 refills 1/256 byte a tick, so only a flow taken as old passes its first 84-byte
  // descriptor. The second reset comes after traffic on every flow to catch old bits that keep
  // their value through a reset.
  localparam int FLOW_ROUND = 1024;
  localparam int FLOW_LIMIT = 2000;

  task automatic configure_flows();
    reg_write(16'h0110, 32'h0000_0010);
    reg_write(16'h0114, 32'h0000_0010);
    reg_write(16'h0118, 32'd1000);
    reg_write(16'h011C, 32'd1000);
    for (int flow = 0; flow < FLOWS; flow++)
      reg_write(16'h1000 + 16'(4 * flow), 32'd1);
  endtask

  task automatic flow_round(input int round);
    logic [31:0] red;
    int worst;
    int yellow;
    configure_flows();
    for (int flow = 0; flow < FLOWS; flow++)
      send(round * FLOW_ROUND + flow, spread_link(flow), flow, 64);
    wait_sent(round * FLOW_ROUND, FLOWS, FLOW_LIMIT, $sformatf("reset %0d", round), worst);
    yellow = 0;
    for (int handle = round * FLOW_ROUND; handle < round * FLOW_ROUND + FLOWS; handle++)
      if (sent_cycle.exists(handle) && sent_yellow[handle])
        yellow++;
    if (yellow != 0)
      fail($sformatf("reset %0d: %0d first descriptors yellow", round, yellow));
    reg_read(ADDR_DROP_RED, red);
    $display("reset %0d: %0d of %0d first descriptors sent green, %0d red, worst latency %0d cycles",
             round, FLOWS - yellow - int'(red), FLOWS, red, worst);
    if (red != 0)
      fail($sformatf("reset %0d: %0d first descriptors red", round, red));
  endtask

  task automatic test_flow_reset();
    power_on();
    flow_round(0);
    core_reset();
    flow_round(1);
  endtask

  // link tags next to a busy neighbor
  // The quiet half of the links sends in epoch 0 only and the busy half in epochs 0 and 1, so
  // every group of 16 links takes tag writes in epoch 1 for links other than its quiet ones. A
  // quiet link must still turn old at the start of epoch 2, and its second descriptor late in
  // epoch 2 must wait only for the first one's debit. The halves swap after a core reset.
  task automatic link_neighbor_half(input int half);
    int worst;
    for (int link = 0; link < NUM_LINKS; link++)
      reg_write(16'h2000 + 16'(8 * link), 32'h0000_0100);
    for (int index = 0; index < NUM_LINKS; index++)
      send(index, spread_link(index), index % FLOWS, 44);
    wait_sent(0, NUM_LINKS, LINK_LIMIT, $sformatf("half %0d, epoch 0", half), worst);

    reg_write(ADDR_TIME, LINK_EPOCH_STEPS[0]);
    repeat (20) @(posedge clk);
    for (int index = 0; index < NUM_LINKS; index++)
      if (spread_link(index) % 2 != half)
        send(LINK_ROUND + index, spread_link(index), index % FLOWS, 44);
    wait_sent(LINK_ROUND, NUM_LINKS, LINK_LIMIT, $sformatf("half %0d, epoch 1", half), worst);

    for (int step = 1; step < 3; step++) begin
      reg_write(ADDR_TIME, LINK_EPOCH_STEPS[step]);
      repeat (20) @(posedge clk);
    end
    for (int round = 2; round <= 3; round++) begin
      for (int index = 0; index < NUM_LINKS; index++)
        if (spread_link(index) % 2 == half)
          send(round * LINK_ROUND + index, spread_link(index), index % FLOWS, 44);
      wait_sent(round * LINK_ROUND, NUM_LINKS, LINK_LIMIT,
                $sformatf("half %0d, epoch 2, round %0d", half, round - 1), worst);
      $display("half %0d: quiet links in epoch 2, round %0d, worst latency %0d cycles", half,
               round - 1, worst);
    end
  endtask

  task automatic test_link_neighbor();
    power_on();
    link_neighbor_half(0);
    accept_cycle.delete();
    sent_cycle.delete();
    released_cycle.delete();
    core_reset();
    link_neighbor_half(1);
  endtask

  // flow tags next to a busy neighbor
  // The same split for flows, whose epoch is TIME[23:22]. A quiet flow empties its 200-byte
  // buckets to 32 bytes in epoch 0. Each epoch load keeps TIME[21:0] just ahead of the quiet
  // flows' stamps, so a quiet flow taken as new in epoch 2 finds under one byte of refill and
  // drops its descriptor as red, where an old one is full and sends it green.
  localparam bit [31:0] FLOW_EPOCH = 32'h0040_0000;
  localparam int FLOW_BURST = 200;

  task automatic flow_neighbor_half(input int half);
    logic [31:0] now;
    logic [31:0] red;
    int worst;
    reg_write(16'h0110, 32'h0000_0010);
    reg_write(16'h0114, 32'h0000_0010);
    reg_write(16'h0118, 32'(FLOW_BURST));
    reg_write(16'h011C, 32'(FLOW_BURST));
    for (int flow = 0; flow < FLOWS; flow++)
      reg_write(16'h1000 + 16'(4 * flow), 32'd1);

    for (int flow = 0; flow < FLOWS; flow++) begin
      send(flow, spread_link(flow), flow, 64);
      if (flow % 2 == half)
        send(FLOW_ROUND + flow, spread_link(flow), flow, 64);
    end
    wait_sent(0, 2 * FLOW_ROUND, FLOW_LIMIT, $sformatf("half %0d, epoch 0", half), worst);
    reg_read(ADDR_TIME, now);

    for (int epoch = 1; epoch <= 2; epoch++) begin
      reg_write(ADDR_TIME, epoch * FLOW_EPOCH + (now & (FLOW_EPOCH - 1)) + 32'h1000);
      repeat (20) @(posedge clk);
      for (int flow = 0; flow < FLOWS; flow++)
        if (flow % 2 != half)
          send((epoch + 1) * FLOW_ROUND + flow, spread_link(flow), flow, 64);
      wait_sent((epoch + 1) * FLOW_ROUND, FLOW_ROUND, FLOW_LIMIT,
                $sformatf("half %0d, epoch %0d", half, epoch), worst);
    end

    for (int flow = 0; flow < FLOWS; flow++)
      if (flow % 2 == half)
        send(4 * FLOW_ROUND + flow, spread_link(flow), flow, 64);
    wait_sent(4 * FLOW_ROUND, FLOW_ROUND, FLOW_LIMIT, $sformatf("half %0d, quiet", half), worst);
    reg_read(ADDR_DROP_RED, red);
    $display("half %0d: quiet flows sent in epoch 2, %0d red", half, red);
    if (red != 0)
      fail($sformatf("half %0d: %0d descriptors red", half, red));
  endtask

  task automatic test_flow_neighbor();
    power_on();
    flow_neighbor_half(0);
    accept_cycle.delete();
    sent_cycle.delete();
    released_cycle.delete();
    core_reset();
    flow_neighbor_half(1);
  endtask

  initial begin
    string test_name;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "link_epoch": test_link_epoch();
      "flow_reset": test_flow_reset();
      "link_neighbor": test_link_neighbor();
      "flow_neighbor": test_flow_neighbor();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    if (errors == 0)
      $display("TAGS PASS");
    else begin
      $display("%0d errors", errors);
      $display("TAGS FAIL");
    end
    $finish;
  end

endmodule
