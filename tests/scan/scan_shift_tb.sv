`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED_BITS = 512;
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  wire        enq_ready;
  wire        rel_valid;
  wire [15:0] rel_handle;
  wire        deq_valid;
  wire [63:0] deq_data;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  // shift mode, with both resets held inactive
  htb dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .enq_valid  (1'b0),
    .enq_ready  (enq_ready),
    .enq_data   (64'd0),
    .rel_valid  (rel_valid),
    .rel_ready  (1'b0),
    .rel_handle (rel_handle),
    .deq_valid  (deq_valid),
    .deq_ready  (1'b0),
    .deq_data   (deq_data),
    .pause      (8'd0),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2) hclk = ~hclk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int errors [CHAINS];

  initial begin
    int shifts;
    int failures;

    // expected lengths from the layout's chain order
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 1'b0;
      first_known[chain] = -1;
    end
    shifts = 0;
    foreach (length[chain])
      shifts = (length[chain] > shifts) ? length[chain] : shifts;
    shifts += CHECKED_BITS;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < shifts; bit_index++)
        pattern[chain].push_back(1'($urandom));

    // Inputs change and outputs are sampled on the falling edge, away from the shift edge.
    // Every flop starts unknown, so the output of a chain of n flops stays unknown until
    // n shifts have passed and then repeats the pattern.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int shift = 1; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        logic expected;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed))
          first_known[chain] = shift;
        if (shift < length[chain])
          expected = 1'bx;
        else
          expected = pattern[chain][shift - length[chain]] ^ invert[chain];
        if (shift < length[chain] + CHECKED_BITS && observed !== expected)
          errors[chain]++;
        scan_in[chain] = pattern[chain][shift];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, output known after %0d shifts, %0d of %0d samples wrong",
               chain, length[chain], first_known[chain], errors[chain], length[chain] + CHECKED_BITS - 1);
      if (errors[chain] != 0 || first_known[chain] != length[chain])
        failures++;
    end
    if (failures != 0)
      $error("SCAN FAIL: %0d chains", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
