module htb_timers #(
  parameter int NUM_LINKS = 384
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic [31:0]          now,
  input  logic                 time_load_valid,
  input  logic [31:0]          time_load_value,

  input  logic                 timer_write_valid,
  input  logic [8:0]           timer_write_link,
  input  logic [20:0]          timer_write_time,

  input  logic                 win_valid,
  input  logic [8:0]           win_link,

  input  logic [NUM_LINKS-1:0] link_nonempty,
  output logic [NUM_LINKS-1:0] link_candidate
);

endmodule
