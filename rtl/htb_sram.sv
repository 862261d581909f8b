module htb_sram (
  input  logic        clk,

  input  logic        rw_enable,
  input  logic        rw_write,
  input  logic [3:0]  rw_mask,
  input  logic [7:0]  rw_address,
  input  logic [31:0] rw_write_data,
  output logic [31:0] rw_read_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // the macro registers its inputs on the rising edge and drives read data
  // after the falling edge, so read data is taken by the next rising edge
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~rw_enable),
    .web0   (~rw_write),
    .wmask0 (rw_mask),
    .addr0  (rw_address),
    .din0   (rw_write_data),
    .dout0  (rw_read_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
