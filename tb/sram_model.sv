module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  logic        enable0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        enable1;
  logic [7:0]  address1;
  bit          held0;
  bit          held1;

  // unknown in a four-state simulator, random in a two-state one
  function automatic logic [31:0] poison();
    logic [31:0] probe;
    probe = 'x;
    if ($isunknown(probe))
      return probe;
    return $urandom;
  endfunction

  initial begin
    for (int row = 0; row < 256; row++)
      memory[row] = poison();
    dout0 = poison();
    dout1 = poison();
  end

  // inputs registered on the rising edge
  always @(posedge clk0) begin
    enable0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    enable1  <= !csb1;
    address1 <= addr1;
  end

  // write and read after the falling edge
  always @(negedge clk0) begin
    if (enable0 && write0) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask0[lane])
          memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
    end
    if (enable0 && !write0) begin
      dout0 <= memory[address0];
      held0 <= 1'b1;
    end else if (held0) begin
      // the macro keeps read data only until the next rising edge
      dout0 <= poison();
      held0 <= 1'b0;
    end
  end

  // a read of the row that port 0 writes in the same cycle is taken as undefined in every bit,
  // since the macro's own model and datasheet promise nothing for it
  always @(negedge clk1) begin
    if (enable1) begin
      logic [31:0] word;
      word = memory[address1];
      if (enable0 && write0 && address0 == address1)
        word = poison();
      dout1 <= word;
      held1 <= 1'b1;
    end else if (held1) begin
      dout1 <= poison();
      held1 <= 1'b0;
    end
  end

endmodule
