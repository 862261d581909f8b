module htb_queue #(
  parameter int NUM_LINKS = 384
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 phase_a,
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_row,
  input  logic                 init_done,

  input  logic [9:1]           stage_valid,
  input  logic [9:1]           stage_metered,
  input  logic [9:1][8:0]      stage_flow,
  input  logic [9:1][8:0]      stage_link,
  input  logic [9:1][15:0]     stage_handle,
  input  logic [9:1][13:0]     stage_length,
  input  logic [9:1][2:0]      stage_inport,
  input  logic                 red,
  input  logic                 yellow,
  input  logic [7:0]           depth_limit,

  output logic                 drop_valid,
  output logic [15:0]          drop_handle,
  output logic                 count_malformed,
  output logic                 count_red,
  output logic                 count_link_full,
  output logic                 count_pool_full,

  input  logic                 win_valid,
  input  logic [8:0]           win_link,
  input  logic [3:1]           deq_stage_valid,
  input  logic [3:1][8:0]      deq_stage_link,
  output logic [15:0]          deq_handle,
  output logic [13:0]          deq_length,
  output logic [2:0]           deq_inport,
  output logic [8:0]           deq_flow,
  output logic                 deq_color,

  output logic [NUM_LINKS-1:0] link_nonempty,

  output logic                 enqueue_hold,
  input  logic                 cfg_lq_req,
  input  logic [8:0]           cfg_lq_index,
  output logic                 cfg_lq_done,
  output logic [9:0]           cfg_lq_depth
);

  // link queue word
  typedef struct packed {
    logic [9:0] depth;
    logic [8:0] tail;
    logic [8:0] head;
  } queue_word_t;

  // link queue table
  logic [1:0]              lq_rw_enable;
  logic [7:0]              lq_rw_address;
  queue_word_t             lq_write_word;
  logic [1:0]              lq_read_enable;
  logic [7:0]              lq_read_address;
  logic [1:0][31:0]        lq_read_data;

  htb_sram lq_b0 (
    .clk           (clk),
    .rw_enable     (lq_rw_enable[0]),
    .rw_write      (1'b1),
    .rw_mask       (4'hf),
    .rw_address    (lq_rw_address),
    .rw_write_data ({4'd0, lq_write_word}),
    .rw_read_data  (),
    .read_enable   (lq_read_enable[0]),
    .read_address  (lq_read_address),
    .read_data     (lq_read_data[0])
  );

  htb_sram lq_b1 (
    .clk           (clk),
    .rw_enable     (lq_rw_enable[1]),
    .rw_write      (1'b1),
    .rw_mask       (4'hf),
    .rw_address    (lq_rw_address),
    .rw_write_data ({4'd0, lq_write_word}),
    .rw_read_data  (),
    .read_enable   (lq_read_enable[1]),
    .read_address  (lq_read_address),
    .read_data     (lq_read_data[1])
  );

  // descriptor store
  logic [1:0]              ds_rw_enable;
  logic [1:0]              ds_rw_half;
  logic [7:0]              ds_rw_mask;
  logic [7:0]              ds_rw_address;
  logic [63:0]             ds_write_data;
  logic [1:0]              ds_read_enable;
  logic [7:0]              ds_read_address;
  logic [1:0][63:0]        ds_read_data;

  htb_sram ds_b0_w0 (
    .clk           (clk),
    .rw_enable     (ds_rw_enable[0] && ds_rw_half[0]),
    .rw_write      (1'b1),
    .rw_mask       (ds_rw_mask[3:0]),
    .rw_address    (ds_rw_address),
    .rw_write_data (ds_write_data[31:0]),
    .rw_read_data  (),
    .read_enable   (ds_read_enable[0]),
    .read_address  (ds_read_address),
    .read_data     (ds_read_data[0][31:0])
  );

  htb_sram ds_b0_w1 (
    .clk           (clk),
    .rw_enable     (ds_rw_enable[0] && ds_rw_half[1]),
    .rw_write      (1'b1),
    .rw_mask       (ds_rw_mask[7:4]),
    .rw_address    (ds_rw_address),
    .rw_write_data (ds_write_data[63:32]),
    .rw_read_data  (),
    .read_enable   (ds_read_enable[0]),
    .read_address  (ds_read_address),
    .read_data     (ds_read_data[0][63:32])
  );

  htb_sram ds_b1_w0 (
    .clk           (clk),
    .rw_enable     (ds_rw_enable[1] && ds_rw_half[0]),
    .rw_write      (1'b1),
    .rw_mask       (ds_rw_mask[3:0]),
    .rw_address    (ds_rw_address),
    .rw_write_data (ds_write_data[31:0]),
    .rw_read_data  (),
    .read_enable   (ds_read_enable[1]),
    .read_address  (ds_read_address),
    .read_data     (ds_read_data[1][31:0])
  );

  htb_sram ds_b1_w1 (
    .clk           (clk),
    .rw_enable     (ds_rw_enable[1] && ds_rw_half[1]),
    .rw_write      (1'b1),
    .rw_mask       (ds_rw_mask[7:4]),
    .rw_address    (ds_rw_address),
    .rw_write_data (ds_write_data[63:32]),
    .rw_read_data  (),
    .read_enable   (ds_read_enable[1]),
    .read_address  (ds_read_address),
    .read_data     (ds_read_data[1][63:32])
  );

  // Every queue word write is also offered to each request that read the
  // same link earlier and writes it later, so a read-modify-write always
  // starts from the newest word. This covers the same-row read and write
  // on the two ports as well.
  logic                    lq_write_valid;
  logic [8:0]              lq_write_link;

  // free slots
  logic [511:0]            slot_free;
  logic [7:0]              group_found;
  logic [7:0][5:0]         group_first;
  logic                    pool_ok;
  logic [8:0]              free_slot;

  function automatic logic [5:0] first_set(input logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 6; level++)
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | 6'(1 << level));
        found[node] = found[2*node] || found[2*node+1];
      end
    return index[0];
  endfunction

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_found[group] <= |slot_free[64*group +: 64];
      group_first[group] <= first_set(slot_free[64*group +: 64]);
    end
  end

  always_comb begin
    pool_ok = |group_found;
    free_slot = '0;
    for (int group = 7; group >= 0; group--)
      if (group_found[group])
        free_slot = {3'(group), group_first[group]};
  end

  // enqueue cycle 2: raw word and early writes
  logic [1:0][27:0]        enqueue_raw;
  logic                    snoop_valid_2;
  queue_word_t             snoop_word_2;
  logic                    snoop_valid_3;
  queue_word_t             snoop_word_3;

  always_ff @(posedge clk) begin
    enqueue_raw[0] <= lq_read_data[0][27:0];
    enqueue_raw[1] <= lq_read_data[1][27:0];
    snoop_valid_2 <= lq_write_valid && lq_write_link == stage_link[1];
    snoop_word_2 <= lq_write_word;
    if (lq_write_valid && lq_write_link == stage_link[2]) begin
      snoop_valid_3 <= 1'b1;
      snoop_word_3 <= lq_write_word;
    end else begin
      snoop_valid_3 <= snoop_valid_2;
      snoop_word_3 <= snoop_word_2;
    end
  end

  // enqueue cycles 3 to 8: newest word of the link
  queue_word_t             view_3;
  queue_word_t [8:4]       view;

  assign view_3 = snoop_valid_3 ? snoop_word_3 : queue_word_t'(enqueue_raw[stage_link[3][8]]);

  always_ff @(posedge clk) begin
    if (lq_write_valid && lq_write_link == stage_link[3])
      view[4] <= lq_write_word;
    else
      view[4] <= view_3;
    for (int stage = 4; stage < 8; stage++)
      if (lq_write_valid && lq_write_link == stage_link[stage])
        view[stage + 1] <= lq_write_word;
      else
        view[stage + 1] <= view[stage];
  end

  // enqueue cycle 6: verdict
  // The descriptor two ahead writes its queue word in this cycle, so its
  // slot is counted here although the view shows it only from cycle 7.
  logic [8:7] admitted;
  logic       ahead_same_link;
  logic       link_full;
  logic       admit;

  always_ff @(posedge clk) begin
    ahead_same_link <= admitted[7] && stage_link[7] == stage_link[5];
  end

  always_comb begin
    if (depth_limit == 8'd0)
      link_full = 1'b0;
    else if (ahead_same_link)
      link_full = view[6].depth >= 10'(depth_limit) - 10'd1;
    else
      link_full = view[6].depth >= 10'(depth_limit);
  end

  assign admit = stage_valid[6] && stage_metered[6] && !red && !link_full && pool_ok;
  assign drop_valid = stage_valid[6] && !admit;
  assign drop_handle = stage_handle[6];

  assign count_malformed = stage_valid[6] && !stage_metered[6];
  assign count_red = stage_valid[6] && stage_metered[6] && red;
  assign count_link_full = stage_valid[6] && stage_metered[6] && !red && link_full;
  assign count_pool_full = stage_valid[6] && stage_metered[6] && !red && !link_full && !pool_ok;

  always_ff @(posedge clk) begin
    if (stage_valid[6])
      assert (admit != drop_valid);
  end

  logic [8:7][8:0] slot;
  logic            color_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      admitted[8:7] <= '0;
    else
      admitted <= {admitted[7], admit};
  end

  always_ff @(posedge clk) begin
    slot[7] <= free_slot;
    slot[8] <= slot[7];
    color_7 <= yellow;
  end

  // enqueue cycle 8: queue word
  queue_word_t enqueue_word;

  always_comb begin
    enqueue_word.depth = view[8].depth + 10'd1;
    enqueue_word.tail = slot[8];
    enqueue_word.head = (view[8].depth == 10'd0) ? slot[8] : view[8].head;
  end

  // dequeue cycle 0: queue word read
  logic        deq_snoop_1;
  queue_word_t deq_snoop_word_1;

  always_ff @(posedge clk) begin
    deq_snoop_1 <= lq_write_valid && lq_write_link == win_link;
    deq_snoop_word_1 <= lq_write_word;
  end

  // dequeue cycle 1: head pointer to the descriptor store
  // The bank select sits in the read cycle here, because the descriptor
  // read must be issued in the same cycle to meet the output latency.
  queue_word_t deq_word_1;
  queue_word_t deq_word_2;
  queue_word_t deq_word_3;

  assign deq_word_1 = deq_snoop_1 ? deq_snoop_word_1
                                  : queue_word_t'(lq_read_data[deq_stage_link[1][8]][27:0]);

  // dequeue cycle 2: raw descriptor and late writes
  logic [1:0][56:0] deq_raw;
  logic             next_forward;
  logic [8:0]       next_forward_slot;
  logic             next_write;

  always_ff @(posedge clk) begin
    deq_word_2 <= deq_word_1;
    deq_raw[0] <= ds_read_data[0][56:0];
    deq_raw[1] <= ds_read_data[1][56:0];
    if (lq_write_valid && lq_write_link == deq_stage_link[2])
      deq_word_3 <= lq_write_word;
    else
      deq_word_3 <= deq_word_2;
    next_forward <= next_write && view[8].tail == deq_word_2.head;
    next_forward_slot <= slot[8];
  end

  // dequeue cycle 3: descriptor out, queue word write-back, slot freed
  logic [56:0] descriptor;
  logic [8:0]  next_head;
  queue_word_t dequeue_word;

  assign descriptor = deq_raw[deq_word_3.head[8]];
  assign deq_handle = descriptor[15:0];
  assign deq_length = descriptor[29:16];
  assign deq_inport = descriptor[32:30];
  assign deq_flow = descriptor[41:33];
  assign deq_color = descriptor[42];
  assign next_head = next_forward ? next_forward_slot : descriptor[56:48];

  always_comb begin
    dequeue_word.depth = deq_word_3.depth - 10'd1;
    dequeue_word.tail = deq_word_3.tail;
    dequeue_word.head = next_head;
  end

  // link queue port 0: enqueue write in phase a, dequeue write in phase b
  always_comb begin
    lq_rw_enable = '0;
    lq_rw_address = '0;
    lq_write_valid = 1'b0;
    lq_write_link = stage_link[8];
    lq_write_word = enqueue_word;
    if (sweep_active) begin
      lq_rw_enable = 2'b11;
      lq_rw_address = sweep_row;
      lq_write_word = '0;
    end else if (phase_a) begin
      lq_write_valid = admitted[8];
      lq_rw_enable[stage_link[8][8]] = admitted[8];
      lq_rw_address = stage_link[8][7:0];
    end else begin
      lq_write_valid = deq_stage_valid[3];
      lq_write_link = deq_stage_link[3];
      lq_write_word = dequeue_word;
      lq_rw_enable[deq_stage_link[3][8]] = deq_stage_valid[3];
      lq_rw_address = deq_stage_link[3][7:0];
    end
  end

  // link queue port 1: dequeue read in phase a, enqueue or configuration
  // read in phase b
  logic cfg_busy;
  logic cfg_issue;
  logic [2:1] cfg_stage;
  logic cfg_bank;

  assign cfg_issue = cfg_lq_req && !cfg_busy && init_done && !phase_a && !stage_valid[1];
  assign enqueue_hold = cfg_lq_req && !cfg_busy && !cfg_issue;

  always_comb begin
    lq_read_enable = '0;
    if (phase_a) begin
      lq_read_enable[win_link[8]] = win_valid;
      lq_read_address = win_link[7:0];
    end else if (stage_valid[1]) begin
      lq_read_enable[stage_link[1][8]] = stage_metered[1];
      lq_read_address = stage_link[1][7:0];
    end else begin
      lq_read_enable[cfg_lq_index[8]] = cfg_issue;
      lq_read_address = cfg_lq_index[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      cfg_stage <= '0;
    end else begin
      cfg_stage <= {cfg_stage[1], cfg_issue};
      if (cfg_issue)
        cfg_busy <= 1'b1;
      else if (cfg_stage[2])
        cfg_busy <= 1'b0;
    end
  end

  // An admission in enqueue cycle 7 at the issue writes its word only in the next cycle, which
  // the read misses, so that write is snooped too.
  logic       cfg_snoop;
  logic [9:0] cfg_snoop_depth;

  always_ff @(posedge clk) begin
    if (cfg_issue) begin
      cfg_bank <= cfg_lq_index[8];
      cfg_snoop <= lq_write_valid && lq_write_link == cfg_lq_index;
      cfg_snoop_depth <= lq_write_word.depth;
    end else if (cfg_stage[1] && lq_write_valid && lq_write_link == cfg_lq_index) begin
      cfg_snoop <= 1'b1;
      cfg_snoop_depth <= lq_write_word.depth;
    end
  end

  // the raw words of the enqueue read serve the configuration read too
  assign cfg_lq_done = cfg_stage[2];
  assign cfg_lq_depth = cfg_snoop ? cfg_snoop_depth : enqueue_raw[cfg_bank][27:18];

  // descriptor store port 1: dequeue read in phase b
  always_comb begin
    ds_read_enable = '0;
    ds_read_enable[deq_word_1.head[8]] = deq_stage_valid[1];
    ds_read_address = deq_word_1.head[7:0];
  end

  // descriptor store port 0: new descriptor in phase b, next pointer of
  // the old tail in phase a
  assign next_write = admitted[8] && view[8].depth != 10'd0;

  always_comb begin
    ds_rw_enable = '0;
    ds_rw_half = 2'b11;
    ds_rw_mask = 8'h3f;
    ds_rw_address = slot[7][7:0];
    ds_write_data = {21'd0, color_7, stage_flow[7], stage_inport[7],
                     stage_length[7], stage_handle[7]};
    if (phase_a) begin
      ds_rw_enable[view[8].tail[8]] = next_write;
      ds_rw_half = 2'b10;
      ds_rw_mask = 8'hc0;
      ds_rw_address = view[8].tail[7:0];
      ds_write_data = {7'd0, slot[8], 48'd0};
    end else begin
      ds_rw_enable[slot[7][8]] = admitted[7];
    end
  end

  // a new slot is never the head of a list, so its write never meets the
  // dequeue read on one row
  always_ff @(posedge clk) begin
    if (admitted[7] && deq_stage_valid[1])
      assert (slot[7] != deq_word_1.head);
  end

  // slot bitmap, one gate for sixteen slots
  // The gate opens for the slot that an enqueue in cycle 6 would take,
  // whatever its verdict, because the verdict comes too late for a gate.
  // The group registers that search the bitmap stay on the free-running
  // clock, so they follow the reset bitmap from the first cycle after a reset.
  localparam int SLOTS_PER_GATE = 16;
  localparam int SLOT_GATES = 512 / SLOTS_PER_GATE;

  logic                  slot_take;
  logic [SLOT_GATES-1:0] slot_enable;
  logic [SLOT_GATES-1:0] slot_clk;

  assign slot_take = stage_valid[6] && stage_metered[6];

  for (genvar group = 0; group < SLOT_GATES; group++) begin : g_slot_gate
    assign slot_enable[group] = (slot_take && free_slot[8:4] == 5'(group))
                             || (deq_stage_valid[3] && deq_word_3.head[8:4] == 5'(group));

    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[group])
    );
  end

  for (genvar slot_index = 0; slot_index < 512; slot_index++) begin : g_slot
    always_ff @(posedge slot_clk[slot_index / SLOTS_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        slot_free[slot_index] <= 1'b1;
      end else if (deq_stage_valid[3] && deq_word_3.head == 9'(slot_index)) begin
        slot_free[slot_index] <= 1'b1;
      end else if (admit && free_slot == 9'(slot_index)) begin
        slot_free[slot_index] <= 1'b0;
      end
    end
  end

  // backlog flags, set only once both enqueue writes have landed
  localparam int LINKS_PER_GATE = 16;
  localparam int BACKLOG_GATES = (NUM_LINKS + LINKS_PER_GATE - 1) / LINKS_PER_GATE;

  logic [BACKLOG_GATES-1:0] backlog_enable;
  logic [BACKLOG_GATES-1:0] backlog_clk;

  for (genvar group = 0; group < BACKLOG_GATES; group++) begin : g_backlog_gate
    assign backlog_enable[group] = lq_write_valid && lq_write_link[8:4] == 5'(group);

    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (backlog_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (backlog_clk[group])
    );
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_backlog
    always_ff @(posedge backlog_clk[link / LINKS_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        link_nonempty[link] <= 1'b0;
      end else if (lq_write_valid && lq_write_link == 9'(link)) begin
        link_nonempty[link] <= lq_write_word.depth != 10'd0;
      end
    end
  end

endmodule
