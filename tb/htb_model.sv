package htb_model_pkg;

  localparam int FLOWS = 512;
  localparam int PROFILES = 16;
  localparam int SLOTS = 512;
  localparam int MAX_LINKS = 512;

  typedef enum byte {GREEN = 0, YELLOW = 1, RED = 2, NONE = 3} color_t;

  function automatic int wire_size(int length, int overhead);
    int size;
    size = length + 20 + overhead;
    return (size < 64) ? 64 : size;
  endfunction

  // register contents as last written over the bus
  class htb_settings;
    bit [19:0]        cir[PROFILES];
    bit [19:0]        pir[PROFILES];
    bit [15:0]        cbs[PROFILES];
    bit [15:0]        pbs[PROFILES];
    bit [3:0]         flow_profile[FLOWS];
    bit [15:0]        link_cost[MAX_LINKS];
    bit [7:0]         link_burst[MAX_LINKS];
    bit signed [7:0]  link_overhead[MAX_LINKS];
    bit [7:0]         link_depth[MAX_LINKS];
    bit [2:0]         link_priority[MAX_LINKS];
    bit [15:0]        port_cost[8];
    bit [7:0]         port_burst[8];

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PROFILES; p++) begin
        cir[p] = 20'hFFFFF;
        pir[p] = 20'hFFFFF;
        cbs[p] = 16'hFFFF;
        pbs[p] = 16'hFFFF;
      end
      foreach (flow_profile[f])
        flow_profile[f] = 0;
      for (int l = 0; l < MAX_LINKS; l++) begin
        link_cost[l] = 0;
        link_burst[l] = 0;
        link_overhead[l] = 0;
        link_depth[l] = 0;
        link_priority[l] = 0;
      end
      for (int q = 0; q < 8; q++) begin
        port_cost[q] = 0;
        port_burst[q] = 0;
      end
    endfunction
  endclass

  // flow meters for one assumed alignment of the time base (now = cycle + offset)
  class htb_meter_model;
    longint          offset;
    bit              alive;
    htb_settings     settings;
    bit [19:0]       committed[FLOWS];
    bit [19:0]       peak[FLOWS];
    bit [15:0]       stamp[FLOWS];
    bit [1:0]        tag[FLOWS];
    bit              old[FLOWS];
    bit [31:0]       last_now;

    function new(htb_settings settings);
      this.settings = settings;
      alive = 1;
    endfunction

    function htb_meter_model copy();
      htb_meter_model twin;
      twin = new(settings);
      twin.offset = offset;
      twin.alive = alive;
      twin.committed = committed;
      twin.peak = peak;
      twin.stamp = stamp;
      twin.tag = tag;
      twin.old = old;
      twin.last_now = last_now;
      return twin;
    endfunction

    function bit [31:0] now_at(longint cycle);
      return 32'(cycle + offset);
    endfunction

    // state after the initialization sweep
    function void clear(longint offset);
      this.offset = offset;
      for (int f = 0; f < FLOWS; f++) begin
        committed[f] = 0;
        peak[f] = 0;
        stamp[f] = 0;
        tag[f] = 0;
        old[f] = 1;
      end
      last_now = 0;
    endfunction

    function void epoch_change(bit [1:0] epoch);
      for (int f = 0; f < FLOWS; f++)
        if (2'(epoch - tag[f]) >= 2)
          old[f] = 1;
    endfunction

    // natural progress of the time base up to now
    function void advance(bit [31:0] now);
      bit [31:0] elapsed;
      longint crossings;
      elapsed = now - last_now;
      crossings = (longint'(last_now[21:0]) + longint'(elapsed)) >> 22;
      if (crossings > 8)
        crossings = 8 + (crossings % 4);
      for (longint i = crossings - 1; i >= 0; i--)
        epoch_change(2'(now[23:22] - i));
      last_now = now;
    endfunction

    // a TIME write landing in the cycle before load_cycle
    function void load(longint load_cycle, bit [31:0] value);
      advance(now_at(load_cycle - 1));
      offset = longint'(value) - load_cycle;
      if (value[23:22] != last_now[23:22])
        epoch_change(value[23:22]);
      last_now = value;
    endfunction

    function color_t meter(int flow, int wire_bytes, longint cycle);
      bit [31:0] t;
      longint    limit_c, limit_p, level_c, level_p, elapsed, bytes;
      int        profile;
      color_t    color;

      t = now_at(cycle);
      advance(t);
      profile = settings.flow_profile[flow];
      limit_c = longint'(settings.cbs[profile]) << 4;
      limit_p = longint'(settings.pbs[profile]) << 4;

      if (old[flow]) begin
        level_c = limit_c;
        level_p = limit_p;
      end else begin
        elapsed = longint'(18'({t[23:22], t[21:6]} - {tag[flow], stamp[flow]}));
        level_c = longint'(committed[flow]) + ((longint'(settings.cir[profile]) * elapsed) >> 8);
        level_p = longint'(peak[flow]) + ((longint'(settings.pir[profile]) * elapsed) >> 8);
        if (level_c > limit_c)
          level_c = limit_c;
        if (level_p > limit_p)
          level_p = limit_p;
      end

      bytes = longint'(wire_bytes) << 4;
      if (level_p < bytes)
        return RED;
      if (level_c < bytes)
        color = YELLOW;
      else begin
        color = GREEN;
        level_c -= bytes;
      end
      level_p -= bytes;

      committed[flow] = 20'(level_c);
      peak[flow] = 20'(level_p);
      stamp[flow] = t[21:6];
      tag[flow] = t[23:22];
      old[flow] = 0;
      return color;
    endfunction
  endclass

  // every alignment of the time base still consistent with what was seen
  class htb_meter_ensemble;
    htb_meter_model member[$];

    function void align(htb_meter_model base, longint low, longint high);
      member.delete();
      for (longint o = low; o <= high; o++) begin
        htb_meter_model twin;
        twin = base.copy();
        twin.offset = o;
        twin.alive = 1;
        member.push_back(twin);
      end
    endfunction

    function htb_meter_model first_alive();
      foreach (member[i])
        if (member[i].alive)
          return member[i];
      return member[0];
    endfunction

    function int count_alive();
      int n;
      n = 0;
      foreach (member[i])
        n += member[i].alive;
      return n;
    endfunction

    // TIME write taken by the core somewhere in [low_cycle, high_cycle]
    function void load(longint low_cycle, longint high_cycle, bit [31:0] value);
      htb_meter_model base;
      base = first_alive();
      member.delete();
      for (longint c = low_cycle; c <= high_cycle; c++) begin
        htb_meter_model twin;
        twin = base.copy();
        twin.alive = 1;
        twin.load(c, value);
        member.push_back(twin);
      end
    endfunction

    // TIME read that returned value somewhere in [low_cycle, high_cycle]
    function bit narrow(longint low_cycle, longint high_cycle, bit [31:0] value);
      foreach (member[i])
        if (member[i].alive) begin
          bit [31:0] distance;
          distance = value - member[i].now_at(low_cycle);
          if (longint'(distance) > high_cycle - low_cycle)
            member[i].alive = 0;
        end
      if (count_alive() == 0)
        return 0;
      return 1;
    endfunction

    function void predict(int flow, int wire_bytes, longint cycle, ref color_t colors[]);
      colors = new[member.size()];
      foreach (member[i])
        colors[i] = member[i].alive ? member[i].meter(flow, wire_bytes, cycle) : NONE;
    endfunction

    function void agreement(color_t colors[], output bit may_red, output bit may_pass);
      may_red = 0;
      may_pass = 0;
      foreach (member[i])
        if (member[i].alive && i < colors.size()) begin
          if (colors[i] == RED)
            may_red = 1;
          else
            may_pass = 1;
        end
    endfunction

    // keep the alignments that predicted what was seen; 0 when none did
    function bit observe(color_t colors[], bit dropped, bit full_possible, bit [0:0] color_bit);
      bit keep[$];
      int n;
      n = 0;
      foreach (member[i]) begin
        bit fits;
        fits = 1;
        if (i < colors.size() && member[i].alive) begin
          if (dropped)
            fits = (colors[i] == RED) || full_possible;
          else
            fits = (colors[i] != RED) && (colors[i] == color_t'(color_bit));
        end
        keep.push_back(fits);
        n += fits && member[i].alive;
      end
      if (n == 0)
        return 0;
      foreach (member[i])
        if (!keep[i])
          member[i].alive = 0;
      return 1;
    endfunction

    function color_t consensus(color_t colors[]);
      foreach (member[i])
        if (member[i].alive && i < colors.size())
          return colors[i];
      return NONE;
    endfunction

    function longint offset_low();
      longint best;
      best = 64'h7fffffffffffffff;
      foreach (member[i])
        if (member[i].alive && member[i].offset < best)
          best = member[i].offset;
      return best;
    endfunction

    function longint offset_high();
      longint best;
      best = -64'h7fffffffffffffff;
      foreach (member[i])
        if (member[i].alive && member[i].offset > best)
          best = member[i].offset;
      return best;
    endfunction
  endclass

  // one descriptor from acceptance to its exit
  class htb_descriptor;
    bit [15:0] handle;
    int        length;
    int        ingress;
    int        egress;
    int        flow;
    int        link;
    int        wire_bytes;
    longint    accept_cycle;
    longint    serial;
    bit        malformed;
    color_t    colors[];
    bit        may_red;
    bit        may_pass;
    bit        full_possible;
    bit        full_sure;
    bit        counted_maybe;
    bit        uncertain;
    bit        must_drop;
    bit        must_pass;
    bit        sent;
    bit        dropped;
    bit        red;
    bit [0:0]  color_bit;
  endclass

  // link bucket in virtual time, one debit at a time
  class htb_link_bucket;
    bit [23:0] empty;
    bit [1:0]  tag;
    bit        old;

    function new();
      empty = 0;
      tag = 0;
      old = 1;
    endfunction

    // returns the next eligible time (21-bit cycles)
    function bit [20:0] debit(bit [31:0] t, int wire_bytes, bit [15:0] cost, bit [7:0] burst);
      bit [23:0] start;
      bit [23:0] now_fixed;
      longint    product;
      now_fixed = {t[20:0], 3'b000};
      start = old ? now_fixed : empty;
      if ($signed(start - now_fixed) <= 0)
        start = now_fixed;
      product = (longint'(wire_bytes) * longint'(cost)) >> 5;
      if (cost == 0)
        empty = now_fixed;
      else
        empty = 24'(longint'(start) + product);
      tag = t[20:19];
      old = 0;
      return 21'(empty[23:3] - 21'(256 * int'(burst)));
    endfunction
  endclass

endpackage
