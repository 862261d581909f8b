module htb_meter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              phase_a,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_row,
  input  logic              init_done,
  input  logic [31:0]       now,

  input  logic [9:1]        stage_valid,
  input  logic [9:1]        stage_metered,
  input  logic [9:1][8:0]   stage_flow,
  input  logic [14:0]       wire_size,
  input  logic [14:0]       early_wire_size,

  input  logic [16*20-1:0]  profile_cir,
  input  logic [16*20-1:0]  profile_pir,
  input  logic [16*16-1:0]  profile_cbs,
  input  logic [16*16-1:0]  profile_pbs,

  input  logic              cfg_fm_req,
  input  logic              cfg_fm_write,
  input  logic [8:0]        cfg_fm_index,
  input  logic [63:0]       cfg_fm_wdata,
  input  logic [7:0]        cfg_fm_mask,
  output logic              cfg_fm_done,
  output logic [63:0]       cfg_fm_rdata,

  output logic              enqueue_hold,

  output logic              red,
  output logic              yellow
);

  // table ports
  logic [1:0]       rw_enable;
  logic             rw_write;
  logic [7:0]       rw_mask;
  logic [7:0]       rw_address;
  logic [63:0]      rw_write_data;
  logic [1:0][63:0] rw_read_data;
  logic [1:0]       read_enable;
  logic [1:0][63:0] read_data;

  htb_sram fm_b0_w0 (
    .clk           (clk),
    .rw_enable     (rw_enable[0]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[3:0]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[31:0]),
    .rw_read_data  (rw_read_data[0][31:0]),
    .read_enable   (read_enable[0]),
    .read_address  (stage_flow[1][7:0]),
    .read_data     (read_data[0][31:0])
  );

  htb_sram fm_b0_w1 (
    .clk           (clk),
    .rw_enable     (rw_enable[0]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[7:4]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[63:32]),
    .rw_read_data  (rw_read_data[0][63:32]),
    .read_enable   (read_enable[0]),
    .read_address  (stage_flow[1][7:0]),
    .read_data     (read_data[0][63:32])
  );

  htb_sram fm_b1_w0 (
    .clk           (clk),
    .rw_enable     (rw_enable[1]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[3:0]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[31:0]),
    .rw_read_data  (rw_read_data[1][31:0]),
    .read_enable   (read_enable[1]),
    .read_address  (stage_flow[1][7:0]),
    .read_data     (read_data[1][31:0])
  );

  htb_sram fm_b1_w1 (
    .clk           (clk),
    .rw_enable     (rw_enable[1]),
    .rw_write      (rw_write),
    .rw_mask       (rw_mask[7:4]),
    .rw_address    (rw_address),
    .rw_write_data (rw_write_data[63:32]),
    .rw_read_data  (rw_read_data[1][63:32]),
    .read_enable   (read_enable[1]),
    .read_address  (stage_flow[1][7:0]),
    .read_data     (read_data[1][63:32])
  );

  // traffic read in cycle 1
  assign read_enable[0] = stage_valid[1] && stage_metered[1] && !stage_flow[1][8];
  assign read_enable[1] = stage_valid[1] && stage_metered[1] && stage_flow[1][8];

  // configuration access on port 0 in phase b
  // A write waits while the traffic read of the same cycle is on its row,
  // because the macro leaves such a read undefined. The next slot then takes
  // no descriptor, so the write goes out one slot later.
  logic       cfg_busy;
  logic       cfg_ready;
  logic       cfg_meets_read;
  logic       cfg_issue;
  logic [2:1] cfg_stage;

  assign cfg_ready = cfg_fm_req && !cfg_busy && init_done && !phase_a;
  assign cfg_meets_read = cfg_fm_write && stage_valid[1] && stage_metered[1]
                       && stage_flow[1] == cfg_fm_index;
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

  // time of each descriptor, fixed in cycle 3
  logic [7:4][17:0] stage_time;
  logic [17:0]      time_now;

  assign time_now = now[23:6];

  always_ff @(posedge clk) begin
    stage_time <= {stage_time[6:4], time_now};
  end

  // write-back of the state bytes in cycle 6
  logic        writeback;
  logic [19:0] post_committed;
  logic [19:0] post_peak;
  logic [17:0] writeback_time;
  logic [63:0] writeback_word;

  assign writeback_time = stage_time[6];
  assign writeback_word = {8'd0, writeback_time[15:12], post_peak,
                           writeback_time[11:0], post_committed};

  always_comb begin
    rw_enable = '0;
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
      rw_enable[stage_flow[6][8]] = writeback;
      rw_write = 1'b1;
      rw_mask = 8'h7f;
      rw_address = stage_flow[6][7:0];
      rw_write_data = writeback_word;
    end else begin
      rw_enable[cfg_fm_index[8]] = cfg_issue;
      rw_write = cfg_fm_write;
      rw_mask = cfg_fm_mask;
      rw_address = cfg_fm_index[7:0];
      rw_write_data = cfg_fm_wdata;
    end
  end

  // configuration read data
  logic [1:0][7:0] cfg_profile_raw;
  logic            cfg_bank;

  always_ff @(posedge clk) begin
    if (cfg_issue)
      cfg_bank <= cfg_fm_index[8];
    cfg_profile_raw[0] <= rw_read_data[0][63:56];
    cfg_profile_raw[1] <= rw_read_data[1][63:56];
  end

  assign cfg_fm_done = cfg_stage[2];
  assign cfg_fm_rdata = {cfg_profile_raw[cfg_bank], 56'd0};

  // no write meets a read of its row
  always_ff @(posedge clk) begin
    if (rw_write && |(rw_enable & read_enable))
      assert (rw_address != stage_flow[1][7:0]);
  end

  // cycle 2: raw words
  logic [1:0][63:0] raw_word;

  always_ff @(posedge clk) begin
    raw_word <= read_data;
  end

  // age tags
  // A tag holds the epoch of its flow's last write-back and an old bit.
  // The old bit is set once the epoch has moved on by two, because the
  // time stamp alone can no longer tell how long the flow was idle.
  localparam int FLOWS_PER_GATE = 16;
  localparam int TAG_GATES = 512 / FLOWS_PER_GATE;

  logic [511:0]      tag_old;
  logic [511:0][1:0] tag_epoch;
  logic [1:0]        last_epoch;
  logic              epoch_changed;

  logic [511:0]      tag_stale;

  assign epoch_changed = now[23:22] != last_epoch;

  always_comb begin
    for (int flow = 0; flow < 512; flow++) begin
      logic [1:0] age;
      age = now[23:22] - tag_epoch[flow];
      tag_stale[flow] = age[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= '0;
    end else begin
      last_epoch <= now[23:22];
    end
  end

  // one gate for sixteen flows
  // The enable leaves out the color, which comes too late in the cycle for
  // a gate, so a red descriptor opens its group's gate without writing.
  logic                 tag_write;
  logic [TAG_GATES-1:0] tag_enable;
  logic [TAG_GATES-1:0] tag_clk;

  assign tag_write = stage_valid[6] && stage_metered[6];

  for (genvar group = 0; group < TAG_GATES; group++) begin : g_tag_gate
    assign tag_enable[group] = epoch_changed || (tag_write && stage_flow[6][8:4] == 5'(group));

    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (tag_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk[group])
    );
  end

  for (genvar flow = 0; flow < 512; flow++) begin : g_tag
    always_ff @(posedge tag_clk[flow / FLOWS_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        tag_old[flow] <= 1'b1;
        tag_epoch[flow] <= '0;
      end else if (writeback && stage_flow[6] == 9'(flow)) begin
        tag_old[flow] <= 1'b0;
        tag_epoch[flow] <= writeback_time[17:16];
      end else if (epoch_changed && tag_stale[flow]) begin
        tag_old[flow] <= 1'b1;
      end
    end
  end

  logic       tag_old_3;
  logic [1:0] tag_epoch_3;

  always_ff @(posedge clk) begin
    tag_old_3 <= tag_old[stage_flow[2]];
    tag_epoch_3 <= tag_epoch[stage_flow[2]];
  end

  // forwarding from the same flow two and four cycles ahead
  logic forward_near;
  logic forward_far;

  always_ff @(posedge clk) begin
    forward_near <= stage_valid[4] && stage_metered[4] && stage_flow[4] == stage_flow[2];
    forward_far <= stage_valid[6] && stage_metered[6] && stage_flow[6] == stage_flow[2];
  end

  // cycle 3: bank select, elapsed time, profile
  // A red descriptor changes nothing, so the one behind starts from the state that the red one
  // started from: the last green or yellow descriptor ahead, else the table and the tag. The
  // color of the one two ahead is known only late in this cycle, so both elapsed times are
  // formed and that color picks one.
  logic        red_early;
  logic        near_red;
  logic [63:0] word;
  logic [15:0] table_stamp;
  logic [3:0]  profile;
  logic        take_near_3;
  logic        take_far_3;
  logic        far_written;
  logic [17:0] other_time;
  logic [17:0] near_elapsed;
  logic [17:0] other_elapsed;
  logic [17:0] elapsed;
  logic        old_3;

  assign word = raw_word[stage_flow[3][8]];

  assign table_stamp = {word[55:52], word[31:24], word[23:20]};
  assign profile = word[59:56];

  assign far_written = forward_far && !near_red;
  assign other_time = far_written ? stage_time[7] : {tag_epoch_3, table_stamp};
  assign near_elapsed = time_now - stage_time[5];
  assign other_elapsed = time_now - other_time;

  assign take_near_3 = forward_near && !red_early;
  assign take_far_3 = !take_near_3 && far_written;
  assign elapsed = take_near_3 ? near_elapsed : other_elapsed;
  assign old_3 = !take_near_3 && !far_written && tag_old_3;

  logic [5:4]  take_near;
  logic [5:4]  take_far;

  always_ff @(posedge clk) begin
    take_near <= {take_near[4], take_near_3};
    take_far <= {take_far[4], take_far_3};
  end

  logic        old_4;
  logic [17:0] committed_elapsed;
  logic [17:0] peak_elapsed;
  logic [19:0] committed_rate;
  logic [19:0] peak_rate;
  logic [15:0] committed_burst_4;
  logic [15:0] peak_burst_4;
  logic [19:0] table_committed_4;
  logic [19:0] table_peak_4;

  always_ff @(posedge clk) begin
    old_4 <= old_3;
    committed_elapsed <= elapsed;
    peak_elapsed <= elapsed;
    committed_rate <= profile_cir[20*profile +: 20];
    peak_rate <= profile_pir[20*profile +: 20];
    committed_burst_4 <= profile_cbs[16*profile +: 16];
    peak_burst_4 <= profile_pbs[16*profile +: 16];
    table_committed_4 <= word[19:0];
    table_peak_4 <= word[51:32];
  end

  // cycle 4: refill
  // Each product has its own copy of the elapsed time to halve the fan-out.
  // A refill of 2^16 bytes or more always reaches the cap. It is flagged
  // from the leading ones of the operands, and the cap is applied in cycle 5.
  // Without the flag the product is below 2^29, so its low 29 bits are enough.
  logic [28:0] committed_product;
  logic [28:0] peak_product;

  assign committed_product = 29'(committed_rate) * 29'(committed_elapsed);
  assign peak_product = 29'(peak_rate) * 29'(peak_elapsed);

  function automatic logic overflows(input logic [19:0] rate, input logic [17:0] ticks);
    logic result;
    result = 1'b0;
    for (int bit_index = 9; bit_index < 18; bit_index++)
      result |= ticks[bit_index] && (rate >> (28 - bit_index)) != 20'd0;
    return result;
  endfunction

  logic [20:0] committed_refill;
  logic [20:0] peak_refill;
  logic        committed_over;
  logic        peak_over;
  logic [15:0] committed_burst_5;
  logic [15:0] peak_burst_5;
  logic [19:0] table_committed_5;
  logic [19:0] table_peak_5;

  always_ff @(posedge clk) begin
    committed_refill <= committed_product[28:8];
    peak_refill <= peak_product[28:8];
    committed_over <= old_4 || overflows(committed_rate, committed_elapsed);
    peak_over <= old_4 || overflows(peak_rate, peak_elapsed);
    committed_burst_5 <= committed_burst_4;
    peak_burst_5 <= peak_burst_4;
    table_committed_5 <= table_committed_4;
    table_peak_5 <= table_peak_4;
  end

  // cycle 5: levels, capped at the bursts
  logic [19:0] near_committed;
  logic [19:0] near_peak;
  logic [19:0] far_committed;
  logic [19:0] far_peak;
  logic [19:0] level_committed;
  logic [19:0] level_peak;

  always_comb begin
    if (take_near[5]) begin
      level_committed = near_committed;
      level_peak = near_peak;
    end else if (take_far[5]) begin
      level_committed = far_committed;
      level_peak = far_peak;
    end else begin
      level_committed = table_committed_5;
      level_peak = table_peak_5;
    end
  end

  function automatic logic [19:0] refill_level(input logic [19:0] level,
                                               input logic [20:0] refill,
                                               input logic        over,
                                               input logic [15:0] burst);
    logic [21:0] sum;
    sum = 22'(level) + 22'(refill);
    if (over || sum >= {2'b00, burst, 4'd0})
      return {burst, 4'd0};
    return sum[19:0];
  endfunction

  logic [19:0] next_committed;
  logic [19:0] next_peak;
  logic [19:0] full_committed;
  logic [19:0] full_peak;

  assign next_committed = refill_level(level_committed, committed_refill, committed_over, committed_burst_5);
  assign next_peak = refill_level(level_peak, peak_refill, peak_over, peak_burst_5);
  assign red_early = next_peak < {1'b0, early_wire_size, 4'd0};

  always_ff @(posedge clk) begin
    full_committed <= next_committed;
    full_peak <= next_peak;
    red <= red_early;
  end

  // cycle 6: color and debit
  logic [19:0] cost;

  assign cost = {1'b0, wire_size, 4'd0};
  assign yellow = !red && full_committed < cost;
  assign post_committed = (red || yellow) ? full_committed : full_committed - cost;
  assign post_peak = red ? full_peak : full_peak - cost;
  assign writeback = stage_valid[6] && stage_metered[6] && !red;

  always_ff @(posedge clk) begin
    if (phase_a) begin
      near_red <= red;
      near_committed <= post_committed;
      near_peak <= post_peak;
      far_committed <= near_committed;
      far_peak <= near_peak;
    end
  end

endmodule
