module htb_search #(
  parameter int NUM_LINKS = 384
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [NUM_LINKS-1:0]   link_candidate,
  input  logic [3*NUM_LINKS-1:0] link_priority,
  input  logic [7:0]             pause,
  input  logic [7:0]             port_open,

  output logic                   win_valid,
  output logic [8:0]             win_link,
  output logic [2:0]             win_port,

  output logic [7:0]             port_contending,
  output logic [7:0][8:0]        port_candidate
);

  localparam int PORTS = 8;
  localparam int LINKS_PER_PORT = NUM_LINKS / PORTS;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (LINKS_PER_PORT + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_SLOTS = 8;

  // a winning port sits out until its link is back in the candidate
  // register, after the timer write in cycle 7, the compare in cycle 8 and
  // the search in cycle 9
  localparam int TIMER_WRITE_CYCLE = 7;
  localparam int HOLD_CYCLES = TIMER_WRITE_CYCLE + 2;

  // a key orders links by candidacy, priority and round-robin turn,
  // and the lower key wins, with the lower link on a tie
  typedef struct packed {
    logic       idle;
    logic [2:0] priority_level;
    logic       behind;
  } key_t;

  logic [PORTS-1:0]          pause_held;
  logic [PORTS-1:0]          candidate_valid;
  logic [PORTS-1:0][8:0]     candidate_link;
  logic [PORTS-1:0][5:0]     candidate_offset;
  logic [PORTS-1:0][LINKS_PER_PORT-1:0] ahead_mask;
  logic [PORTS-1:0][3:0]     hold_count;
  logic [PORTS-1:0]          port_ahead;
  logic                      slot_first;

  // pause pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_held <= '0;
    end else begin
      pause_held <= pause;
    end
  end

  // per-port search
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    key_t       group_key [GROUPS];
    logic [8:0] group_link [GROUPS];
    logic [5:0] group_offset [GROUPS];
    logic       best_idle;
    logic [8:0] best_link;
    logic [5:0] best_offset;

    // first level, links within a group of eight
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      key_t       leaf_key [8];
      logic [8:0] leaf_link [8];
      logic [5:0] leaf_offset [8];
      key_t       pair_key [4];
      logic [8:0] pair_link [4];
      logic [5:0] pair_offset [4];
      key_t       quad_key [2];
      logic [8:0] quad_link [2];
      logic [5:0] quad_offset [2];

      for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_leaf
        localparam int OFFSET = group * GROUP_SIZE + slot;
        localparam int LINK = port * LINKS_PER_PORT + OFFSET;

        if (OFFSET < LINKS_PER_PORT) begin : g_link
          assign leaf_key[slot].idle = ~link_candidate[LINK];
          assign leaf_key[slot].priority_level = link_priority[3*LINK +: 3];
          assign leaf_key[slot].behind = ~ahead_mask[port][OFFSET];
        end else begin : g_pad
          assign leaf_key[slot] = '1;
        end
        assign leaf_link[slot] = 9'(LINK);
        assign leaf_offset[slot] = 6'(OFFSET);
      end

      for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic take_right;

        assign take_right = leaf_key[2*pair+1] < leaf_key[2*pair];
        assign pair_key[pair] = take_right ? leaf_key[2*pair+1] : leaf_key[2*pair];
        assign pair_link[pair] = take_right ? leaf_link[2*pair+1] : leaf_link[2*pair];
        assign pair_offset[pair] = take_right ? leaf_offset[2*pair+1] : leaf_offset[2*pair];
      end

      for (genvar quad = 0; quad < 2; quad++) begin : g_quad
        logic take_right;

        assign take_right = pair_key[2*quad+1] < pair_key[2*quad];
        assign quad_key[quad] = take_right ? pair_key[2*quad+1] : pair_key[2*quad];
        assign quad_link[quad] = take_right ? pair_link[2*quad+1] : pair_link[2*quad];
        assign quad_offset[quad] = take_right ? pair_offset[2*quad+1] : pair_offset[2*quad];
      end

      logic take_right;

      assign take_right = quad_key[1] < quad_key[0];
      assign group_key[group] = take_right ? quad_key[1] : quad_key[0];
      assign group_link[group] = take_right ? quad_link[1] : quad_link[0];
      assign group_offset[group] = take_right ? quad_offset[1] : quad_offset[0];
    end

    // second level, across the groups
    key_t       slot_key [GROUP_SLOTS];
    logic [8:0] slot_link [GROUP_SLOTS];
    logic [5:0] slot_offset [GROUP_SLOTS];
    key_t       pair_key [4];
    logic [8:0] pair_link [4];
    logic [5:0] pair_offset [4];
    key_t       quad_key [2];
    logic [8:0] quad_link [2];
    logic [5:0] quad_offset [2];

    for (genvar group = 0; group < GROUP_SLOTS; group++) begin : g_slot
      if (group < GROUPS) begin : g_used
        assign slot_key[group] = group_key[group];
        assign slot_link[group] = group_link[group];
        assign slot_offset[group] = group_offset[group];
      end else begin : g_pad
        assign slot_key[group] = '1;
        assign slot_link[group] = '0;
        assign slot_offset[group] = '0;
      end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic take_right;

      assign take_right = slot_key[2*pair+1] < slot_key[2*pair];
      assign pair_key[pair] = take_right ? slot_key[2*pair+1] : slot_key[2*pair];
      assign pair_link[pair] = take_right ? slot_link[2*pair+1] : slot_link[2*pair];
      assign pair_offset[pair] = take_right ? slot_offset[2*pair+1] : slot_offset[2*pair];
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      logic take_right;

      assign take_right = pair_key[2*quad+1] < pair_key[2*quad];
      assign quad_key[quad] = take_right ? pair_key[2*quad+1] : pair_key[2*quad];
      assign quad_link[quad] = take_right ? pair_link[2*quad+1] : pair_link[2*quad];
      assign quad_offset[quad] = take_right ? pair_offset[2*quad+1] : pair_offset[2*quad];
    end

    logic take_right;

    assign take_right = quad_key[1] < quad_key[0];
    assign best_idle = take_right ? quad_key[1].idle : quad_key[0].idle;
    assign best_link = take_right ? quad_link[1] : quad_link[0];
    assign best_offset = take_right ? quad_offset[1] : quad_offset[0];

    // registered candidate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_valid[port] <= 1'b0;
        candidate_link[port] <= '0;
        candidate_offset[port] <= '0;
      end else begin
        candidate_valid[port] <= ~best_idle;
        candidate_link[port] <= best_link;
        candidate_offset[port] <= best_offset;
      end
    end

    // round-robin turn after the last winner
    // The gate opens in every slot in which the port can win, so that its
    // enable comes from registers through a few gates and not the arbiter.
    logic turn_clk;

    htb_clock_gate u_turn_gate (
      .clk       (clk),
      .enable    (port_contending[port]),
      .scan_en   (scan_en),
      .gated_clk (turn_clk)
    );

    always_ff @(posedge turn_clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_mask[port] <= '1;
      end else if (win_valid && win_port == 3'(port)) begin
        for (int offset = 0; offset < LINKS_PER_PORT; offset++) begin
          ahead_mask[port][offset] <= 6'(offset) > candidate_offset[port];
        end
      end
    end

    // hold-out after a win
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_count[port] <= '0;
      end else if (win_valid && win_port == 3'(port)) begin
        hold_count[port] <= 4'(HOLD_CYCLES);
      end else if (hold_count[port] != '0) begin
        hold_count[port] <= hold_count[port] - 4'd1;
      end
    end
  end

  // port arbiter
  logic [PORTS-1:0] port_ready;
  logic [PORTS-1:0] port_first_pass;
  logic             chosen_found;
  logic [2:0]       chosen_port;

  for (genvar port = 0; port < PORTS; port++) begin : g_ready
    assign port_ready[port] = candidate_valid[port] & ~pause_held[port] & port_open[port] & (hold_count[port] == '0);
  end

  assign port_first_pass = port_ready & port_ahead;
  assign port_contending = port_ready & {PORTS{slot_first}};
  assign port_candidate = candidate_link;

  always_comb begin
    chosen_found = 1'b0;
    chosen_port = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (port_ready[port]) begin
        chosen_found = 1'b1;
        chosen_port = 3'(port);
      end
    end
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (port_first_pass[port]) begin
        chosen_port = 3'(port);
      end
    end
  end

  assign win_valid = chosen_found & slot_first;
  assign win_port = chosen_port;
  assign win_link = candidate_link[chosen_port];

  // wins fall in the first cycle of a slot, and the first slot starts in
  // the first cycle after the core reset's release, as in the rest of the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first <= 1'b1;
    end else begin
      slot_first <= ~slot_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ahead <= '0;
    end else begin
      if (win_valid) begin
        for (int port = 0; port < PORTS; port++) begin
          port_ahead[port] <= 3'(port) > chosen_port;
        end
      end
    end
  end

endmodule
