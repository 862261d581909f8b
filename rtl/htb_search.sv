module htb_search #(
  parameter int NUM_LINKS = 384
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [NUM_LINKS-1:0]   link_candidate,
  input  logic [3*NUM_LINKS-1:0] link_priority,
  input  logic [7:0]             pause,
  input  logic [7:0]             port_open,

  output logic                   win_valid,
  output logic [8:0]             win_link,
  output logic [2:0]             win_port
);

endmodule
