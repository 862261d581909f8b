module htb_ingress #(
  parameter int NUM_LINKS = 384
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              enq_valid,
  output logic              enq_ready,
  input  logic [63:0]       enq_data,

  input  logic [2:0]        release_used,
  input  logic              enqueue_hold,
  input  logic [7:0]        link_overhead,

  output logic              phase_a,
  output logic              sweep_active,
  output logic [7:0]        sweep_row,
  output logic              init_done,

  output logic [9:1]        stage_valid,
  output logic [9:1]        stage_metered,
  output logic [9:1][8:0]   stage_flow,
  output logic [9:1][8:0]   stage_link,
  output logic [9:1][15:0]  stage_handle,
  output logic [9:1][13:0]  stage_length,
  output logic [9:1][2:0]   stage_inport,
  output logic [6:4][14:0]  stage_wire,
  output logic              count_accepted
);

  localparam int LINKS_PER_PORT = NUM_LINKS / 8;
  localparam int RELEASE_SLOTS = 5;

  // slot phase and init sweep
  logic [8:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= 1'b1;
      sweep_count <= '0;
    end else begin
      phase_a <= !phase_a;
      if (!sweep_count[8])
        sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweep_active = !sweep_count[8];
  assign sweep_row = sweep_count[7:0];
  assign init_done = sweep_count[8];

  // ready for phase-a cycles only
  // Every descriptor between acceptance and verdict may still be dropped,
  // so each one needs a place in the release queue before the next is taken.
  logic [2:0] in_flight;
  logic       room;
  logic       accept;

  assign in_flight = 3'(stage_valid[1]) + 3'(stage_valid[3]) + 3'(stage_valid[5]);
  assign room = (4'(release_used) + 4'(in_flight)) < 4'(RELEASE_SLOTS);
  assign accept = enq_valid && enq_ready;
  assign count_accepted = stage_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enq_ready <= 1'b0;
    else
      enq_ready <= init_done && !phase_a && room && !enqueue_hold;
  end

  // ingress register
  logic [2:0] egress_port;
  logic [9:2] metered;
  logic       link_checked;

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_handle[1] <= enq_data[15:0];
      stage_length[1] <= enq_data[29:16];
      stage_inport[1] <= enq_data[32:30];
      egress_port <= enq_data[35:33];
      stage_flow[1] <= enq_data[44:36];
      stage_link[1] <= enq_data[53:45];
    end
    stage_handle[9:2] <= stage_handle[8:1];
    stage_length[9:2] <= stage_length[8:1];
    stage_inport[9:2] <= stage_inport[8:1];
    stage_flow[9:2] <= stage_flow[8:1];
    stage_link[9:2] <= stage_link[8:1];
  end

  // descriptor checks
  function automatic logic [2:0] port_of_link(input logic [8:0] link);
    logic [2:0] port;
    port = 3'd0;
    for (int p = 1; p < 8; p++)
      if (link >= 9'(p * LINKS_PER_PORT))
        port = 3'(p);
    return port;
  endfunction

  assign link_checked = (10'(stage_link[1]) < 10'(NUM_LINKS))
                     && (egress_port == port_of_link(stage_link[1]));

  always_ff @(posedge clk) begin
    metered <= {metered[8:2], link_checked};
  end

  assign stage_metered = {metered, link_checked};

  // descriptor pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[8:1], accept};
  end

  // wire size
  // The sum is signed because a negative overhead can take a short frame
  // below zero before the pad to 64 bytes.
  logic signed [15:0] wire_sum;

  assign wire_sum = signed'({2'b00, stage_length[3]}) + 16'sd20
                  + 16'(signed'(link_overhead));

  always_ff @(posedge clk) begin
    if (wire_sum < 16'sd64)
      stage_wire[4] <= 15'd64;
    else
      stage_wire[4] <= wire_sum[14:0];
    stage_wire[6:5] <= stage_wire[5:4];
  end

endmodule
