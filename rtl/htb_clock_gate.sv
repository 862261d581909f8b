module htb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // the kit cell is instantiated rather than modelled with always_latch,
  // because a behavioural latch gives the gated flops the new enable in
  // the simulator where the cell gives the old one
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
