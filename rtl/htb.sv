module htb #(
  parameter int NUM_LINKS = 384
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_data,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [15:0] rel_handle,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_data,

  input  logic [7:0]  pause,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // core reset
  logic core_rst_n;

  htb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // configuration crossing
  logic        access_request;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        core_ready;

  htb_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_rst_n         (rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready)
  );

  // configuration registers and table access
  logic [16*20-1:0]       profile_cir;
  logic [16*20-1:0]       profile_pir;
  logic [16*16-1:0]       profile_cbs;
  logic [16*16-1:0]       profile_pbs;
  logic [8*16-1:0]        port_cost;
  logic [8*8-1:0]         port_burst;
  logic [3*NUM_LINKS-1:0] link_priority;

  logic        cfg_fm_req;
  logic        cfg_fm_write;
  logic [8:0]  cfg_fm_index;
  logic [63:0] cfg_fm_wdata;
  logic [7:0]  cfg_fm_mask;
  logic        cfg_fm_done;
  logic [63:0] cfg_fm_rdata;
  logic        cfg_lb_req;
  logic        cfg_lb_write;
  logic [8:0]  cfg_lb_index;
  logic [63:0] cfg_lb_wdata;
  logic [7:0]  cfg_lb_mask;
  logic        cfg_lb_done;
  logic [63:0] cfg_lb_rdata;
  logic        cfg_lq_req;
  logic [8:0]  cfg_lq_index;
  logic        cfg_lq_done;
  logic [9:0]  cfg_lq_depth;

  logic        init_done;
  logic [31:0] now;
  logic        time_load_valid;
  logic [31:0] time_load_value;

  logic        count_accepted;
  logic        count_sent;
  logic        count_malformed;
  logic        count_red;
  logic        count_link_full;
  logic        count_pool_full;

  htb_config #(
    .NUM_LINKS (NUM_LINKS)
  ) u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready),
    .profile_cir        (profile_cir),
    .profile_pir        (profile_pir),
    .profile_cbs        (profile_cbs),
    .profile_pbs        (profile_pbs),
    .port_cost          (port_cost),
    .port_burst         (port_burst),
    .link_priority      (link_priority),
    .cfg_fm_req         (cfg_fm_req),
    .cfg_fm_write       (cfg_fm_write),
    .cfg_fm_index       (cfg_fm_index),
    .cfg_fm_wdata       (cfg_fm_wdata),
    .cfg_fm_mask        (cfg_fm_mask),
    .cfg_fm_done        (cfg_fm_done),
    .cfg_fm_rdata       (cfg_fm_rdata),
    .cfg_lb_req         (cfg_lb_req),
    .cfg_lb_write       (cfg_lb_write),
    .cfg_lb_index       (cfg_lb_index),
    .cfg_lb_wdata       (cfg_lb_wdata),
    .cfg_lb_mask        (cfg_lb_mask),
    .cfg_lb_done        (cfg_lb_done),
    .cfg_lb_rdata       (cfg_lb_rdata),
    .cfg_lq_req         (cfg_lq_req),
    .cfg_lq_index       (cfg_lq_index),
    .cfg_lq_done        (cfg_lq_done),
    .cfg_lq_depth       (cfg_lq_depth),
    .init_done          (init_done),
    .now                (now),
    .time_load_valid    (time_load_valid),
    .time_load_value    (time_load_value),
    .count_accepted     (count_accepted),
    .count_sent         (count_sent),
    .count_malformed    (count_malformed),
    .count_red          (count_red),
    .count_link_full    (count_link_full),
    .count_pool_full    (count_pool_full)
  );

  // timers and search
  logic                 timer_write_valid;
  logic [8:0]           timer_write_link;
  logic [20:0]          timer_write_time;
  logic                 win_valid;
  logic [8:0]           win_link;
  logic [2:0]           win_port;
  logic [NUM_LINKS-1:0] link_nonempty;
  logic [NUM_LINKS-1:0] link_candidate;
  logic [7:0]           port_open;
  logic [7:0]           port_contending;
  logic [7:0][8:0]      port_candidate;

  htb_timers #(
    .NUM_LINKS (NUM_LINKS)
  ) u_timers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .time_load_valid   (time_load_valid),
    .time_load_value   (time_load_value),
    .timer_write_valid (timer_write_valid),
    .timer_write_link  (timer_write_link),
    .timer_write_time  (timer_write_time),
    .win_valid         (win_valid),
    .win_link          (win_link),
    .port_contending   (port_contending),
    .port_candidate    (port_candidate),
    .link_nonempty     (link_nonempty),
    .link_candidate    (link_candidate)
  );

  htb_search #(
    .NUM_LINKS (NUM_LINKS)
  ) u_search (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_candidate  (link_candidate),
    .link_priority   (link_priority),
    .pause           (pause),
    .port_open       (port_open),
    .win_valid       (win_valid),
    .win_link        (win_link),
    .win_port        (win_port),
    .port_contending (port_contending),
    .port_candidate  (port_candidate)
  );

  // enqueue pipeline
  logic              phase_a;
  logic              sweep_active;
  logic [7:0]        sweep_row;
  logic [2:0]        release_used;
  logic              enqueue_hold;
  logic              meter_hold;
  logic              shaper_hold;
  logic              queue_hold;
  logic [7:0]        link_overhead;
  logic [7:0]        depth_limit;
  logic [9:1]        stage_valid;
  logic [9:1]        stage_metered;
  logic [9:1][8:0]   stage_flow;
  logic [9:1][8:0]   stage_link;
  logic [9:1][15:0]  stage_handle;
  logic [9:1][13:0]  stage_length;
  logic [9:1][2:0]   stage_inport;
  logic [6:4][14:0]  stage_wire;
  logic              red;
  logic              yellow;
  logic              drop_valid;
  logic [15:0]       drop_handle;

  assign enqueue_hold = meter_hold || shaper_hold || queue_hold;

  htb_ingress #(
    .NUM_LINKS (NUM_LINKS)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .release_used  (release_used),
    .enqueue_hold  (enqueue_hold),
    .link_overhead (link_overhead),
    .phase_a       (phase_a),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .init_done     (init_done),
    .stage_valid   (stage_valid),
    .stage_metered (stage_metered),
    .stage_flow    (stage_flow),
    .stage_link    (stage_link),
    .stage_handle  (stage_handle),
    .stage_length  (stage_length),
    .stage_inport  (stage_inport),
    .stage_wire    (stage_wire),
    .count_accepted (count_accepted)
  );

  htb_meter u_meter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_a       (phase_a),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .init_done     (init_done),
    .now           (now),
    .stage_valid   (stage_valid),
    .stage_metered (stage_metered),
    .stage_flow    (stage_flow),
    .wire_size     (stage_wire[6]),
    .early_wire_size (stage_wire[5]),
    .profile_cir   (profile_cir),
    .profile_pir   (profile_pir),
    .profile_cbs   (profile_cbs),
    .profile_pbs   (profile_pbs),
    .cfg_fm_req    (cfg_fm_req),
    .cfg_fm_write  (cfg_fm_write),
    .cfg_fm_index  (cfg_fm_index),
    .cfg_fm_wdata  (cfg_fm_wdata),
    .cfg_fm_mask   (cfg_fm_mask),
    .cfg_fm_done   (cfg_fm_done),
    .cfg_fm_rdata  (cfg_fm_rdata),
    .enqueue_hold  (meter_hold),
    .red           (red),
    .yellow        (yellow)
  );

  htb_release u_release (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .drop_valid   (drop_valid),
    .drop_handle  (drop_handle),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_handle   (rel_handle),
    .release_used (release_used)
  );

  // queue manager
  logic [7:1]      deq_stage_valid;
  logic [7:1][8:0] deq_stage_link;
  logic [7:1][2:0] deq_stage_port;
  logic [15:0]     deq_handle;
  logic [13:0]     deq_length;
  logic [2:0]      deq_inport;
  logic [8:0]      deq_flow;
  logic            deq_color;

  htb_queue #(
    .NUM_LINKS (NUM_LINKS)
  ) u_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .phase_a         (phase_a),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .init_done       (init_done),
    .stage_valid     (stage_valid),
    .stage_metered   (stage_metered),
    .stage_flow      (stage_flow),
    .stage_link      (stage_link),
    .stage_handle    (stage_handle),
    .stage_length    (stage_length),
    .stage_inport    (stage_inport),
    .red             (red),
    .yellow          (yellow),
    .depth_limit     (depth_limit),
    .drop_valid      (drop_valid),
    .drop_handle     (drop_handle),
    .count_malformed (count_malformed),
    .count_red       (count_red),
    .count_link_full (count_link_full),
    .count_pool_full (count_pool_full),
    .win_valid       (win_valid),
    .win_link        (win_link),
    .deq_stage_valid (deq_stage_valid[3:1]),
    .deq_stage_link  (deq_stage_link[3:1]),
    .deq_handle      (deq_handle),
    .deq_length      (deq_length),
    .deq_inport      (deq_inport),
    .deq_flow        (deq_flow),
    .deq_color       (deq_color),
    .link_nonempty   (link_nonempty),
    .enqueue_hold    (queue_hold),
    .cfg_lq_req      (cfg_lq_req),
    .cfg_lq_index    (cfg_lq_index),
    .cfg_lq_done     (cfg_lq_done),
    .cfg_lq_depth    (cfg_lq_depth)
  );

  // shaper
  logic egress_room;

  htb_shaper #(
    .NUM_LINKS (NUM_LINKS)
  ) u_shaper (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase_a           (phase_a),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .init_done         (init_done),
    .now               (now),
    .enqueue_read      (stage_valid[1] && stage_metered[1]),
    .enqueue_link      (stage_link[1]),
    .enqueue_bank      (stage_link[3][8]),
    .link_overhead     (link_overhead),
    .depth_limit       (depth_limit),
    .enqueue_hold      (shaper_hold),
    .win_valid         (win_valid),
    .win_link          (win_link),
    .win_port          (win_port),
    .deq_stage_valid   (deq_stage_valid),
    .deq_stage_link    (deq_stage_link),
    .deq_stage_port    (deq_stage_port),
    .deq_length        (deq_length),
    .egress_room       (egress_room),
    .port_open         (port_open),
    .timer_write_valid (timer_write_valid),
    .timer_write_link  (timer_write_link),
    .timer_write_time  (timer_write_time),
    .port_cost         (port_cost),
    .port_burst        (port_burst),
    .cfg_lb_req        (cfg_lb_req),
    .cfg_lb_write      (cfg_lb_write),
    .cfg_lb_index      (cfg_lb_index),
    .cfg_lb_wdata      (cfg_lb_wdata),
    .cfg_lb_mask       (cfg_lb_mask),
    .cfg_lb_done       (cfg_lb_done),
    .cfg_lb_rdata      (cfg_lb_rdata)
  );

  // output link
  logic [63:0] deq_descriptor;

  assign deq_descriptor = {9'd0, deq_color, deq_stage_link[3], deq_flow,
                           deq_stage_port[3], deq_inport, deq_length, deq_handle};

  htb_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enter_valid (deq_stage_valid[3]),
    .enter_data  (deq_descriptor),
    .won_pending (deq_stage_valid[2:1]),
    .deq_valid   (deq_valid),
    .deq_ready   (deq_ready),
    .deq_data    (deq_data),
    .room        (egress_room),
    .count_sent  (count_sent)
  );

endmodule
