module htb_shaper #(
  parameter int NUM_LINKS = 384
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              phase_a,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_row,
  input  logic              init_done,
  input  logic [31:0]       now,

  input  logic              enqueue_read,
  input  logic [8:0]        enqueue_link,
  input  logic              enqueue_bank,
  output logic [7:0]        link_overhead,
  output logic [7:0]        depth_limit,
  output logic              enqueue_hold,

  input  logic              win_valid,
  input  logic [8:0]        win_link,
  input  logic [2:0]        win_port,
  output logic [7:1]        deq_stage_valid,
  output logic [7:1][8:0]   deq_stage_link,
  output logic [7:1][2:0]   deq_stage_port,
  input  logic [13:0]       deq_length,
  input  logic              egress_room,
  output logic [7:0]        port_open,

  output logic              timer_write_valid,
  output logic [8:0]        timer_write_link,
  output logic [20:0]       timer_write_time,

  input  logic [8*16-1:0]   port_cost,
  input  logic [8*8-1:0]    port_burst,

  input  logic              cfg_lb_req,
  input  logic              cfg_lb_write,
  input  logic [8:0]        cfg_lb_index,
  input  logic [63:0]       cfg_lb_wdata,
  input  logic [7:0]        cfg_lb_mask,
  output logic              cfg_lb_done,
  output logic [63:0]       cfg_lb_rdata
);

  // table ports
  logic [1:0]       rw_enable;
  logic [1:0]       rw_half;
  logic             rw_write;
  logic [7:0]       rw_mask;
  logic [7:0]       rw_address;
  logic [63:0]      rw_write_data;
  logic [1:0][63:0] rw_read_data;
  logic [1:0]       read_enable;
  logic [7:0]       read_address;
  logic [1:0][63:0] read_data;

  htb_sram lb_b0_w0 (
    .clk           (clk),
    .rw_enable     (rw_enable[0] && rw_half[0]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[3:0]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[31:0]),
    .rw_read_data  (rw_read_data[0][31:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][31:0])
  );

  htb_sram lb_b0_w1 (
    .clk           (clk),
    .rw_enable     (rw_enable[0] && rw_half[1]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[7:4]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[63:32]),
    .rw_read_data  (rw_read_data[0][63:32]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][63:32])
  );

  htb_sram lb_b1_w0 (
    .clk           (clk),
    .rw_enable     (rw_enable[1] && rw_half[0]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[3:0]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[31:0]),
    .rw_read_data  (rw_read_data[1][31:0]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][31:0])
  );

  htb_sram lb_b1_w1 (
    .clk           (clk),
    .rw_enable     (rw_enable[1] && rw_half[1]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[7:4]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[63:32]),
    .rw_read_data  (rw_read_data[1][63:32]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][63:32])
  );

  // dequeue stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deq_stage_valid <= '0;
    else
      deq_stage_valid <= {deq_stage_valid[6:1], win_valid};
  end

  always_ff @(posedge clk) begin
    deq_stage_link <= {deq_stage_link[6:1], win_link};
    deq_stage_port <= {deq_stage_port[6:1], win_port};
  end

  // port 1: dequeue read in phase a, enqueue read in phase b
  always_comb begin
    read_enable = '0;
    if (phase_a) begin
      read_enable[win_link[8]] = win_valid;
      read_address = win_link[7:0];
    end else begin
      read_enable[enqueue_link[8]] = enqueue_read;
      read_address = enqueue_link[7:0];
    end
  end

  // configuration access on port 0 in phase b
  // A write waits while the enqueue read of the same cycle is on its row,
  // because the macro leaves such a read undefined. The next slot then takes
  // no descriptor, so the write goes out one slot later.
  logic       cfg_busy;
  logic       cfg_ready;
  logic       cfg_meets_read;
  logic       cfg_issue;
  logic [2:1] cfg_stage;

  assign cfg_ready = cfg_lb_req && !cfg_busy && init_done && !phase_a;
  assign cfg_meets_read = cfg_lb_write && enqueue_read && enqueue_link == cfg_lb_index;
  assign cfg_issue = cfg_ready && !cfg_meets_read;
  assign enqueue_hold = cfg_ready && cfg_meets_read;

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

  // port 0: empty time write-back in phase a, configuration in phase b
  // The write-back waits for cycle 6, where it can only meet the dequeue
  // read of another link, since its own link is still in flight.
  logic        writeback;
  logic [23:0] empty_time_6;

  assign writeback = deq_stage_valid[6];

  always_comb begin
    rw_enable = '0;
    rw_half = 2'b11;
    rw_write = 1'b0;
    rw_mask = '0;
    rw_address = '0;
    rw_write_data = '0;
    if (sweep_active) begin
      rw_enable = 2'b11;
      rw_write = 1'b1;
      rw_mask = 8'hff;
      rw_address = sweep_row;
    end else if (phase_a) begin
      rw_enable[deq_stage_link[6][8]] = writeback;
      rw_half = 2'b01;
      rw_write = 1'b1;
      rw_mask = 8'h07;
      rw_address = deq_stage_link[6][7:0];
      rw_write_data = {40'd0, empty_time_6};
    end else begin
      rw_enable[cfg_lb_index[8]] = cfg_issue;
      rw_write = cfg_lb_write;
      rw_mask = cfg_lb_mask;
      rw_address = cfg_lb_index[7:0];
      rw_write_data = cfg_lb_wdata;
    end
  end

  // configuration read data
  logic [1:0][39:0] cfg_raw;
  logic             cfg_bank;

  always_ff @(posedge clk) begin
    if (cfg_issue)
      cfg_bank <= cfg_lb_index[8];
    cfg_raw[0] <= rw_read_data[0][63:24];
    cfg_raw[1] <= rw_read_data[1][63:24];
  end

  assign cfg_lb_done = cfg_stage[2];
  assign cfg_lb_rdata = {cfg_raw[cfg_bank], 24'd0};

  // enqueue read: overhead and depth limit
  logic [1:0][15:0] enqueue_raw;
  logic [1:0][7:0]  limit_stage;

  always_ff @(posedge clk) begin
    enqueue_raw[0] <= {read_data[0][63:56], read_data[0][31:24]};
    enqueue_raw[1] <= {read_data[1][63:56], read_data[1][31:24]};
  end

  assign link_overhead = enqueue_raw[enqueue_bank][15:8];

  always_ff @(posedge clk) begin
    limit_stage[0] <= enqueue_raw[enqueue_bank][7:0];
    limit_stage[1] <= limit_stage[0];
    depth_limit <= limit_stage[1];
  end

  // no write meets a read of its row
  always_ff @(posedge clk) begin
    if (rw_write && |(rw_enable & read_enable))
      assert (rw_address != read_address);
  end

  // dequeue cycle 1: raw words
  logic [1:0][63:0] deq_raw;

  always_ff @(posedge clk) begin
    deq_raw <= read_data;
  end

  // dequeue cycle 2: bank select
  logic [63:0] deq_word;
  logic [23:0] empty_time_3;
  logic [15:0] link_cost_3;
  logic [7:0]  link_burst_3;
  logic [7:0]  overhead_3;

  assign deq_word = deq_raw[deq_stage_link[2][8]];

  always_ff @(posedge clk) begin
    empty_time_3 <= deq_word[23:0];
    link_cost_3 <= deq_word[47:32];
    link_burst_3 <= deq_word[55:48];
    overhead_3 <= deq_word[63:56];
  end

  // age tags, as for the flow meters but with an epoch of 2^19 cycles
  localparam int LINKS_PER_GATE = 16;
  localparam int TAG_GATES = (NUM_LINKS + LINKS_PER_GATE - 1) / LINKS_PER_GATE;

  logic [NUM_LINKS-1:0]      tag_old;
  logic [NUM_LINKS-1:0][1:0] tag_epoch;
  logic [1:0]                last_epoch;
  logic                      epoch_changed;
  logic [20:0]               time_5;

  logic [NUM_LINKS-1:0]      tag_stale;

  assign epoch_changed = now[20:19] != last_epoch;

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      logic [1:0] age;
      age = now[20:19] - tag_epoch[link];
      tag_stale[link] = age[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= '0;
    end else begin
      last_epoch <= now[20:19];
    end
  end

  // one gate for sixteen links
  logic [TAG_GATES-1:0] tag_enable;
  logic [TAG_GATES-1:0] tag_clk;

  for (genvar group = 0; group < TAG_GATES; group++) begin : g_tag_gate
    assign tag_enable[group] = epoch_changed || (deq_stage_valid[5] && deq_stage_link[5][8:4] == 5'(group));

    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (tag_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk[group])
    );
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_tag
    always_ff @(posedge tag_clk[link / LINKS_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        tag_old[link] <= 1'b1;
        tag_epoch[link] <= '0;
      end else if (deq_stage_valid[5] && deq_stage_link[5] == 9'(link)) begin
        tag_old[link] <= 1'b0;
        tag_epoch[link] <= time_5[20:19];
      end else if (epoch_changed && tag_stale[link]) begin
        tag_old[link] <= 1'b1;
      end
    end
  end

  // dequeue cycle 3: wire size and age
  logic signed [15:0] wire_sum;
  logic [14:0]        wire_size;
  logic [14:0]        port_wire_size;
  logic [15:0]        port_cost_4;
  logic               old_4;
  logic [23:0]        empty_time_4;
  logic [15:0]        link_cost_4;
  logic [7:0]         link_burst_4;

  assign wire_sum = signed'({2'b00, deq_length}) + 16'sd20 + 16'(signed'(overhead_3));

  // each product has its own copy of the wire size to halve the fan-out
  always_ff @(posedge clk) begin
    if (wire_sum < 16'sd64) begin
      wire_size <= 15'd64;
      port_wire_size <= 15'd64;
    end else begin
      wire_size <= wire_sum[14:0];
      port_wire_size <= wire_sum[14:0];
    end
    port_cost_4 <= port_cost[16*deq_stage_port[3] +: 16];
    old_4 <= 10'(deq_stage_link[3]) < 10'(NUM_LINKS) ? tag_old[deq_stage_link[3]] : 1'b1;
    empty_time_4 <= empty_time_3;
    link_cost_4 <= link_cost_3;
    link_burst_4 <= link_burst_3;
  end

  // dequeue cycle 4: base time and products
  logic [20:0] time_4;
  logic [23:0] now_fixed;
  logic [23:0] ahead;
  logic [28:0] link_product;
  logic [28:0] port_product;

  assign time_4 = now[20:0];
  assign now_fixed = {time_4, 3'd0};
  assign ahead = empty_time_4 - now_fixed;
  assign link_product = 29'(wire_size) * 29'(link_cost_4);
  assign port_product = 29'(port_wire_size) * 29'(port_cost_4);

  logic [23:0] base_5;
  logic [23:0] link_debit;
  logic [23:0] port_debit;
  logic [7:0]  link_burst_5;

  // An old link, an unshaped one and one whose empty time has passed all
  // start from the current time. The age is left out of the difference, so
  // it only joins the final select.
  always_ff @(posedge clk) begin
    if (!old_4 && !ahead[23] && ahead != 24'd0 && link_cost_4 != 16'd0)
      base_5 <= empty_time_4;
    else
      base_5 <= now_fixed;
    link_debit <= link_product[28:5];
    port_debit <= port_product[28:5];
    time_5 <= time_4;
    link_burst_5 <= link_burst_4;
  end

  // dequeue cycle 5: debit and write-back
  logic [7:0] link_burst_6;

  always_ff @(posedge clk) begin
    empty_time_6 <= base_5 + link_debit;
    link_burst_6 <= link_burst_5;
  end

  // dequeue cycle 6: next eligible time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      timer_write_valid <= 1'b0;
    else
      timer_write_valid <= deq_stage_valid[6];
  end

  always_ff @(posedge clk) begin
    timer_write_link <= deq_stage_link[6];
    timer_write_time <= empty_time_6[23:3] - {5'd0, link_burst_6, 8'd0};
  end

  // port buckets
  // Each bucket is clamped to the current time in place, so a port that
  // stays idle never builds credit beyond its burst.
  logic [7:0][23:0] port_empty;
  logic [7:0]       port_credit;
  logic [7:0]       port_behind;
  logic [23:0]      now_fixed_live;

  assign now_fixed_live = {now[20:0], 3'd0};

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [23:0] behind;
      behind = port_empty[port] - now_fixed_live;
      port_behind[port] = behind[23];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_empty <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (deq_stage_valid[5] && deq_stage_port[5] == 3'(port))
          port_empty[port] <= port_empty[port] + port_debit;
        else if (port_behind[port])
          port_empty[port] <= now_fixed_live;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [20:0] debt;
      debt = port_empty[port][23:3] - now[20:0];
      port_credit[port] = debt[20] || debt[19:0] <= {4'd0, port_burst[8*port +: 8], 8'd0};
    end
  end

  // port eligibility
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_open <= '0;
    else
      port_open <= {8{init_done && egress_room}} & port_credit;
  end

  // the search wins only in the first cycle of a slot, as the table
  // schedule needs
  always_ff @(posedge clk) begin
    if (win_valid)
      assert (phase_a);
  end

endmodule
