`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 9.615;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 1000.0;
  localparam int SWEEP_LIMIT = 270;
  localparam int RUN_CYCLES = 400;
  localparam int LINKS_PER_PORT = 48;
  localparam int SLOTS = 512;
  localparam int OVERFLOW = 32;
  localparam int TRAFFIC = 64;
  localparam int DRAIN_CYCLES = 600;
  localparam int SEND_LIMIT = 100;
  localparam bit [31:0] ID_VALUE = 32'h4854_4202;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;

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

  // control outputs
  bit checking = 1'b0;
  int unknown_samples = 0;

  task automatic sample(string clock);
    logic [4:0] control;
    control = {enq_ready, rel_valid, deq_valid, hreadyout, hresp};
    if (checking && $isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("%0t ps, %s: enq_ready %b rel_valid %b deq_valid %b hreadyout %b hresp %b",
                 $realtime, clock, enq_ready, rel_valid, deq_valid, hreadyout, hresp);
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge hclk) sample("hclk");

  // descriptors and handles that leave, counted between edges with both
  // ready inputs held high
  int sent = 0;
  int released = 0;
  int unknown_data = 0;

  always @(negedge clk) begin
    if (deq_valid === 1'b1) begin
      sent++;
      if ($isunknown(deq_data[53:0]))
        unknown_data++;
    end
    if (rel_valid === 1'b1) begin
      released++;
      if ($isunknown(rel_handle))
        unknown_data++;
    end
  end

  // one descriptor, held until the core takes it or for at most SEND_LIMIT cycles
  int refused = 0;

  task automatic send(input int index);
    int link;
    int waited;
    link = (index % 8) * LINKS_PER_PORT + (index / 8) % LINKS_PER_PORT;
    @(negedge clk);
    enq_valid = 1'b1;
    enq_data = '0;
    enq_data[15:0] = 16'(index);
    enq_data[29:16] = 14'd64;
    enq_data[35:33] = 3'(link / LINKS_PER_PORT);
    enq_data[44:36] = 9'(index % SLOTS);
    enq_data[53:45] = 9'(link);
    waited = 0;
    while (enq_ready !== 1'b1 && waited < SEND_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (enq_ready !== 1'b1)
      refused++;
    @(negedge clk);
    enq_valid = 1'b0;
  endtask

  task automatic wait_ready(input int limit, output int cycles);
    cycles = 0;
    while (enq_ready !== 1'b1 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // one read, driven between edges and ended by hreadyout
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 100);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 100);
    data = hrdata;
    error = hresp;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          failures;
    int          sweep_cycles;

    // both resets from an unknown start, for their minimum length
    #(CLK_PERIOD_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS - 1.0);
    checking = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #3.0;
    rst_n = 1'b1;

    // idle through the initialization sweep, with a read that it must refuse
    failures = 0;
    bus_read(16'h0000, data, error);
    if (error !== 1'b1) begin
      $display("read during the sweep: response %b, expected ERROR", error);
      failures++;
    end
    wait_ready(2 * SWEEP_LIMIT, sweep_cycles);
    $display("enq_ready after %0d cycles of clk", sweep_cycles);
    if (sweep_cycles > SWEEP_LIMIT)
      failures++;

    // a read once the slave has seen the sweep end through its synchronizer
    repeat (4) @(posedge hclk);
    bus_read(16'h0000, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      $display("read of ID: response %b, data %h", error, data);
      failures++;
    end
    repeat (RUN_CYCLES - sweep_cycles) @(posedge clk);

    // Every port is paused until the pool is full and the core is reset
    // with it full. Traffic after the reset must then pass, which it cannot
    // if any free-slot register kept the full pool through the reset.
    pause = 8'hFF;
    for (int index = 0; index < SLOTS + OVERFLOW; index++)
      send(index);
    repeat (20) @(posedge clk);
    $display("%0d descriptors sent, %0d dropped with every port paused", sent, released);
    if (sent != 0 || released != OVERFLOW)
      failures++;

    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    #3.0;
    rst_n = 1'b1;
    wait_ready(2 * SWEEP_LIMIT, sweep_cycles);
    if (sweep_cycles > SWEEP_LIMIT)
      failures++;
    pause = 8'h00;
    sent = 0;
    released = 0;
    for (int index = 0; index < TRAFFIC; index++)
      send(SLOTS + OVERFLOW + index);
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("after a core reset with the pool full: %0d of %0d sent, %0d dropped, %0d not taken",
             sent, TRAFFIC, released, refused);
    if (sent != TRAFFIC || released != 0 || unknown_data != 0 || refused != 0)
      failures++;

    $display("%0d samples with an unknown control output", unknown_samples);
    if (unknown_samples != 0 || failures != 0)
      $error("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
