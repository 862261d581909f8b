module htb_config #(
  parameter int NUM_LINKS = 384
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [15:2]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_acknowledge,
  output logic                   access_error,
  output logic [31:0]            access_read_data,
  output logic                   core_ready,

  output logic [16*20-1:0]       profile_cir,
  output logic [16*20-1:0]       profile_pir,
  output logic [16*16-1:0]       profile_cbs,
  output logic [16*16-1:0]       profile_pbs,
  output logic [8*16-1:0]        port_cost,
  output logic [8*8-1:0]         port_burst,
  output logic [3*NUM_LINKS-1:0] link_priority,

  output logic                   cfg_fm_req,
  output logic                   cfg_fm_write,
  output logic [8:0]             cfg_fm_index,
  output logic [63:0]            cfg_fm_wdata,
  output logic [7:0]             cfg_fm_mask,
  input  logic                   cfg_fm_done,
  input  logic [63:0]            cfg_fm_rdata,

  output logic                   cfg_lb_req,
  output logic                   cfg_lb_write,
  output logic [8:0]             cfg_lb_index,
  output logic [63:0]            cfg_lb_wdata,
  output logic [7:0]             cfg_lb_mask,
  input  logic                   cfg_lb_done,
  input  logic [63:0]            cfg_lb_rdata,

  output logic                   cfg_lq_req,
  output logic [8:0]             cfg_lq_index,
  input  logic                   cfg_lq_done,
  input  logic [9:0]             cfg_lq_depth,

  input  logic                   init_done,
  input  logic [31:0]            now,
  output logic                   time_load_valid,
  output logic [31:0]            time_load_value,

  input  logic                   count_accepted,
  input  logic                   count_sent,
  input  logic                   count_malformed,
  input  logic                   count_red,
  input  logic                   count_link_full,
  input  logic                   count_pool_full
);

endmodule
