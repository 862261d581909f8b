module htb_tb;

  import htb_model_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4854_4201;
  localparam int SWEEP_CYCLES = 256;
  localparam real MIN_RESET_NS = 1000.0;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_TIME = 16'h0008;
  localparam bit [15:0] ADDR_DROP_MALFORMED = 16'h0010;
  localparam bit [15:0] ADDR_DROP_RED = 16'h0014;
  localparam bit [15:0] ADDR_DROP_LINK_FULL = 16'h0018;
  localparam bit [15:0] ADDR_DROP_POOL_FULL = 16'h001C;
  localparam bit [15:0] ADDR_ACCEPTED = 16'h0020;
  localparam bit [15:0] ADDR_SENT = 16'h0024;

  function automatic bit [15:0] addr_profile(int p, int field);
    return 16'(16'h0100 + 16 * p + 4 * field);
  endfunction

  function automatic bit [15:0] addr_port_cost(int q);
    return 16'(16'h0200 + 8 * q);
  endfunction

  function automatic bit [15:0] addr_port_burst(int q);
    return 16'(16'h0204 + 8 * q);
  endfunction

  function automatic bit [15:0] addr_priority(int l);
    return 16'(16'h0800 + 4 * l);
  endfunction

  function automatic bit [15:0] addr_flow_profile(int f);
    return 16'(16'h1000 + 4 * f);
  endfunction

  function automatic bit [15:0] addr_link_shape(int l);
    return 16'(16'h2000 + 8 * l);
  endfunction

  function automatic bit [15:0] addr_link_depth(int l);
    return 16'(16'h2004 + 8 * l);
  endfunction

  // ports
  logic        clk = 0;
  logic        rst_n = 1;
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [63:0] enq_data = 0;
  logic        rel_valid;
  logic        rel_ready = 1;
  logic [15:0] rel_handle;
  logic        deq_valid;
  logic        deq_ready = 1;
  logic [63:0] deq_data;
  logic [7:0]  pause = 0;
  logic        hclk = 0;
  logic        hresetn = 1;
  logic        hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [8:0]  scan_in = 0;
  logic [8:0]  scan_out;

  assign hready = hreadyout;

  htb dut (.*);

  // clocks
  real period_ns = 9.615;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // bookkeeping
  int errors = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  htb_settings       settings = new();
  htb_meter_ensemble meters = new();
  int num_links = 384;
  int links_per_port = 48;

  function automatic int port_of(int link);
    return link / links_per_port;
  endfunction

  function automatic int random_link(int port);
    return port * links_per_port + $urandom_range(links_per_port - 1);
  endfunction

  // descriptors in flight
  htb_descriptor send_queue[$];
  htb_descriptor offered;
  htb_descriptor outstanding[int];
  htb_descriptor accepted_order[$];
  htb_descriptor link_order[MAX_LINKS][$];
  htb_descriptor drop_log[$];
  longint        handle_shown[int];
  bit [15:0] next_handle = 16'h0001;
  longint    serial = 0;

  int depth_sure[MAX_LINKS];
  int depth_maybe[MAX_LINKS];
  int pool_sure = 0;
  int pool_maybe = 0;
  int dequeue_slack = 8;

  longint count_accepted = 0;
  longint count_sent = 0;
  longint count_released = 0;
  longint count_malformed = 0;

  // traffic knobs
  int enq_gap_percent = 0;
  int deq_ready_percent = 100;
  int rel_ready_percent = 100;
  bit deq_hold_low = 0;
  bit rel_hold_low = 0;
  logic [7:0] pause_drive = 0;
  int  uncertain_flow = -1;
  int  uncertain_link = -1;
  longint uncertain_until = -1;

  // figures
  longint enq_first_cycle = -1;
  longint enq_last_cycle = -1;
  longint enq_window_count = 0;
  bit     enq_window_open = 0;
  longint deq_first_cycle = -1;
  longint deq_last_cycle = -1;
  longint deq_window_count = 0;
  bit     deq_window_open = 0;
  int     verdict_latency_max = -1;
  int     verdict_latency_samples = 0;
  int     output_latency_max = -1;
  longint pause_fall_cycle = -1;
  int     pause_fall_port = -1;

  // reset state seen by the monitor
  longint core_release_cycle = -1000000;
  longint release_offset = 0;
  int     release_delay = 2;
  longint last_deq_show[8];

  function automatic logic [63:0] pack(htb_descriptor d);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[15:0] = d.handle;
    word[29:16] = 14'(d.length);
    word[32:30] = 3'(d.ingress);
    word[35:33] = 3'(d.egress);
    word[44:36] = 9'(d.flow);
    word[53:45] = 9'(d.link);
    return word;
  endfunction

  function automatic htb_descriptor make(int flow, int link, int length = -1, int egress = -1);
    htb_descriptor d;
    d = new();
    while (outstanding.exists(int'(next_handle)))
      next_handle++;
    d.handle = next_handle;
    next_handle++;
    d.flow = flow;
    d.link = link;
    d.length = (length < 0) ? (($urandom_range(3) == 0) ? 64 : $urandom_range(1518, 40)) : length;
    d.ingress = $urandom_range(7);
    d.egress = (egress < 0) ? ((link < num_links) ? port_of(link) : $urandom_range(7)) : egress;
    d.malformed = (link >= num_links) || (d.egress != port_of(link));
    return d;
  endfunction

  function automatic void send(htb_descriptor d);
    send_queue.push_back(d);
  endfunction

  // acceptance: prediction and admission bounds
  function automatic void accept(htb_descriptor d);
    int limit, high_link, low_link, high_pool, low_pool;
    bit link_possible, pool_possible, link_sure, pool_sure_full;

    d.accept_cycle = cycle;
    d.serial = serial++;
    outstanding[int'(d.handle)] = d;
    accepted_order.push_back(d);
    count_accepted++;
    if (enq_window_open) begin
      if (enq_first_cycle < 0)
        enq_first_cycle = cycle;
      enq_last_cycle = cycle;
      enq_window_count++;
    end

    if (d.malformed) begin
      d.may_red = 0;
      d.may_pass = 0;
      return;
    end

    d.wire_bytes = wire_size(d.length, settings.link_overhead[d.link]);
    meters.predict(d.flow, d.wire_bytes, cycle + 3, d.colors);
    meters.agreement(d.colors, d.may_red, d.may_pass);
    if ((d.flow == uncertain_flow || d.link == uncertain_link) && cycle <= uncertain_until) begin
      d.may_red = 1;
      d.may_pass = 1;
      d.counted_maybe = 1;
      d.uncertain = 1;
    end

    limit = settings.link_depth[d.link];
    high_link = depth_sure[d.link] + depth_maybe[d.link];
    low_link = depth_sure[d.link] - dequeue_slack;
    high_pool = pool_sure + pool_maybe;
    low_pool = pool_sure - dequeue_slack;
    link_possible = (limit != 0) && (high_link >= limit);
    pool_possible = high_pool >= SLOTS;
    link_sure = (limit != 0) && (low_link >= limit);
    pool_sure_full = low_pool >= SLOTS;
    d.full_possible = link_possible || pool_possible;
    d.full_sure = link_sure || pool_sure_full;

    if (d.counted_maybe || (d.may_pass && (d.may_red || (d.full_possible && !d.full_sure)))) begin
      d.counted_maybe = 1;
      depth_maybe[d.link]++;
      pool_maybe++;
    end else if (d.may_pass && !d.full_possible) begin
      depth_sure[d.link]++;
      pool_sure++;
    end
    link_order[d.link].push_back(d);
  endfunction

  function automatic void settle(htb_descriptor d);
    if (d.malformed)
      return;
    if (d.counted_maybe) begin
      depth_maybe[d.link]--;
      pool_maybe--;
    end else if (d.may_pass && !d.full_possible) begin
      depth_sure[d.link]--;
      pool_sure--;
    end
  endfunction

  function automatic void retire(htb_descriptor d);
    int index;
    outstanding.delete(int'(d.handle));
    index = -1;
    foreach (accepted_order[i])
      if (accepted_order[i] == d) begin
        index = i;
        break;
      end
    if (index >= 0)
      accepted_order.delete(index);
    if (!d.malformed) begin
      index = -1;
      foreach (link_order[d.link][i])
        if (link_order[d.link][i] == d) begin
          index = i;
          break;
        end
      if (index >= 0)
        link_order[d.link].delete(index);
    end
  endfunction

  // a dropped handle on the release link
  function automatic void released(bit [15:0] handle, longint show_cycle, bit latency_valid);
    htb_descriptor d;
    if (!outstanding.exists(int'(handle))) begin
      fail($sformatf("release of unknown or repeated handle %04h", handle));
      return;
    end
    d = outstanding[int'(handle)];
    count_released++;
    if (d.must_pass)
      fail($sformatf("handle %04h released after a later drop", handle));

    // every earlier acceptance still open was admitted
    foreach (accepted_order[i]) begin
      if (accepted_order[i] == d)
        break;
      accepted_order[i].must_pass = 1;
      if (accepted_order[i].must_drop)
        fail($sformatf("handle %04h was sent out of order and then expected on release", accepted_order[i].handle));
    end

    if (d.malformed)
      count_malformed++;
    else if (!d.counted_maybe || d.may_pass) begin
      bit ok;
      ok = 1;
      if (!d.uncertain)
        ok = meters.observe(d.colors, 1, d.full_possible, 0);
      if (!ok)
        fail($sformatf("handle %04h (flow %0d link %0d wire %0d) dropped, model predicts %s",
                       handle, d.flow, d.link, d.wire_bytes, meters.consensus(d.colors).name()));
    end

    if (latency_valid) begin
      int latency;
      latency = int'(show_cycle - d.accept_cycle);
      verdict_latency_samples++;
      if (latency > verdict_latency_max)
        verdict_latency_max = latency;
      if (latency > 7)
        fail($sformatf("verdict latency %0d cycles for handle %04h", latency, handle));
    end

    d.dropped = 1;
    if (!d.malformed)
      d.red = (meters.consensus(d.colors) == RED) || (d.uncertain && !d.full_possible);
    drop_log.push_back(d);
    settle(d);
    retire(d);
  endfunction

  // a descriptor on the output link
  function automatic void dequeued(logic [63:0] data, longint show_cycle);
    htb_descriptor d;
    bit [15:0] handle;
    int port;
    handle = data[15:0];
    if (!outstanding.exists(int'(handle))) begin
      fail($sformatf("output of unknown or repeated handle %04h", handle));
      return;
    end
    d = outstanding[int'(handle)];
    count_sent++;
    if (d.malformed) begin
      fail($sformatf("malformed descriptor %04h (link %0d egress %0d) was sent", handle, d.link, d.egress));
      retire(d);
      return;
    end
    port = port_of(d.link);
    last_deq_show[port] = show_cycle;

    if (data[29:16] !== 14'(d.length) || data[32:30] !== 3'(d.ingress) || data[35:33] !== 3'(port) ||
        data[44:36] !== 9'(d.flow) || data[53:45] !== 9'(d.link) || data[63:55] !== 9'd0)
      fail($sformatf("output fields %016h differ from handle %04h: length %0d ingress %0d port %0d flow %0d link %0d",
                     data, handle, d.length, d.ingress, port, d.flow, d.link));
    if (d.must_pass == 0 && d.must_drop)
      fail($sformatf("handle %04h sent after a later descriptor of link %0d", handle, d.link));

    // earlier descriptors of the link still open must have been dropped
    foreach (link_order[d.link][i]) begin
      if (link_order[d.link][i] == d)
        break;
      link_order[d.link][i].must_drop = 1;
      if (link_order[d.link][i].must_pass)
        fail($sformatf("handle %04h overtaken on link %0d by %04h", link_order[d.link][i].handle, d.link, handle));
    end

    if (d.full_sure)
      fail($sformatf("handle %04h admitted although link %0d or the pool was full", handle, d.link));
    if (!d.uncertain) begin
      if (!meters.observe(d.colors, 0, d.full_possible, data[54]))
        fail($sformatf("handle %04h (flow %0d wire %0d accepted %0d) sent with color %0d, model predicts %s",
                       handle, d.flow, d.wire_bytes, d.accept_cycle, data[54], meters.consensus(d.colors).name()));
    end

    d.sent = 1;
    d.color_bit = data[54];
    handle_shown[int'(handle)] = show_cycle;
    settle(d);
    retire(d);
    if (deq_window_open) begin
      if (deq_first_cycle < 0)
        deq_first_cycle = show_cycle;
      deq_last_cycle = show_cycle;
      deq_window_count++;
    end
    shaping_observe(d, port, show_cycle);
    watch(d, port, show_cycle);
  endfunction

  // per-link shaping checks, enabled by the tests that keep the output link free
  bit     shaping_check = 0;
  htb_link_bucket buckets[MAX_LINKS];
  longint link_eligible[MAX_LINKS];
  longint link_last_show[MAX_LINKS];
  bit     link_alone[MAX_LINKS];

  function automatic void shaping_observe(htb_descriptor d, int port, longint show_cycle);
    bit [31:0] t;
    bit [20:0] next;
    longint    offset, earliest;
    if (!shaping_check)
      return;
    if (buckets[d.link] == null)
      buckets[d.link] = new();
    offset = meters.first_alive().offset;
    t = 32'(show_cycle + offset);
    if (link_last_show[d.link] >= 0) begin
      earliest = link_eligible[d.link] + 4;
      if (show_cycle < earliest - 2)
        fail($sformatf("link %0d sent at %0d previous its eligible time allows (%0d)", d.link, show_cycle, earliest));
      if (link_alone[d.link] && show_cycle > earliest + 16 && show_cycle > link_last_show[d.link] + 26)
        fail($sformatf("link %0d sent at %0d, late against %0d", d.link, show_cycle, earliest));
    end
    next = buckets[d.link].debit(t, d.wire_bytes, settings.link_cost[d.link], settings.link_burst[d.link]);
    link_eligible[d.link] = show_cycle + longint'($signed(22'({1'b0, next}) - 22'({1'b0, t[20:0]})));
    if (21'(next - t[20:0]) >= 21'h100000)
      link_eligible[d.link] = show_cycle - longint'(21'(t[20:0] - next));
    link_last_show[d.link] = show_cycle;
  endfunction

  // monitor and drivers, all on the falling edge
  bit          deq_prev_valid = 0;
  bit          deq_prev_fire = 0;
  logic [63:0] deq_prev_data;
  longint      deq_show_cycle = 0;
  bit          rel_prev_valid = 0;
  bit          rel_prev_fire = 0;
  logic [15:0] rel_prev_handle;
  longint      rel_show_cycle = 0;
  bit          rel_show_clean = 0;
  bit          rel_free[longint];
  bit          rel_ready_history[longint];
  bit          enq_prev_ready = 0;

  bit started = 0;

  always @(negedge clk)
    if (started)
      monitor_cycle();
    else begin
      deq_ready = 0;
      rel_ready = 0;
    end

  task automatic monitor_cycle();
    bit enq_fire, deq_fire, rel_fire;

    // drive
    if (offered == null && send_queue.size() > 0)
      if (enq_gap_percent == 0 || $urandom_range(99) >= enq_gap_percent) begin
        offered = send_queue.pop_front();
        enq_data = pack(offered);
      end
    enq_valid = (offered != null);
    deq_ready = !deq_hold_low && ($urandom_range(99) < deq_ready_percent);
    rel_ready = !rel_hold_low && ($urandom_range(99) < rel_ready_percent);
    if (pause != pause_drive) begin
      logic [7:0] next;
      next = pause_drive;
      // the measured pause must fall in the second cycle of a slot
      if (pause_fall_port >= 0 && pause[pause_fall_port] && !next[pause_fall_port]) begin
        if (slot_parity < 0 || (cycle % 2) == slot_parity)
          next[pause_fall_port] = 1'b1;
        else
          pause_fall_cycle = cycle;
      end
      pause = next;
    end

    #1;

    // sample
    if (rst_n && core_release_cycle > 0 && core_release_cycle < (64'sd1 << 60) && cycle == core_release_cycle + 271 &&
        !enq_seen_since_release)
      fail("enq_ready still low 270 cycles after the core reset was released");
    if (enq_ready === 1'b1)
      enq_seen_since_release = 1;
    if (!rst_n || cycle < core_release_cycle + release_delay + SWEEP_CYCLES) begin
      if (enq_ready !== 1'b0 || deq_valid !== 1'b0 || rel_valid !== 1'b0)
        if (core_release_cycle > -1000000 || rst_n === 1'b0)
          fail($sformatf("output active in core reset or previous the sweep ends (enq_ready %b deq_valid %b rel_valid %b)",
                         enq_ready, deq_valid, rel_valid));
    end
    if (enq_ready === 1'b1)
      slot_parity = int'(cycle % 2);
    if (enq_valid === 1'b1 && enq_ready === 1'b1 && offered != null && rst_n) begin
      accept(offered);
      offered = null;
    end

    rel_free[cycle] = !rel_valid || rel_ready;
    rel_ready_history[cycle] = rel_ready;
    if (rel_free.exists(cycle - 32))
      rel_free.delete(cycle - 32);
    if (rel_ready_history.exists(cycle - 32))
      rel_ready_history.delete(cycle - 32);

    rel_fire = (rel_valid === 1'b1) && rel_ready;
    deq_fire = (deq_valid === 1'b1) && deq_ready;

    // held outputs must not change while waiting
    if (rel_prev_valid && !rel_prev_fire && rst_n && hold_check_ok())
      if (rel_valid !== 1'b1 || rel_handle !== rel_prev_handle)
        fail("release link changed while waiting for rel_ready");
    if (deq_prev_valid && !deq_prev_fire && rst_n && hold_check_ok())
      if (deq_valid !== 1'b1 || deq_data !== deq_prev_data)
        fail("output link changed while waiting for deq_ready");

    if (rel_valid === 1'b1 && (!rel_prev_valid || rel_prev_fire))
      rel_show_cycle = cycle;
    if (deq_valid === 1'b1 && (!deq_prev_valid || deq_prev_fire)) begin
      deq_show_cycle = cycle;
      if (pause_fall_cycle >= 0 && port_of(int'(deq_data[53:45])) == pause_fall_port) begin
        int latency;
        latency = int'(cycle - pause_fall_cycle);
        if (latency > output_latency_max)
          output_latency_max = latency;
        if (latency > 5)
          fail($sformatf("output latency %0d cycles after the pause of port %0d fell", latency, pause_fall_port));
        $display("output latency %0d cycles on port %0d", latency, pause_fall_port);
        pause_fall_cycle = -1;
        pause_fall_port = -1;
      end
    end

    if (rel_fire && rst_n) begin
      htb_descriptor d;
      bit clean;
      clean = 0;
      if (outstanding.exists(int'(rel_handle))) begin
        d = outstanding[int'(rel_handle)];
        clean = 1;
        for (longint c = d.accept_cycle; c <= rel_show_cycle; c++)
          if (!rel_ready_history.exists(c) || !rel_ready_history[c])
            clean = 0;
        if (!rel_free.exists(d.accept_cycle + 6) || !rel_free[d.accept_cycle + 6])
          clean = 0;
      end
      released(rel_handle, rel_show_cycle, clean);
    end
    if (deq_fire && rst_n)
      dequeued(deq_data, deq_show_cycle);

    rel_prev_valid = (rel_valid === 1'b1);
    rel_prev_fire = rel_fire;
    rel_prev_handle = rel_handle;
    deq_prev_valid = (deq_valid === 1'b1);
    deq_prev_fire = deq_fire;
    deq_prev_data = deq_data;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  endtask

  longint hold_check_from = 0;
  int     slot_parity = -1;
  bit     enq_seen_since_release = 0;

  function automatic bit hold_check_ok();
    return cycle > hold_check_from;
  endfunction

  // fabric side checks
  always @(negedge hclk) begin
    #1;
    if (started && hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("bus slave not idle in fabric reset (hreadyout %b hresp %b)", hreadyout, hresp));
  end

  // bus master
  bit     bus_aborted;
  bit     core_ready_known = 0;
  bit     trace_bus = 0;
  longint request_hcycle;
  longint bus_request_cycle;
  longint bus_response_cycle;

  task automatic bus(input bit write, input bit [15:0] address, input bit [31:0] data,
                     output bit [31:0] read_data, output bit error,
                     input bit [2:0] size = 3'd2, input bit at_edge = 0);
    int waited;
    bus_aborted = 0;
    error = 0;
    read_data = 0;
    if (!at_edge)
      @(negedge hclk);
    while (!hresetn)
      @(negedge hclk);
    #0.5;
    if (hreadyout !== 1'b1)
      fail("hreadyout low with the bus idle");
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    bus_request_cycle = cycle;
    request_hcycle = hcycle;

    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    haddr = $urandom;
    hwdata = data;
    #1;
    waited = 0;
    while (hresetn && hreadyout !== 1'b1) begin
      @(negedge hclk);
      #1;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("bus access to %04h never completed", address));
        break;
      end
    end
    if (!hresetn) begin
      bus_aborted = 1;
      error = 1;
      hwdata = 0;
      return;
    end
    error = (hresp === 1'b1);
    read_data = hrdata;
    bus_response_cycle = cycle;
    if (trace_bus)
      $display("bus %s %04h %08h -> %s %08h, fabric cycles %0d to %0d", write ? "write" : "read", address, data,
               error ? "ERROR" : "OKAY", hrdata, request_hcycle, hcycle);
    if (!write && !error && $isunknown(hrdata))
      fail($sformatf("read of %04h returned unknown bits %h", address, hrdata));
    if ((write || error) && hrdata !== 32'd0)
      fail($sformatf("hrdata %h after %s of %04h", hrdata, error ? "an ERROR" : "a write", address));
    if (core_ready_known && waited > 20)
      fail($sformatf("access to %04h held %0d wait cycles", address, waited));
    if (hresp === 1'bx || hreadyout === 1'bx)
      fail("unknown bus response");
  endtask

  // register access with model upkeep
  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input bit expect_error = 0);
    bit [31:0] unused;
    bit error;
    bus(1, address, data, unused, error);
    if (bus_aborted)
      return;
    if (error != expect_error)
      fail($sformatf("write of %08h to %04h answered %s", data, address, error ? "ERROR" : "OKAY"));
    if (!error)
      note_write(address, data);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    bus(0, address, 0, data, error);
    if (bus_aborted)
      return;
    if (error != expect_error)
      fail($sformatf("read of %04h answered %s", address, error ? "ERROR" : "OKAY"));
    if (address == ADDR_TIME && !error)
      if (!meters.narrow(bus_request_cycle, bus_response_cycle, data))
        fail($sformatf("TIME read %0d fits no alignment of the time base", data));
  endtask

  task automatic reg_check(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    reg_read(address, data);
    if (!bus_aborted && data !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  function automatic void note_write(bit [15:0] address, bit [31:0] data);
    if (address == ADDR_TIME)
      meters.load(bus_request_cycle, bus_response_cycle, data);
    else if (address >= 16'h0100 && address < 16'h0200) begin
      int p, field;
      p = (address - 16'h0100) / 16;
      field = ((address - 16'h0100) % 16) / 4;
      case (field)
        0: settings.cir[p] = data[19:0];
        1: settings.pir[p] = data[19:0];
        2: settings.cbs[p] = data[15:0];
        3: settings.pbs[p] = data[15:0];
      endcase
    end else if (address >= 16'h0200 && address < 16'h0240) begin
      int q;
      q = (address - 16'h0200) / 8;
      if (address[2])
        settings.port_burst[q] = data[7:0];
      else
        settings.port_cost[q] = data[15:0];
    end else if (address >= 16'h0800 && address < 16'h1000)
      settings.link_priority[(address - 16'h0800) / 4] = data[2:0];
    else if (address >= 16'h1000 && address < 16'h1800)
      settings.flow_profile[(address - 16'h1000) / 4] = data[3:0];
    else if (address >= 16'h2000 && address < 16'h3000) begin
      int l;
      l = (address - 16'h2000) / 8;
      if (address[2])
        settings.link_depth[l] = data[7:0];
      else begin
        settings.link_cost[l] = data[15:0];
        settings.link_burst[l] = data[23:16];
        settings.link_overhead[l] = data[31:24];
      end
    end
  endfunction

  task automatic set_profile(int p, bit [19:0] cir, bit [19:0] pir, bit [15:0] cbs, bit [15:0] pbs);
    reg_write(addr_profile(p, 0), cir);
    reg_write(addr_profile(p, 1), pir);
    reg_write(addr_profile(p, 2), cbs);
    reg_write(addr_profile(p, 3), pbs);
  endtask

  task automatic set_link(int l, bit [15:0] cost, bit [7:0] burst, int overhead);
    reg_write(addr_link_shape(l), {8'(overhead), burst, cost});
  endtask

  // waiting
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && offered == null && outstanding.num() == 0;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("%0d descriptors never left (%0d still to send)", outstanding.num(), send_queue.size()));
      foreach (outstanding[h]) begin
        $display("  open handle %04h flow %0d link %0d accepted %0d", h, outstanding[h].flow,
                 outstanding[h].link, outstanding[h].accept_cycle);
        break;
      end
    end
  endtask

  // expected counters since the last core reset
  task automatic check_counters();
    longint red, full;
    htb_meter_model reference;
    red = 0;
    full = 0;
    foreach (drop_log[i])
      if (!drop_log[i].malformed) begin
        if (drop_log[i].red)
          red++;
        else
          full++;
      end
    reg_check(ADDR_ACCEPTED, 32'(count_accepted));
    reg_check(ADDR_SENT, 32'(count_sent));
    reg_check(ADDR_DROP_MALFORMED, 32'(count_malformed));
    reg_check(ADDR_DROP_RED, 32'(red));
    begin
      bit [31:0] link_full, pool_full;
      reg_read(ADDR_DROP_LINK_FULL, link_full);
      reg_read(ADDR_DROP_POOL_FULL, pool_full);
      if (longint'(link_full) + longint'(pool_full) != full)
        fail($sformatf("link full %0d and pool full %0d drops, expected %0d together", link_full, pool_full, full));
    end
  endtask

  task automatic check_full_counts(longint link_full, longint pool_full);
    reg_check(ADDR_DROP_LINK_FULL, 32'(link_full));
    reg_check(ADDR_DROP_POOL_FULL, 32'(pool_full));
  endtask

  // resets
  function automatic void flush_core();
    offered = null;
    outstanding.delete();
    accepted_order.delete();
    foreach (link_order[l])
      link_order[l].delete();
    drop_log.delete();
    for (int l = 0; l < MAX_LINKS; l++) begin
      depth_sure[l] = 0;
      depth_maybe[l] = 0;
      link_last_show[l] = -1;
      buckets[l] = null;
    end
    pool_sure = 0;
    pool_maybe = 0;
    for (int q = 0; q < 8; q++)
      port_last_link[q] = -1;
    count_accepted = 0;
    count_sent = 0;
    count_released = 0;
    count_malformed = 0;
    settings.clear();
    rel_prev_valid = 0;
    deq_prev_valid = 0;
  endfunction

  task automatic assert_core_reset();
    #($urandom_range(int'(period_ns * 1000.0) - 1) * 1ps);
    rst_n = 0;
    core_ready_known = 0;
    core_release_cycle = 64'sd1 << 60;
    // the descriptor on the link was never taken and is offered again after the sweep
    if (offered != null)
      send_queue.push_front(offered);
    flush_core();
  endtask

  // the synchronizer adds two cycles, and test mode none
  task automatic release_core_reset(int delay = 2);
    htb_meter_model base;
    longint nominal;
    @(negedge clk);
    rst_n = 1;
    core_release_cycle = cycle;
    release_delay = delay;
    enq_seen_since_release = 0;
    slot_parity = -1;
    hold_check_from = cycle + 2;
    nominal = -(cycle + delay);
    release_offset = nominal;
    base = new(settings);
    base.clear(nominal);
    meters.align(base, nominal - 2, nominal + 2);
  endtask

  task automatic core_reset(real length_ns = MIN_RESET_NS);
    assert_core_reset();
    #(length_ns * 1ns);
    release_core_reset();
  endtask

  task automatic fabric_reset(real length_ns = MIN_RESET_NS, bit access_at_release = 1);
    #($urandom_range(19999) * 1ps);
    hresetn = 0;
    hsel = 0;
    htrans = 0;
    #(length_ns * 1ns);
    @(negedge hclk);
    hresetn = 1;
  endtask

  task automatic wait_core_ready(int limit = 2000);
    bit [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      bus(0, ADDR_STATUS, 0, data, error);
      tries++;
      if (!error && data[0] !== 1'b1)
        fail($sformatf("STATUS reads %08h with OKAY", data));
    end while (error && tries < limit);
    if (error)
      fail("core never became ready on the bus");
    core_ready_known = 1;
  endtask

  task automatic read_num_links();
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    num_links = (data[24:16] == 0) ? 512 : int'(data[24:16]);
    if (num_links < 128 || num_links > 512 || num_links % 8 != 0) begin
      fail($sformatf("STATUS gives %0d links", num_links));
      num_links = 384;
    end
    links_per_port = num_links / 8;
  endtask

  // both resets fall after the clocks have run a few cycles, so that every flop behind a clock gate sees
  // the edge of its asynchronous reset in a two-state simulator too
  task automatic power_on();
    #(4 * period_ns * 1ns);
    rst_n = 0;
    hresetn = 0;
    started = 1;
    core_release_cycle = 64'sd1 << 60;
    flush_core();
    #(MIN_RESET_NS * 1ns);
    @(negedge hclk);
    hresetn = 1;
    release_core_reset();
    wait_core_ready();
    read_num_links();
    reg_check(ADDR_ID, ID_VALUE);
    align_time();
  endtask

  task automatic align_time();
    bit [31:0] data;
    reg_read(ADDR_TIME, data);
  endtask

  function automatic void report_alignment();
    $display("time base offset %0d..%0d, %0d alignments consistent", meters.offset_low(), meters.offset_high(),
             meters.count_alive());
  endfunction

  // traffic
  function automatic htb_descriptor random_descriptor(int flow_low = 0, int flow_high = 511, int port = -1);
    int p;
    p = (port < 0) ? $urandom_range(7) : port;
    return make($urandom_range(flow_high, flow_low), random_link(p));
  endfunction

  task automatic send_random(int n, int flow_low = 0, int flow_high = 511);
    repeat (n)
      send(random_descriptor(flow_low, flow_high));
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || offered != null) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask


  // workload
  function automatic htb_descriptor workload_descriptor();
    int flow;
    if ($urandom_range(99) < 25)
      flow = $urandom_range(31);
    else
      flow = $urandom_range(511, 32);
    if ($urandom_range(199) == 0)
      return make(flow, $urandom_range(511, num_links));
    return make(flow, random_link($urandom_range(7)));
  endfunction

  task automatic measure_output_latency(int port);
    int link;
    pause_drive[port] = 1;
    wait_cycles(4);
    link = random_link(port);
    send(make($urandom_range(511, 32), link, 64));
    send(make($urandom_range(511, 32), link, 64));
    wait_sent();
    wait_cycles(40);
    pause_fall_port = port;
    pause_drive[port] = 0;
    wait_cycles(30);
    if (pause_fall_port >= 0)
      fail($sformatf("nothing sent after the pause of port %0d fell", port));
    drain();
  endtask

  task automatic test_workload();
    power_on();
    set_profile(1, 20'h00800, 20'h01000, 16'd2000, 16'd3000);
    for (int f = 0; f < 32; f++)
      reg_write(addr_flow_profile(f), 1);

    // fill with every port paused, then let the backlog go
    pause_drive = 8'hFF;
    dequeue_slack = 0;
    wait_cycles(4);
    repeat (2400)
      send(workload_descriptor());
    enq_window_open = 1;
    wait_cycles(900);
    dequeue_slack = 8;
    deq_window_open = 1;
    pause_drive = 8'h00;
    while (deq_window_count < 300)
      wait_cycles(1);
    deq_window_open = 0;
    enq_window_open = 0;

    // steady traffic with some back-pressure and short pauses
    deq_ready_percent = 92;
    rel_ready_percent = 92;
    while (send_queue.size() > 0) begin
      wait_cycles($urandom_range(300, 100));
      pause_drive[$urandom_range(7)] = 1;
      wait_cycles($urandom_range(60, 10));
      pause_drive = 0;
    end
    deq_ready_percent = 100;
    rel_ready_percent = 100;
    drain();

    for (int q = 0; q < 8; q++)
      measure_output_latency(q);
    check_counters();

    $display("FIGURE enqueue_cycles_per_descriptor %0.3f",
             real'(enq_last_cycle - enq_first_cycle) / real'(enq_window_count - 1));
    $display("FIGURE dequeue_cycles_per_descriptor %0.3f",
             real'(deq_last_cycle - deq_first_cycle) / real'(deq_window_count - 1));
    $display("FIGURE verdict_latency_cycles %0d", verdict_latency_max);
    $display("FIGURE output_latency_cycles %0d", output_latency_max);
    if (verdict_latency_samples == 0)
      fail("no drop gave a verdict latency");
    if (real'(enq_last_cycle - enq_first_cycle) / real'(enq_window_count - 1) > 2.0)
      fail("enqueue slower than one descriptor every two cycles");
    if (real'(deq_last_cycle - deq_first_cycle) / real'(deq_window_count - 1) > 2.0)
      fail("dequeue slower than one descriptor every two cycles");
  endtask

  // A flow that refills one frame per tick passes the first frame of every tick, which places the time
  // base to within a cycle. It must have started from 0 in the cycle after the reset synchronizer released.
  task automatic probe_time_zero(int flow, int profile);
    set_profile(profile, 20'h54000, 20'h54000, 16'd84, 16'd84);
    reg_write(addr_flow_profile(flow), profile);
    repeat (80)
      send(make(flow, random_link(1 + $urandom_range(6)), 64));
    drain();
    if (meters.offset_low() > release_offset || meters.offset_high() > release_offset + 1)
      fail($sformatf("time base offset %0d..%0d after the core reset, expected %0d", meters.offset_low(),
                     meters.offset_high(), release_offset));
  endtask

  // meter colors, wire size and drops
  task automatic test_meter();
    int count;
    power_on();
    probe_time_zero(60, 9);
    set_profile(2, 0, 0, 0, 0);
    set_profile(3, 0, 0, 100, 300);
    set_profile(4, 20'h02000, 20'h04000, 300, 600);
    set_profile(5, 0, 0, 640, 640);
    set_profile(6, 20'hFFFFF, 20'hFFFFF, 300, 500);
    reg_write(addr_flow_profile(100), 3);
    reg_write(addr_flow_profile(101), 4);
    reg_write(addr_flow_profile(102), 5);
    reg_write(addr_flow_profile(104), 5);
    reg_write(addr_flow_profile(103), 2);
    reg_write(addr_flow_profile(105), 6);
    set_link(6, 0, 0, -24);
    set_link(7, 0, 0, -128);
    set_link(8, 0, 0, 127);

    // one flow back to back against a small bucket
    repeat (6)
      send(make(100, 5, 64));
    drain();
    repeat (40)
      send(make(105, random_link($urandom_range(7)), 64));
    drain();

    // refill between descriptors
    enq_gap_percent = 60;
    repeat (80)
      send(make(101, random_link($urandom_range(7))));
    drain();
    enq_gap_percent = 0;

    // short frames and signed overhead
    foreach (short_lengths[i])
      send(make(102, 6, short_lengths[i]));
    foreach (short_lengths[i])
      send(make(104, 7, short_lengths[i]));
    send(make(104, 8, 64));
    send(make(104, 8, 1400));
    drain();

    // directed drops, one at a time and back to back
    repeat (10) begin
      send(make(103, random_link($urandom_range(7))));
      wait_sent();
      wait_cycles($urandom_range(12, 1));
    end
    repeat (20)
      send(make(103, random_link($urandom_range(7))));
    drain();
    if (verdict_latency_samples < 20)
      fail($sformatf("only %0d drops gave a verdict latency", verdict_latency_samples));

    // release link held off with every descriptor red
    rel_hold_low = 1;
    repeat (60)
      send(make(103, random_link($urandom_range(7))));
    wait_cycles(300);
    count = count_accepted;
    wait_cycles(200);
    if (count_accepted != count)
      fail("descriptors still accepted with the release link held off");
    if (send_queue.size() == 0)
      fail("all 60 red descriptors were accepted with the release link held off");
    $display("%0d red descriptors taken with the release link held off", count_released);
    rel_hold_low = 0;
    drain();

    far_carry();

    // mixed traffic on the small buckets
    deq_ready_percent = 80;
    repeat (600) begin
      int flow;
      flow = ($urandom_range(1)) ? $urandom_range(105, 100) : $urandom_range(40, 0);
      send(make(flow, (flow == 102) ? 6 : random_link($urandom_range(7))));
    end
    drain();
    deq_ready_percent = 100;
    check_counters();
  endtask

  int short_lengths[] = '{0, 1, 40, 43, 44, 45, 63, 64, 68, 100, 107, 108, 147, 148, 149, 200, 16383};

  // The peak rate of profile 7 is 1 + 1/32 byte per tick, so a refill over an odd number of ticks drops
  // half of 1/16 byte. Each flow is emptied to 136 bytes, and 31 ticks later one descriptor is taken just
  // before a tick boundary and one of the same flow four cycles later, just after it, with a descriptor of
  // another flow between them. Behind a red descriptor the two dropped halves make up 1/16 byte and leave
  // exactly the 169 bytes that the second one needs. Behind a green or yellow one the half is lost, and
  // the second one is red by 1/16 byte.
  task automatic far_carry();
    int flow[2] = '{120, 121};
    int ahead_length[2] = '{1518, 44};
    int behind_length[2] = '{149, 85};
    htb_descriptor first[2], ahead[2], between[2], behind[2];
    longint low, high, target[2];
    int link, phase;

    set_profile(7, 0, 20'h01080, 0, 200);
    foreach (flow[i])
      reg_write(addr_flow_profile(flow[i]), 7);
    drain();
    wait_cycles(1);

    // the time of a descriptor is the time base 3 cycles after its acceptance
    low = meters.offset_low();
    high = meters.offset_high();
    if (high - low > 1)
      fail($sformatf("time base offset known only to %0d..%0d", low, high));
    target[0] = cycle + 2100;
    forever begin
      phase = int'((target[0] + 3 + low) % 64);
      if (target[0] % 2 == slot_parity && phase >= 60 && phase <= 62)
        break;
      target[0]++;
    end
    target[1] = target[0] + 64;

    link = random_link(3);
    foreach (flow[i]) begin
      first[i] = make(flow[i], link, 44);
      ahead[i] = make(flow[i], link, ahead_length[i]);
      between[i] = make(122, link, 44);
      behind[i] = make(flow[i], link, behind_length[i]);
    end

    foreach (flow[i]) begin
      wait_cycles(int'(target[i] - 2024 - 1 - cycle));
      send(first[i]);
    end
    foreach (flow[i]) begin
      wait_cycles(int'(target[i] - 1 - cycle));
      send(ahead[i]);
      send(between[i]);
      send(behind[i]);
    end
    drain();

    foreach (flow[i]) begin
      if (first[i].accept_cycle != target[i] - 2024 || ahead[i].accept_cycle != target[i] ||
          behind[i].accept_cycle != target[i] + 4)
        fail($sformatf("flow %0d: descriptors accepted at %0d, %0d and %0d, meant for %0d, %0d and %0d", flow[i],
                       first[i].accept_cycle, ahead[i].accept_cycle, behind[i].accept_cycle, target[i] - 2024,
                       target[i], target[i] + 4));
      if (behind[i].may_red == behind[i].may_pass)
        fail($sformatf("flow %0d: alignments of the time base disagree on handle %04h", flow[i], behind[i].handle));
    end
    if (!ahead[0].dropped || !behind[0].sent || behind[0].color_bit != 1)
      fail($sformatf("flow %0d: behind a red descriptor %04h was %s, expected yellow", flow[0], behind[0].handle,
                     behind[0].sent ? "sent green" : "dropped"));
    if (!ahead[1].sent || !behind[1].dropped)
      fail($sformatf("flow %0d: behind a yellow descriptor %04h was sent, expected red", flow[1], behind[1].handle));
  endtask

  // The second descriptor of a link is accepted at a sweep of cycles around the first one's win, so that
  // its pointer write lands on either side of the dequeue that empties the link. The win is taken as 4
  // cycles before the first one shows on deq_valid.
  task automatic win_around();
    htb_descriptor first, second;
    int link, win_delay, lead;
    longint target, win;
    string side;
    bit placed[int];

    // acceptance to win on an idle link
    link = random_link($urandom_range(7));
    first = make($urandom_range(511), link, 64);
    send(first);
    drain(300);
    win_delay = int'(handle_shown[int'(first.handle)] - first.accept_cycle) - 4;
    $display("win %0d cycles after the acceptance into an idle link", win_delay);
    wait_cycles(20);

    for (int step = 10; step >= -6; step -= 2) begin
      if (step > win_delay - 2)
        continue;
      link = random_link($urandom_range(7));
      first = make($urandom_range(511), link, 64);
      second = make($urandom_range(511), link);
      send(first);
      wait_sent();
      target = first.accept_cycle + win_delay - step;
      wait_cycles(int'(target - 1 - cycle));
      send(second);
      drain(300);

      if (!first.sent || !second.sent)
        fail($sformatf("link %0d: %04h and %04h accepted %0d cycles apart were not both sent", link,
                       first.handle, second.handle, second.accept_cycle - first.accept_cycle));
      else begin
        win = handle_shown[int'(first.handle)] - 4;
        lead = int'(win - second.accept_cycle);
        if (second.accept_cycle != target || lead != step)
          fail($sformatf("link %0d: second descriptor accepted %0d cycles before the win, meant for %0d", link,
                         lead, step));
        placed[lead] = 1;
        side = "before";
        if (lead < 0)
          side = "after";
        $display("link %0d: second accepted %0d cycles %s the win, shown %0d cycles after the first", link,
                 (lead < 0) ? -lead : lead, side, handle_shown[int'(second.handle)] - handle_shown[int'(first.handle)]);
      end
      wait_cycles(20);
    end

    foreach (placed_needed[i])
      if (!placed.exists(placed_needed[i]))
        fail($sformatf("no second descriptor accepted %0d cycles before the win", placed_needed[i]));
  endtask

  int placed_needed[] = '{8, 6, 4, 2, 0, -2, -4};

  // admission: malformed, depth limit, pool full, idle links
  task automatic test_admission();
    int link, other;
    htb_descriptor d;
    power_on();

    // single descriptors into idle links
    repeat (40) begin
      send(make($urandom_range(511), random_link($urandom_range(7))));
      drain(300);
    end
    for (int gap = 0; gap < 24; gap += 2) begin
      link = random_link($urandom_range(7));
      send(make($urandom_range(511), link, 64));
      wait_sent();
      wait_cycles(gap);
      send(make($urandom_range(511), link, 64));
      drain(300);
    end

    win_around();

    // malformed descriptors leave the meter alone
    set_profile(3, 0, 0, 200, 200);
    reg_write(addr_flow_profile(50), 3);
    for (int l = num_links; l < 512; l += 13)
      send(make(50, l, 64));
    send(make(50, 511, 64));
    for (int q = 0; q < 8; q++) begin
      link = random_link(q);
      send(make(50, link, 64, (q + 1 + $urandom_range(6)) % 8));
    end
    send(make(50, random_link(3), 64));
    send(make(50, random_link(4), 64));
    send(make(50, random_link(5), 64));
    drain();

    // depth limit of one link
    pause_drive = 8'h02;
    dequeue_slack = 0;
    wait_cycles(4);
    link = links_per_port + 5;
    reg_write(addr_link_depth(link), 5);
    repeat (9)
      send(make($urandom_range(511, 200), link));
    wait_sent();
    wait_cycles(20);
    reg_check(addr_link_depth(link), 32'h0005_0005, 32'h03FF_00FF);
    pause_drive = 8'h00;
    drain();
    reg_check(addr_link_depth(link), 32'h0000_0005, 32'h03FF_00FF);
    check_full_counts(4, 0);

    // depth limit with another link in between
    reg_write(addr_link_depth(link), 0);
    pause_drive = 8'h08;
    wait_cycles(4);
    link = 3 * links_per_port + 9;
    other = 3 * links_per_port + 30;
    reg_write(addr_link_depth(link), 3);
    repeat (6) begin
      send(make($urandom_range(511, 200), link));
      send(make($urandom_range(511, 200), other));
    end
    wait_sent();
    wait_cycles(20);
    reg_check(addr_link_depth(link), 32'h0003_0003, 32'h03FF_00FF);
    reg_check(addr_link_depth(other), 32'h0006_0000, 32'h03FF_00FF);
    pause_drive = 8'h00;
    drain();
    check_full_counts(4 + 3, 0);
    reg_write(addr_link_depth(link), 0);

    // depth reads while the link drains
    pause_drive = 8'h10;
    wait_cycles(4);
    link = 4 * links_per_port + 17;
    repeat (60)
      send(make($urandom_range(511, 200), link, 64));
    wait_sent();
    wait_cycles(20);
    pause_drive = 8'h00;
    while (link_order[link].size() > 0) begin
      bit [31:0] value;
      int queued;
      queued = link_order[link].size();
      reg_read(addr_link_depth(link), value);
      if (value[25:16] > queued || int'(value[25:16]) + 1 < link_order[link].size())
        fail($sformatf("LINK_DEPTH[%0d] reads %0d while %0d to %0d descriptors were queued", link, value[25:16],
                       link_order[link].size(), queued));
    end
    drain();

    // pool full, with a limited link and red descriptors that also meet the full pool
    set_profile(2, 0, 0, 0, 0);
    reg_write(addr_flow_profile(40), 2);
    other = 2 * links_per_port + 7;
    reg_write(addr_link_depth(other), 3);
    pause_drive = 8'hFF;
    wait_cycles(4);
    repeat (5)
      send(make($urandom_range(511, 200), other));
    repeat (525) begin
      int l;
      do
        l = $urandom_range(num_links - 1);
      while (l == other);
      send(make($urandom_range(511, 100), l));
    end
    send(make($urandom_range(511, 200), other));
    repeat (6)
      send(make(40, random_link($urandom_range(7)), 64));
    wait_sent();
    wait_cycles(20);
    check_full_counts(4 + 3 + 2 + 1, 16);
    pause_drive = 8'h00;
    dequeue_slack = 8;
    drain();
    check_counters();
  endtask

  // strict priority on a shaped port, shaping rates, pause in flight
  longint port_show[$];
  int     port_wire[$];
  int     watch_port = -1;
  int     strict_high = -1;
  int     strict_low = -1;
  longint pause_rise[8];

  task automatic test_priority();
    int high, low, rate_link, burst_link;
    real expected, measured;
    power_on();

    // two links of one shaped port
    reg_write(addr_port_cost(0), 213);
    reg_write(addr_port_burst(0), 4);
    high = 0;
    low = 1;
    reg_write(addr_priority(low), 1);
    pause_drive = 8'h01;
    wait_cycles(4);
    repeat (20) begin
      send(make($urandom_range(511), low, 64));
      send(make($urandom_range(511), high, 64));
    end
    wait_sent();
    wait_cycles(30);
    watch_port = 0;
    strict_high = high;
    strict_low = low;
    port_show.delete();
    port_wire.delete();
    pause_drive = 8'h00;
    drain();
    strict_high = -1;
    watch_port = -1;
    expected = 0;
    for (int i = 25; i < port_show.size(); i++)
      expected += real'(port_wire[i - 1]) * 213.0 / 256.0;
    measured = real'(port_show[port_show.size() - 1] - port_show[24]);
    $display("port 0 shaped: %0.1f cycles for %0.1f expected", measured, expected);
    if (measured < expected * 0.97 - 12 || measured > expected * 1.03 + 12)
      fail($sformatf("port 0 rate off: %0.1f cycles against %0.1f", measured, expected));

    // link buckets, with and without burst
    shaping_check = 1;
    rate_link = links_per_port + 2;
    burst_link = 2 * links_per_port + 3;
    set_link(rate_link, 512, 0, 0);
    set_link(burst_link, 300, 2, -8);
    link_alone[rate_link] = 1;
    link_alone[burst_link] = 1;
    pause_drive = 8'h06;
    wait_cycles(4);
    repeat (15) begin
      send(make($urandom_range(511), rate_link, 64));
      send(make($urandom_range(511), burst_link));
    end
    wait_sent();
    wait_cycles(30);
    pause_drive = 8'h00;
    drain(40000);
    shaping_check = 0;

    // pause raised while the port wins
    repeat (240)
      send(make($urandom_range(511), random_link(2 + $urandom_range(1))));
    repeat (12) begin
      wait_cycles($urandom_range(40, 10));
      pause_drive[2] = 1;
      pause_rise[2] = cycle;
      wait_cycles($urandom_range(60, 20));
      pause_drive[2] = 0;
      pause_rise[2] = -1;
    end
    drain();

    // every link's priority read back, then one backlog per round drained in strict order
    set_link(rate_link, 0, 0, 0);
    set_link(burst_link, 0, 0, 0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < num_links; i++) begin
        int l;
        l = (round == 0) ? i : num_links - 1 - i;
        reg_write(addr_priority(l), priority_pattern(l, round));
      end
      for (int l = 0; l < num_links; l++)
        reg_check(addr_priority(l), priority_pattern(l, round), 32'h7);
      pause_drive = 8'hFF;
      wait_cycles(4);
      for (int l = 0; l < num_links; l++)
        send(make($urandom_range(511), l, 64));
      wait_sent();
      wait_cycles(30);
      strict_ports = 8'hFF;
      pause_drive = 8'h00;
      drain();
      strict_ports = 0;
    end

    // round robin within each level, three descriptors on each of sixteen links of every port
    pause_drive = 8'hFF;
    wait_cycles(4);
    for (int q = 0; q < 8; q++)
      for (int k = 0; k < 16; k++)
        repeat (3)
          send(make($urandom_range(511), q * links_per_port + 3 * k + q % 3, 64));
    wait_sent();
    wait_cycles(30);
    strict_ports = 8'hFF;
    pause_drive = 8'h00;
    drain();

    // one port at a time, so that only its own hold-off spaces its wins
    for (int q = 0; q < 8; q++) begin
      pause_drive[q] = 1'b1;
      wait_cycles(4);
      for (int k = 0; k < 6; k++)
        repeat (2)
          send(make($urandom_range(511), q * links_per_port + 7 * k + 2, 64));
      wait_sent();
      wait_cycles(30);
      pause_drive[q] = 1'b0;
      drain();
    end

    // every link at one level, so that the turn alone orders each port
    reg_write(addr_port_cost(0), 0);
    reg_write(addr_port_burst(0), 0);
    for (int l = 0; l < num_links; l++)
      if (settings.link_priority[l] != 0)
        reg_write(addr_priority(l), 0);
    pause_drive = 8'hFF;
    wait_cycles(4);
    for (int l = 0; l < num_links; l++)
      send(make($urandom_range(511), l, 64));
    wait_sent();
    wait_cycles(30);
    for (int q = 0; q < 8; q++) begin
      port_gap_from[q] = cycle + 6;
      port_left[q] = 1;
    end
    port_gap_check = 1;
    pause_drive = 8'h00;
    drain();
    port_gap_check = 0;

    ready_without_win();
    strict_ports = 0;

    shaped_beside_busy();
    check_counters();
  endtask

  // Each port in turn is let out of pause for one second cycle of a slot, in which it is ready but cannot
  // win, and then for one first cycle, in which its next link in turn wins. Meanwhile a stream to a shaped
  // link with a depth limit of 1, in the bank of the link in turn, keeps that link's bucket word on the
  // read port, so a timer write taken from the slot without a win would stall the link in turn for over a
  // thousand cycles, and the next win would pass over it.
  task automatic ready_without_win();
    int shaped[2], rounds, next;
    shaped[0] = 4 * links_per_port + 40;
    shaped[1] = 7 * links_per_port + 40;
    reg_write(addr_port_cost(0), 0);
    reg_write(addr_port_burst(0), 0);
    foreach (shaped[i]) begin
      reg_write(addr_priority(shaped[i]), 7);
      set_link(shaped[i], 16'h1000, 0, 0);
      reg_write(addr_link_depth(shaped[i]), 1);
    end
    pause_drive = 8'hFF;
    wait_cycles(4);
    for (int l = 0; l < num_links; l++)
      if (l != shaped[0] && l != shaped[1])
        send(make($urandom_range(499), l, 64));
    wait_sent();
    wait_cycles(30);

    strict_ports = 8'hFF;
    for (int q = 0; q < 8; q++) begin
      rounds = 0;
      next = next_in_turn(q, shaped);
      while (next >= 0 && rounds < 60) begin
        wait_sent();
        repeat (12)
          send(make($urandom_range(511, 300), shaped[next / 256], 64));
        wait_cycles(3);
        open_for_one_cycle(q, 1 - slot_parity);
        wait_cycles(10);
        open_for_one_cycle(q, slot_parity);
        wait_cycles(10);
        next = next_in_turn(q, shaped);
        rounds++;
      end
    end
    wait_sent();
    pause_drive = 8'h00;
    drain();
    foreach (shaped[i]) begin
      set_link(shaped[i], 0, 0, 0);
      reg_write(addr_link_depth(shaped[i]), 0);
      reg_write(addr_priority(shaped[i]), 0);
    end
  endtask

  // the next link of port q after its last winner that holds a descriptor, or -1
  function automatic int next_in_turn(int q, int skip[2]);
    int first, last;
    first = q * links_per_port;
    last = (port_last_link[q] < 0) ? first - 1 : port_last_link[q];
    for (int k = 1; k <= links_per_port; k++) begin
      int x;
      x = first + (last - first + k) % links_per_port;
      if (x != skip[0] && x != skip[1] && link_order[x].size() > 0)
        return x;
    end
    return -1;
  endfunction

  // pause of port q low for exactly one cycle of the given parity, driven at the pin with the monitor's copy
  task automatic open_for_one_cycle(int q, int parity);
    do
      @(negedge clk);
    while ((cycle + 1) % 2 != parity);
    pause_drive[q] = 1'b0;
    pause[q] = 1'b0;
    @(negedge clk);
    pause_drive[q] = 1'b1;
    pause[q] = 1'b1;
  endtask

  // Half of the links are shaped to wait 1,344 cycles after a 64-byte frame, while unshaped traffic on the
  // other half goes on until every shaped link has sent its second frame. The timer writes of the busy
  // links then land while each shaped link waits. The halves swap for the second round.
  task automatic shaped_beside_busy();
    int shaped[$], busy[$];
    reg_write(addr_port_cost(0), 0);
    reg_write(addr_port_burst(0), 0);
    foreach (link_alone[l])
      link_alone[l] = 0;
    shaping_check = 1;
    for (int round = 0; round < 2; round++) begin
      shaped.delete();
      busy.delete();
      for (int l = 0; l < num_links; l++)
        if (l % 2 == round)
          shaped.push_back(l);
        else
          busy.push_back(l);
      foreach (shaped[i])
        set_link(shaped[i], 16'd4096, 0, 0);
      if (round > 0)
        foreach (busy[i])
          set_link(busy[i], 0, 0, 0);

      pause_drive = 8'hFF;
      wait_cycles(4);
      foreach (shaped[i])
        repeat (2)
          send(make($urandom_range(511), shaped[i], 64));
      wait_sent();
      wait_cycles(30);
      pause_drive = 8'h00;
      while (holding(shaped)) begin
        send(make($urandom_range(511), busy[$urandom_range(busy.size() - 1)], 64));
        wait_cycles(6);
      end
      drain();
    end
    shaping_check = 0;
  endtask

  function automatic bit holding(int links[$]);
    foreach (links[i])
      if (link_order[links[i]].size() > 0)
        return 1;
    return 0;
  endfunction

  // Within each group of eight the last member has a level of its own, and the others change from group to
  // group, so a write that lands on the wrong member or group shows. The second round writes in the other
  // order and takes the complement, so every level bit is read as 1 on every link.
  function automatic bit [2:0] priority_pattern(int link, int round);
    bit [2:0] choice[3] = '{3'd2, 3'd3, 3'd6};
    bit [2:0] level;
    level = (link % 8 == 7) ? 3'd7 : choice[(link % 8 + link / 8) % 3];
    return (round == 0) ? level : ~level;
  endfunction

  bit [7:0] strict_ports = 0;
  longint   port_last_show[8] = '{default: -1};
  int       port_last_link[8] = '{default: -1};
  bit       port_gap_check = 0;
  longint   port_gap_from[8];
  int       port_left[8];

  function automatic void watch(htb_descriptor d, int port, longint show_cycle);
    if (port == watch_port) begin
      port_show.push_back(show_cycle);
      port_wire.push_back(d.wire_bytes);
    end
    if (d.link == strict_low && strict_high >= 0)
      foreach (link_order[strict_high][i])
        if (!link_order[strict_high][i].dropped)
          fail($sformatf("link %0d sent while link %0d of higher priority holds %04h", strict_low, strict_high,
                         link_order[strict_high][i].handle));
    if (pause_rise[port] >= 0 && show_cycle > pause_rise[port] + 6)
      fail($sformatf("port %0d sent at %0d, paused since %0d", port, show_cycle, pause_rise[port]));

    // backlog of one port, all candidates from the start
    if (strict_ports[port])
      for (int l = port * links_per_port; l < (port + 1) * links_per_port; l++)
        if (settings.link_priority[l] < settings.link_priority[d.link] && link_order[l].size() > 0)
          fail($sformatf("link %0d of priority %0d sent while link %0d of priority %0d holds %04h", d.link,
                         settings.link_priority[d.link], l, settings.link_priority[l], link_order[l][0].handle));

    // within the level, the first link after the last winner, and no two wins of the port within 10 cycles
    if (strict_ports[port] && port_last_link[port] >= 0) begin
      int first, last;
      first = port * links_per_port;
      last = port_last_link[port] - first;
      for (int k = 1; k < links_per_port; k++) begin
        int x;
        x = first + (last + k) % links_per_port;
        if (x == d.link)
          break;
        if (settings.link_priority[x] == settings.link_priority[d.link] && link_order[x].size() > 0)
          fail($sformatf("link %0d sent after link %0d, passing link %0d of the same priority", d.link,
                         port_last_link[port], x));
      end
      if (show_cycle - port_last_show[port] < 10)
        fail($sformatf("port %0d sent at %0d and %0d, less than 10 cycles apart", port, port_last_show[port],
                       show_cycle));
    end

    // with unshaped ports, a backlogged port wins again once each other port has had its turn
    if (port_gap_check && port_left[port] > 0 && show_cycle - port_gap_from[port] > 20)
      fail($sformatf("port %0d sent at %0d, %0d cycles after its turn came with a backlog", port, show_cycle,
                     show_cycle - port_gap_from[port]));
    port_gap_from[port] = show_cycle;
    port_left[port] = 0;
    for (int l = port * links_per_port; l < (port + 1) * links_per_port; l++)
      port_left[port] += link_order[l].size();
    port_last_show[port] = show_cycle;
    port_last_link[port] = d.link;
  endfunction

  // back-pressure on both output links
  task automatic test_backpressure();
    power_on();
    set_profile(1, 20'h00800, 20'h01000, 16'd2000, 16'd3000);
    for (int f = 0; f < 32; f++)
      reg_write(addr_flow_profile(f), 1);
    repeat (3000)
      send(workload_descriptor());
    while (send_queue.size() > 0) begin
      enq_gap_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(70);
      case ($urandom_range(4))
        0: deq_hold_low = 1;
        1: rel_hold_low = 1;
        2: begin
          deq_hold_low = 1;
          rel_hold_low = 1;
        end
        3: deq_ready_percent = 30;
        4: pause_drive = 8'($urandom);
      endcase
      wait_cycles($urandom_range(250, 20));
      deq_hold_low = 0;
      rel_hold_low = 0;
      deq_ready_percent = 100;
      pause_drive = 0;
      wait_cycles($urandom_range(150, 20));
    end
    enq_gap_percent = 0;
    drain();
    check_counters();
  endtask

  // configuration under traffic and the register map
  task automatic test_config();
    bit [31:0] value, unused;
    bit error;
    int link;
    power_on();

    // map, sizes and errors
    reg_check(ADDR_STATUS, {7'd0, 9'(num_links), 15'd0, 1'b1}, 32'h01FF_0001);
    reg_read(16'h000C, value, 1);
    reg_read(16'h0028, value, 1);
    reg_read(16'h0300, value, 1);
    reg_read(addr_priority(num_links), value, 1);
    reg_write(addr_priority(num_links), 1, 1);
    reg_write(ADDR_ID, 0, 1);
    reg_write(ADDR_STATUS, 0, 1);
    reg_write(ADDR_ACCEPTED, 0, 1);
    reg_write(ADDR_DROP_RED, 0, 1);
    bus(0, ADDR_ID, 0, value, error, 3'd0);
    if (!error)
      fail("byte read answered OKAY");
    bus(1, addr_profile(1, 0), 1, unused, error, 3'd1);
    if (!error)
      fail("halfword write answered OKAY");
    reg_check(ADDR_ID, ID_VALUE);

    // reset values and read back
    reg_check(addr_profile(7, 0), 32'hFFFFF, 32'hFFFFF);
    reg_check(addr_profile(7, 3), 32'hFFFF, 32'hFFFF);
    reg_check(addr_port_cost(3), 0, 32'hFFFF);
    reg_check(addr_link_shape(num_links - 1), 0);
    for (int p = 0; p < 16; p++)
      for (int field = 0; field < 4; field++) begin
        value = $urandom;
        reg_write(addr_profile(p, field), value);
        reg_check(addr_profile(p, field), value, field < 2 ? 32'hFFFFF : 32'hFFFF);
      end
    for (int q = 0; q < 8; q++) begin
      value = $urandom;
      reg_write(addr_port_cost(q), value);
      reg_check(addr_port_cost(q), value, 32'hFFFF);
      reg_write(addr_port_burst(q), value);
      reg_check(addr_port_burst(q), value, 32'hFF);
      reg_write(addr_port_cost(q), 0);
      reg_write(addr_port_burst(q), 0);
    end

    // port registers kept through accesses at other addresses
    for (int q = 0; q < 8; q++) begin
      reg_write(addr_port_cost(q), 16'(4097 * q + 1));
      reg_write(addr_port_burst(q), 8'(37 * q + 5));
    end
    reg_write(addr_profile(3, 1), 32'h0005A);
    reg_write(addr_link_depth(9), 32'h0000_00C3);
    reg_write(addr_flow_profile(9), 32'h0000_000B);
    reg_read(ADDR_STATUS, value);
    for (int q = 0; q < 8; q++) begin
      reg_check(addr_port_cost(q), 16'(4097 * q + 1), 32'hFFFF);
      reg_check(addr_port_burst(q), 8'(37 * q + 5), 32'hFF);
    end
    for (int q = 0; q < 8; q++) begin
      reg_write(addr_port_cost(q), 0);
      reg_write(addr_port_burst(q), 0);
    end
    reg_write(addr_link_depth(9), 0);
    reg_write(addr_flow_profile(9), 0);

    repeat (12) begin
      link = $urandom_range(num_links - 1);
      value = $urandom;
      reg_write(addr_priority(link), value);
      reg_check(addr_priority(link), value, 32'h7);
      reg_write(addr_link_shape(link), value);
      reg_check(addr_link_shape(link), value);
      reg_write(addr_link_depth(link), value);
      reg_check(addr_link_depth(link), value, 32'hFF);
      reg_write(addr_flow_profile(link), value);
      reg_check(addr_flow_profile(link), value, 32'hF);
      reg_write(addr_link_shape(link), 0);
      reg_write(addr_link_depth(link), 0);
      reg_write(addr_flow_profile(link), 0);
    end

    // two profiles alike, every other one red
    set_profile(0, 20'hFFFFF, 20'hFFFFF, 16'hFFFF, 16'hFFFF);
    set_profile(1, 20'hFFFFF, 20'hFFFFF, 16'hFFFF, 16'hFFFF);
    for (int p = 2; p < 16; p++)
      set_profile(p, 0, 0, 0, 0);
    set_profile(8, 20'hFFFFF, 20'hFFFFF, 300, 300);
    set_profile(9, 20'hFFFFF, 20'hFFFFF, 300, 300);
    reg_write(addr_flow_profile(7), 8);
    reg_write(addr_flow_profile(9), 8);
    link = 20;

    // same values rewritten under traffic on the same rows
    repeat (3000) begin
      int pick;
      pick = $urandom_range(3);
      if (pick == 0)
        send(make(7, link, 64));
      else if (pick == 1)
        send(make(9, link + 1));
      else
        send(make($urandom_range(511, 32), random_link($urandom_range(7))));
    end
    for (int i = 0; i < 40; i++) begin
      wait_cycles($urandom_range(20));
      reg_write(addr_flow_profile(7), (i % 2) ? 8 : 9);
      reg_write(addr_flow_profile(9), (i % 2) ? 9 : 8);
      reg_write(addr_link_shape(link), {8'd0, 8'(i), 16'd0});
      reg_write(addr_link_depth(link + 1), (i % 2) ? 0 : 255);
      reg_write(addr_priority(link), i);
      reg_check(addr_flow_profile(7), (i % 2) ? 8 : 9, 32'hF);
      reg_check(addr_link_shape(link), {8'd0, 8'(i), 16'd0});
    end
    wait_sent();

    // profile changes that take effect under traffic
    reg_write(addr_flow_profile(7), 0);
    repeat (1200) begin
      if ($urandom_range(1))
        send(make(7, link, 64));
      else
        send(make($urandom_range(511, 32), random_link($urandom_range(7))));
    end
    for (int i = 0; i < 12; i++) begin
      wait_cycles($urandom_range(80, 10));
      uncertain_flow = 7;
      uncertain_until = 64'sd1 << 60;
      reg_write(addr_flow_profile(7), (i % 2) ? 0 : 2);
      uncertain_until = bus_response_cycle + 1;
      wait_cycles($urandom_range(40, 10));
      reg_check(addr_flow_profile(7), (i % 2) ? 0 : 2, 32'hF);
      uncertain_link = link;
      uncertain_until = 64'sd1 << 60;
      reg_write(addr_link_shape(link), {8'($signed(-20 + 4 * i)), 8'd0, 16'd0});
      uncertain_until = bus_response_cycle + 1;
      wait_cycles($urandom_range(40, 10));
      reg_check(addr_link_shape(link), {8'($signed(-20 + 4 * i)), 8'd0, 16'd0});
      uncertain_link = -1;
    end
    drain();
    uncertain_flow = -1;
    check_counters();

    held_once();

    // time base write and read
    reg_write(ADDR_TIME, 32'h0123_4000);
    reg_read(ADDR_TIME, value);
    if (value - 32'h0123_4000 > 32'd400)
      fail($sformatf("TIME reads %08h after a write of 01234000", value));
    repeat (200)
      send(make($urandom_range(7, 9), random_link($urandom_range(7)), 64));
    drain();
  endtask

  // A stream of one flow to one link offers a descriptor in every slot, and each table write of that flow or
  // link meets an enqueue read. Each write may hold enq_ready low for one slot only.
  task automatic held_once();
    int flow, link, held;
    bit writing;
    flow = 33;
    link = 2 * links_per_port + 11;
    for (int kind = 0; kind < 3; kind++) begin
      repeat (40)
        send(make(flow, link, 64));
      wait_cycles(12);
      writing = 1;
      held = 0;
      fork
        begin
          case (kind)
            0: reg_write(addr_flow_profile(flow), 0);
            1: reg_write(addr_link_shape(link), 0);
            default: reg_write(addr_link_depth(link), 0);
          endcase
          writing = 0;
        end
        while (writing) begin
          @(negedge clk);
          #1;
          if (cycle % 2 == slot_parity && enq_ready !== 1'b1)
            held++;
        end
      join
      if (send_queue.size() == 0)
        fail("the stream ran out before the write ended");
      if (held > 1)
        fail($sformatf("enq_ready held low in %0d slots for one write (kind %0d)", held, kind));
      drain();
    end
  endtask

  // idle times past the wraps of time stamps and empty times
  function automatic bit [31:0] now_estimate();
    return 32'(cycle + meters.first_alive().offset);
  endfunction

  task automatic cross_boundary(int bits);
    bit [31:0] now, target;
    now = now_estimate();
    target = ((now >> bits) + 1) << bits;
    if (target - now < 1200)
      wait_cycles(int'(target - now) + 200);
    else begin
      reg_write(ADDR_TIME, target - 300);
      wait_cycles(360);
    end
    align_time();
  endtask

  // loads stay below 2^20 cycles, so that no port bucket reads as in debt, and each lands just before a
  // flow boundary that it would cross
  task automatic advance_time(bit [31:0] target);
    bit [31:0] now, boundary, step;
    forever begin
      now = now_estimate();
      if (target - now < 32'd2000 || target - now > 32'h8000_0000) begin
        if (target - now < 32'd2000)
          wait_cycles(int'(target - now));
        break;
      end
      boundary = ((now >> 22) + 1) << 22;
      step = target;
      if (boundary - now < 32'd2000)
        step = now;
      else if (boundary - now < step - now)
        step = boundary - 300;
      if (step - now > 32'h000F_0000)
        step = now + 32'h000F_0000;
      if (step == now)
        wait_cycles(int'(boundary - now) + 100);
      else begin
        reg_write(ADDR_TIME, step);
        align_time();
      end
    end
    align_time();
  endtask

  task automatic jump_to(bit [31:0] value);
    advance_time(value);
  endtask

  task automatic idle_link(int link, bit [31:0] span);
    bit [31:0] start;
    longint accepted;
    send(make(201, link, 64));
    drain();
    wait_cycles(3000);
    start = now_estimate();
    while (now_estimate() - start < span - 32'h0008_0000)
      cross_boundary(19);
    jump_to(start + span);
    send(make(201, link, 64));
    wait_sent();
    accepted = cycle;
    drain(2000);
    if (cycle - accepted > 60)
      fail($sformatf("link %0d took %0d cycles after idling %0d cycles", link, cycle - accepted, span));
  endtask

  task automatic idle_flow(int flow, bit [31:0] span);
    bit [31:0] start;
    repeat (7)
      send(make(flow, random_link($urandom_range(7)), 64));
    drain();
    start = now_estimate();
    advance_time(start + span);
    repeat (7)
      send(make(flow, random_link($urandom_range(7)), 64));
    drain();
  endtask

  task automatic test_wrap();
    int link;
    power_on();
    set_profile(6, 20'h00010, 20'h00010, 500, 500);
    reg_write(addr_flow_profile(200), 6);
    link = 6 * links_per_port + 12;
    set_link(link, 8192, 0, 0);

    // link between half and one wrap, past one and past two
    idle_link(link, 32'h0018_0000);
    idle_link(link, 32'h0020_03E8);
    idle_link(link, 32'h0040_03E8);

    // flow past one epoch, one wrap and two wraps
    idle_flow(200, 32'h0040_03E8);
    idle_flow(200, 32'h0100_03E8);
    idle_flow(200, 32'h0200_03E8);
    check_counters();
    report_alignment();

    every_flow_epoch(link);
    every_link_epoch();
    for (int group = 0; group < 3; group++) begin
      link_debt_epoch(group, 2'd1);
      link_debt_epoch(group, 2'd2);
    end
    check_counters();
  endtask

  // Every flow is drained just before a flow epoch boundary. Right after it each flow must still be empty,
  // and two epochs later each must be full again. The peak rate refills 1/256 byte per tick, which only an
  // elapsed time taken from a wrong tag can turn into a full bucket. The epoch before the boundary is even,
  // so a tag stored with its low bit set is a whole epoch off.
  task automatic every_flow_epoch(int shaped_link);
    bit [31:0] boundary;
    set_profile(0, 0, 20'h00010, 16'd100, 16'd100);
    boundary = (((now_estimate() + 32'h0001_0000) >> 22) + 1) << 22;
    if (!boundary[22])
      boundary += 32'h0040_0000;
    jump_to(boundary - 1600);
    for (int round = 0; round < 3; round++) begin
      for (int f = 0; f < 512; f++)
        send(make(f, flow_link(f, shaped_link), 64));
      drain();
      if (round == 0)
        jump_to(boundary + 200);
      else if (round == 1)
        jump_to(boundary + 32'h0080_0400);
    end
    set_profile(0, 20'hFFFFF, 20'hFFFFF, 16'hFFFF, 16'hFFFF);
  endtask

  function automatic int flow_link(int flow, int avoid);
    int l;
    l = flow % num_links;
    return (l == avoid) ? l + 1 : l;
  endfunction

  // Every link is shaped and left idle for three link epochs while two keeper links go on. After that each
  // must be old again, so a second descriptor waits only for its own debit and not for the stale empty time.
  task automatic every_link_epoch();
    int keeper[2];
    keeper[0] = 5;
    keeper[1] = 5 * links_per_port + 20;
    for (int l = 0; l < num_links; l++)
      set_link(l, 16'd2048, 1, 0);
    jump_to((((now_estimate() + 32'h0000_1000) >> 19) + 1) << 19);
    for (int l = 0; l < num_links; l++)
      send(make($urandom_range(511, 300), l, 64));
    drain();
    repeat (3) begin
      jump_to(now_estimate() + 32'h0008_0000);
      foreach (keeper[k])
        send(make($urandom_range(511, 300), keeper[k], 64));
      drain();
    end
    for (int l = 0; l < num_links; l++)
      if (l != keeper[0] && l != keeper[1])
        repeat (2)
          send(make($urandom_range(511, 300), l, 64));
    drain(6000);
  endtask

  // A third of the links send three descriptors each. The second leaves in debt, and a link epoch boundary
  // falls between the first and the second, so the debt must carry into the new epoch and hold back the
  // third. The boundary is one where TIME[20:19] becomes epoch, 1 or 2.
  task automatic link_debt_epoch(int group, bit [1:0] epoch);
    bit [31:0] boundary;
    boundary = (((now_estimate() + 32'h0010_0000) >> 19) + 1) << 19;
    while (boundary[20:19] != epoch)
      boundary += 32'h0008_0000;
    jump_to(boundary - 1300);
    pause_drive = 8'hFF;
    for (int l = group; l < num_links; l += 3)
      repeat (3)
        send(make($urandom_range(511, 300), l, 64));
    wait_sent();
    wait_cycles(int'(boundary - 290 - now_estimate()));
    shaping_check = 1;
    pause_drive = 8'h00;
    drain(8000);
    shaping_check = 0;
  endtask

  // resets
  task automatic traffic_burst(int n);
    repeat (n)
      send(workload_descriptor());
  endtask

  task automatic check_reset_values();
    reg_check(addr_profile(1, 0), 32'hFFFFF, 32'hFFFFF);
    reg_check(addr_profile(5, 2), 32'hFFFF, 32'hFFFF);
    reg_check(addr_flow_profile(3), 0, 32'hF);
    reg_check(addr_link_shape(5), 0);
    reg_check(addr_link_depth(5), 0, 32'h03FF_00FF);
    reg_check(addr_priority(5), 0, 32'h7);
    reg_check(addr_port_cost(2), 0, 32'hFFFF);
  endtask

  task automatic first_access_after_core_reset();
    bit [31:0] data;
    bit error;
    bus(0, ADDR_ID, 0, data, error);
    if (!error)
      fail("bus access answered OKAY during the sweep");
    wait_core_ready();
    if (cycle - core_release_cycle > SWEEP_CYCLES + 200)
      fail($sformatf("core ready on the bus %0d cycles after release", cycle - core_release_cycle));
    reg_check(ADDR_ID, ID_VALUE);
    align_time();
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit error;
    power_on();
    set_profile(1, 20'h00800, 20'h01000, 16'd2000, 16'd3000);
    set_profile(5, 20'h12345, 20'h23456, 16'd777, 16'd888);
    for (int f = 0; f < 32; f++)
      reg_write(addr_flow_profile(f), 1);
    set_link(5, 100, 1, -4);
    reg_write(addr_priority(5), 3);
    for (int round = 0; round < 3; round++) begin
      deq_ready_percent = 85;
      rel_ready_percent = 85;
      traffic_burst(700);
      wait_cycles($urandom_range(700, 200));
      pause_drive = 8'($urandom);
      wait_cycles($urandom_range(60));
      fork
        bus(0, addr_profile(5, 0), 0, data, error);
        begin
          wait_cycles($urandom_range(20));
          core_reset(MIN_RESET_NS + real'($urandom_range(round * 400)));
        end
      join
      if (!error && data[19:0] != 20'h12345 && round == 0)
        fail($sformatf("read cut by a core reset answered OKAY with %08h", data));
      pause_drive = 0;
      first_access_after_core_reset();
      check_reset_values();
      deq_ready_percent = 100;
      rel_ready_percent = 100;
      drain();
      check_counters();
      set_profile(5, 20'h12345, 20'h23456, 16'd777, 16'd888);
    end

    // test mode takes the core reset straight from its pin
    assert_core_reset();
    #(MIN_RESET_NS * 1ns);
    test_mode = 1;
    release_core_reset(0);
    wait_cycles(8);
    test_mode = 0;
    first_access_after_core_reset();
    probe_time_zero(60, 9);
    check_counters();
  endtask

  task automatic test_reset_fabric();
    bit [31:0] data, previous;
    bit error;
    longint accepted;
    power_on();
    set_profile(1, 20'h00800, 20'h01000, 16'd2000, 16'd3000);
    for (int f = 0; f < 32; f++)
      reg_write(addr_flow_profile(f), 1);
    set_profile(3, 20'h13579, 20'h2468A, 16'd1234, 16'd4321);
    enq_gap_percent = 30;
    deq_ready_percent = 90;
    traffic_burst(2500);
    for (int round = 0; round < 5; round++) begin
      wait_cycles($urandom_range(300, 50));
      reg_read(addr_port_burst(3), previous);
      accepted = count_accepted;
      fork
        bus(1, addr_port_burst(3), 32'(round + 10), data, error);
        begin
          @(negedge hclk);
          #($urandom_range(8) * 20ns);
          fabric_reset(MIN_RESET_NS + real'($urandom_range(round * 300)));
        end
      join
      // access in the first cycle after release
      bus(0, addr_profile(3, 0), 0, data, error, 3'd2, 1);
      if (error || data[19:0] !== 20'h13579)
        fail($sformatf("first read after the fabric reset: %s %08h", error ? "ERROR" : "OKAY", data));
      reg_read(addr_port_burst(3), data);
      if (data[7:0] != previous[7:0] && data[7:0] != 8'(round + 10))
        fail($sformatf("write cut by the fabric reset left %08h", data));
      if (count_accepted == accepted)
        fail("traffic stopped during the fabric reset");
      bus(1, addr_port_burst(4), 32'(round + 20), data, error, 3'd2, 0);
      reg_check(addr_port_burst(4), 32'(round + 20), 32'hFF);
    end
    wait_sent();
    enq_gap_percent = 0;
    deq_ready_percent = 100;
    drain();
    check_counters();
    reg_check(addr_profile(1, 3), 3000, 32'hFFFF);
  endtask

  // each reset at each cycle of one bus access
  task automatic crossing_case(int kind, bit write, int delay_ps);
    bit [31:0] data, first_data;
    bit error, first_error;
    bit core, fabric;
    longint response_cycle;
    core = (kind != 0);
    fabric = (kind != 1);
    reg_write(addr_profile(5, 0), 32'h0AAAA);
    reg_write(addr_profile(4, 0), 32'h05555);
    data = 0;
    error = 0;
    fork
      begin
        bus(write, addr_profile(5, 0), 32'h0F00F, data, error);
        response_cycle = bus_aborted ? -1 : bus_response_cycle;
      end
      begin
        @(negedge hclk);
        #(delay_ps * 1ps);
        if (core)
          assert_core_reset();
        if (fabric) begin
          hresetn = 0;
          hsel = 0;
          htrans = 0;
        end
        #(MIN_RESET_NS * 1ns);
        if (core)
          release_core_reset();
        if (fabric) begin
          @(negedge hclk);
          hresetn = 1;
        end else
          @(negedge hclk);
        bus(0, core ? ADDR_ID : addr_profile(4, 0), 0, first_data, first_error, 3'd2, 1);
      end
    join

    // the cut access
    if (!write && !error && !bus_aborted && data[19:0] !== 20'h0AAAA)
      fail($sformatf("read cut by a reset (kind %0d, %0d ps) answered OKAY with %08h", kind, delay_ps, data));

    // the first access after release
    if (core && !first_error)
      fail($sformatf("first access after a core reset (kind %0d) answered OKAY", kind));
    if (!core && (first_error || first_data[19:0] !== 20'h05555))
      fail($sformatf("first access after a fabric reset (%0d ps): %s %08h", delay_ps,
                     first_error ? "ERROR" : "OKAY", first_data));

    if (core) begin
      wait_core_ready();
      align_time();
      reg_check(addr_profile(5, 0), 32'hFFFFF, 32'hFFFFF);
      reg_check(addr_profile(4, 0), 32'hFFFFF, 32'hFFFFF);
    end else begin
      reg_read(addr_profile(5, 0), data);
      if (data[19:0] !== 20'h0AAAA && !(write && data[19:0] === 20'h0F00F))
        fail($sformatf("write cut by a fabric reset (%0d ps) left %08h", delay_ps, data));
      reg_check(addr_profile(4, 0), 32'h05555, 32'hFFFFF);
    end
  endtask

  task automatic test_reset_crossing();
    bit [31:0] data;
    bit error;
    longint start, length;
    power_on();
    start = hcycle;
    bus(0, addr_profile(5, 0), 0, data, error);
    length = hcycle - start;
    $display("a register read takes %0d fabric cycles", length);
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int step = 0; step <= 2 * length + 2; step++) begin
          crossing_case(kind, write, step * 10000 + $urandom_range(999));
          if (step % 4 == 0)
            begin
              send(make($urandom_range(511), random_link($urandom_range(7))));
              drain();
            end
        end
    traffic_burst(200);
    drain();
    check_counters();
  endtask

  task automatic test_reset_both();
    bit [31:0] data;
    bit error;
    power_on();
    for (int round = 0; round < 4; round++) begin
      set_profile(2, 20'h00400, 20'h00800, 16'd600, 16'd900);
      for (int f = 0; f < 16; f++)
        reg_write(addr_flow_profile(f * 7), 2);
      deq_ready_percent = 70;
      rel_ready_percent = 70;
      enq_gap_percent = 20;
      traffic_burst(600);
      wait_cycles($urandom_range(800, 100));
      fork
        begin
          #($urandom_range(30000) * 1ps);
          hresetn = 0;
          hsel = 0;
          htrans = 0;
        end
        assert_core_reset();
      join
      #(MIN_RESET_NS * 1ns);
      fork
        release_core_reset();
        begin
          @(negedge hclk);
          hresetn = 1;
        end
      join
      bus(0, ADDR_ID, 0, data, error, 3'd2, 1);
      if (!error)
        fail("first access after both resets answered OKAY");
      wait_core_ready();
      align_time();
      check_reset_values();
      deq_ready_percent = 100;
      rel_ready_percent = 100;
      enq_gap_percent = 0;
      drain();
      check_counters();
    end
  endtask

  task automatic run_test();
    for (int q = 0; q < 8; q++)
      pause_rise[q] = -1;
    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "meter": begin
        watchdog_cycles = 40000;
        test_meter();
      end
      "admission": begin
        watchdog_cycles = 40000;
        test_admission();
      end
      "priority": begin
        watchdog_cycles = 140000;
        test_priority();
      end
      "backpressure": begin
        watchdog_cycles = 60000;
        test_backpressure();
      end
      "config": begin
        watchdog_cycles = 60000;
        test_config();
      end
      "wrap": begin
        watchdog_cycles = 120000;
        test_wrap();
      end
      "reset_core": begin
        watchdog_cycles = 40000;
        test_reset_core();
      end
      "reset_fabric": begin
        watchdog_cycles = 40000;
        test_reset_fabric();
      end
      "reset_crossing": begin
        watchdog_cycles = 120000;
        test_reset_crossing();
      end
      "reset_both": begin
        watchdog_cycles = 40000;
        test_reset_both();
      end
      default:
        fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_bus = $test$plusargs("trace_bus");
    void'($urandom(seed));
    for (int l = 0; l < MAX_LINKS; l++)
      link_last_show[l] = -1;
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    run_test();
    report_alignment();
    $display("%0d accepted, %0d sent, %0d released since the last core reset", count_accepted, count_sent,
             count_released);
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
