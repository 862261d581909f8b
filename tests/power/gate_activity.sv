module gate_activity #(
  parameter int NUM_LINKS = 384
) (
  input logic                       clk,
  input logic                       phase_a,
  input logic [31:0]                now,

  input logic [9:1]                 stage_valid,
  input logic [9:1]                 stage_metered,
  input logic [9:1][8:0]            stage_flow,
  input logic [1:0]                 meter_last_epoch,

  input logic [7:1]                 deq_stage_valid,
  input logic [7:1][8:0]            deq_stage_link,
  input logic [7:1][2:0]            deq_stage_port,
  input logic [1:0]                 shaper_last_epoch,
  input logic [7:0]                 port_behind,

  input logic [8:0]                 free_slot,
  input logic [8:0]                 dequeue_head,
  input logic                       lq_write_valid,
  input logic [8:0]                 lq_write_link,

  input logic                       slot_first,
  input logic [7:0]                 port_ready,
  input logic [7:0][8:0]            candidate_link,
  input logic                       win_valid,
  input logic [2:0]                 win_port,

  input logic                       timer_write_valid,
  input logic [8:0]                 timer_write_link,
  input logic [NUM_LINKS-1:0]       eligible,

  input logic [1:0]                 egress_write_pointer,
  input logic [1:0]                 release_write_pointer
);

  localparam int SIZES = 4;
  localparam int SIZE [SIZES] = '{8, 16, 32, 64};
  localparam int LINKS_PER_PORT = NUM_LINKS / 8;

  longint cycles = 0;

  // open cycles of each proposed gate, by array and group size
  longint meter_tags [SIZES][512];
  longint shaper_tags [SIZES][NUM_LINKS];
  longint slot_free [SIZES][512];
  longint link_nonempty [SIZES][NUM_LINKS];
  longint in_flight [SIZES][NUM_LINKS];
  longint eligible_flags [SIZES][NUM_LINKS];
  longint ahead_mask [8];
  longint ahead_mask_won [8];
  longint port_empty [8];
  longint egress_entry [3];
  longint release_entry [4];
  longint phase_words;

  initial begin
    for (int s = 0; s < SIZES; s++)
      for (int g = 0; g < 512; g++) begin
        meter_tags[s][g] = 0;
        slot_free[s][g] = 0;
      end
    for (int s = 0; s < SIZES; s++)
      for (int g = 0; g < NUM_LINKS; g++) begin
        shaper_tags[s][g] = 0;
        link_nonempty[s][g] = 0;
        in_flight[s][g] = 0;
        eligible_flags[s][g] = 0;
      end
    for (int p = 0; p < 8; p++) begin
      ahead_mask[p] = 0;
      ahead_mask_won[p] = 0;
      port_empty[p] = 0;
    end
    for (int i = 0; i < 3; i++)
      egress_entry[i] = 0;
    for (int i = 0; i < 4; i++)
      release_entry[i] = 0;
    phase_words = 0;
  end

  // sampled where a gate's latch closes
  always @(posedge clk) begin
    logic meter_epoch;
    logic shaper_epoch;
    logic meter_write;
    logic slot_take;
    logic slot_give;

    cycles++;
    meter_epoch = now[23:22] != meter_last_epoch;
    shaper_epoch = now[20:19] != shaper_last_epoch;
    meter_write = stage_valid[6] && stage_metered[6];
    slot_take = stage_valid[6] && stage_metered[6];
    slot_give = deq_stage_valid[3];

    for (int s = 0; s < SIZES; s++) begin
      for (int g = 0; g < 512 / SIZE[s]; g++) begin
        if (meter_epoch || (meter_write && stage_flow[6] / SIZE[s] == g))
          meter_tags[s][g]++;
        if ((slot_take && free_slot / SIZE[s] == g) || (slot_give && dequeue_head / SIZE[s] == g))
          slot_free[s][g]++;
      end
      for (int g = 0; g < NUM_LINKS / SIZE[s]; g++) begin
        logic all_eligible;
        int   port;
        if (shaper_epoch || (deq_stage_valid[5] && deq_stage_link[5] / SIZE[s] == g))
          shaper_tags[s][g]++;
        if (lq_write_valid && lq_write_link / SIZE[s] == g)
          link_nonempty[s][g]++;
        port = g * SIZE[s] / LINKS_PER_PORT;
        if ((slot_first && port_ready[port] && candidate_link[port] / SIZE[s] == g)
            || (timer_write_valid && timer_write_link / SIZE[s] == g))
          in_flight[s][g]++;
        all_eligible = 1'b1;
        for (int l = g * SIZE[s]; l < (g + 1) * SIZE[s]; l++)
          all_eligible &= eligible[l];
        if (!all_eligible || (timer_write_valid && timer_write_link / SIZE[s] == g))
          eligible_flags[s][g]++;
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (slot_first && port_ready[p])
        ahead_mask[p]++;
      if (win_valid && win_port == 3'(p))
        ahead_mask_won[p]++;
      if ((deq_stage_valid[5] && deq_stage_port[5] == 3'(p)) || port_behind[p])
        port_empty[p]++;
    end
    for (int i = 0; i < 3; i++)
      if (deq_stage_valid[3] && egress_write_pointer == 2'(i))
        egress_entry[i]++;
    for (int i = 0; i < 4; i++)
      if (stage_valid[6] && release_write_pointer == 2'(i))
        release_entry[i]++;
    if (phase_a)
      phase_words++;
  end

  function automatic string share(longint open, int gates);
    return $sformatf("%0d gates, open %0.4f", gates, real'(open) / real'(cycles) / real'(gates));
  endfunction

  final begin
    $display("ACTIVITY cycles %0d", cycles);
    for (int s = 0; s < SIZES; s++) begin
      longint sum [6];
      for (int k = 0; k < 6; k++)
        sum[k] = 0;
      for (int g = 0; g < 512 / SIZE[s]; g++) begin
        sum[0] += meter_tags[s][g];
        sum[1] += slot_free[s][g];
      end
      for (int g = 0; g < NUM_LINKS / SIZE[s]; g++) begin
        sum[2] += shaper_tags[s][g];
        sum[3] += link_nonempty[s][g];
        sum[4] += in_flight[s][g];
        sum[5] += eligible_flags[s][g];
      end
      $display("ACTIVITY u_meter.tag_* by %0d: %s", SIZE[s], share(sum[0], 512 / SIZE[s]));
      $display("ACTIVITY u_queue.slot_free by %0d: %s", SIZE[s], share(sum[1], 512 / SIZE[s]));
      if (LINKS_PER_PORT % SIZE[s] == 0) begin
        $display("ACTIVITY u_shaper.tag_* by %0d: %s", SIZE[s], share(sum[2], NUM_LINKS / SIZE[s]));
        $display("ACTIVITY u_queue.link_nonempty by %0d: %s", SIZE[s], share(sum[3], NUM_LINKS / SIZE[s]));
        $display("ACTIVITY u_timers.in_flight by %0d: %s", SIZE[s], share(sum[4], NUM_LINKS / SIZE[s]));
        $display("ACTIVITY u_timers.eligible by %0d: %s", SIZE[s], share(sum[5], NUM_LINKS / SIZE[s]));
      end
    end
    begin
      longint ready;
      longint won;
      longint bucket;
      longint egress;
      longint release_open;
      ready = 0;
      won = 0;
      bucket = 0;
      egress = 0;
      release_open = 0;
      for (int p = 0; p < 8; p++) begin
        ready += ahead_mask[p];
        won += ahead_mask_won[p];
        bucket += port_empty[p];
      end
      for (int i = 0; i < 3; i++)
        egress += egress_entry[i];
      for (int i = 0; i < 4; i++)
        release_open += release_entry[i];
      $display("ACTIVITY u_search.ahead_mask by port, ready: %s", share(ready, 8));
      $display("ACTIVITY u_search.ahead_mask by port, won: %s", share(won, 8));
      $display("ACTIVITY u_shaper.port_empty by port: %s", share(bucket, 8));
      $display("ACTIVITY u_egress.entry by entry: %s", share(egress, 3));
      $display("ACTIVITY u_release.entry by entry: %s", share(release_open, 4));
      $display("ACTIVITY u_meter.near_* and far_*: %s", share(phase_words, 1));
    end
  end

endmodule

bind htb gate_activity #(
  .NUM_LINKS (NUM_LINKS)
) u_gate_activity (
  .clk                   (clk),
  .phase_a               (phase_a),
  .now                   (now),
  .stage_valid           (stage_valid),
  .stage_metered         (stage_metered),
  .stage_flow            (stage_flow),
  .meter_last_epoch      (u_meter.last_epoch),
  .deq_stage_valid       (deq_stage_valid),
  .deq_stage_link        (deq_stage_link),
  .deq_stage_port        (deq_stage_port),
  .shaper_last_epoch     (u_shaper.last_epoch),
  .port_behind           (u_shaper.port_behind),
  .free_slot             (u_queue.free_slot),
  .dequeue_head          (u_queue.deq_word_3.head),
  .lq_write_valid        (u_queue.lq_write_valid),
  .lq_write_link         (u_queue.lq_write_link),
  .slot_first            (u_search.slot_first),
  .port_ready            (u_search.port_ready),
  .candidate_link        (u_search.candidate_link),
  .win_valid             (win_valid),
  .win_port              (win_port),
  .timer_write_valid     (timer_write_valid),
  .timer_write_link      (timer_write_link),
  .eligible              (u_timers.eligible),
  .egress_write_pointer  (u_egress.write_pointer),
  .release_write_pointer (u_release.write_pointer)
);

// open cycles of every clock gate in the design
module gate_open (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint cycles = 0;
  longint open = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1 && scan_en === 1'b0)
      open++;
  end

  final $display("GATE %m %0d %0d", open, cycles);

endmodule

bind htb_clock_gate gate_open u_gate_open (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
