module htb_timers #(
  parameter int NUM_LINKS = 384
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic [31:0]          now,
  input  logic                 time_load_valid,
  input  logic [31:0]          time_load_value,

  input  logic                 timer_write_valid,
  input  logic [8:0]           timer_write_link,
  input  logic [20:0]          timer_write_time,

  input  logic                 win_valid,
  input  logic [8:0]           win_link,
  input  logic [7:0]           port_contending,
  input  logic [7:0][8:0]      port_candidate,

  input  logic [NUM_LINKS-1:0] link_nonempty,
  output logic [NUM_LINKS-1:0] link_candidate
);

  localparam int PORTS = 8;
  localparam int LINKS_PER_PORT = NUM_LINKS / PORTS;

  // time base
  logic [31:0] base_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_time <= '0;
    end else if (time_load_valid) begin
      base_time <= time_load_value;
    end else begin
      base_time <= base_time + 32'd1;
    end
  end

  assign now = base_time;

  // each port compares against its own copy of the low 21 bits to limit
  // the fanout, and synthesis must keep the copies apart
  logic [PORTS-1:0][20:0] port_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_time <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (time_load_valid) begin
          port_time[port] <= time_load_value[20:0];
        end else begin
          port_time[port] <= port_time[port] + 21'd1;
        end
      end
    end
  end

  // per-link timers and flags
  logic [NUM_LINKS-1:0] eligible;
  logic [NUM_LINKS-1:0] in_flight;

  // one gate for the in-flight flags and one for the eligible flags of
  // sixteen links
  // A win can only take the registered candidate of a contending port, so
  // the in-flight gate opens for that candidate's group without waiting for
  // the arbiter. A group lies within one port as long as the links of a port
  // are a multiple of 16. The eligible gate opens while any flag of its group
  // is clear, because only a clear flag can be set by its compare.
  localparam int LINKS_PER_GATE = 16;
  localparam int FLAG_GATES = (NUM_LINKS + LINKS_PER_GATE - 1) / LINKS_PER_GATE;

  logic [FLAG_GATES-1:0] flight_clk;
  logic [FLAG_GATES-1:0] eligible_clk;

  for (genvar group = 0; group < FLAG_GATES; group++) begin : g_flag_gate
    localparam int FIRST = group * LINKS_PER_GATE;
    localparam int LAST = (FIRST + LINKS_PER_GATE < NUM_LINKS) ? FIRST + LINKS_PER_GATE - 1 : NUM_LINKS - 1;
    localparam int PORT = FIRST / LINKS_PER_PORT;

    logic write_group;
    logic win_group;

    assign write_group = timer_write_valid && timer_write_link[8:4] == 5'(group);
    assign win_group = port_contending[PORT] && port_candidate[PORT][8:4] == 5'(group);

    htb_clock_gate u_flight_gate (
      .clk       (clk),
      .enable    (write_group || win_group),
      .scan_en   (scan_en),
      .gated_clk (flight_clk[group])
    );

    htb_clock_gate u_eligible_gate (
      .clk       (clk),
      .enable    (write_group || !(&eligible[LAST:FIRST])),
      .scan_en   (scan_en),
      .gated_clk (eligible_clk[group])
    );
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    localparam int PORT = link / LINKS_PER_PORT;

    logic        write_hit;
    logic        win_hit;
    logic        timer_clk;
    logic [20:0] timer;
    logic [20:0] distance;

    assign write_hit = timer_write_valid && timer_write_link == 9'(link);
    assign win_hit = win_valid && win_link == 9'(link);

    htb_clock_gate u_timer_gate (
      .clk       (clk),
      .enable    (write_hit),
      .scan_en   (scan_en),
      .gated_clk (timer_clk)
    );

    // no reset, because the eligible flag covers the timer until its first write
    always_ff @(posedge timer_clk) begin
      timer <= timer_write_time;
    end

    // a time in the past half of the 21-bit circle has been reached
    assign distance = port_time[PORT] - timer;

    always_ff @(posedge eligible_clk[link / LINKS_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        eligible[link] <= 1'b1;
      end else if (write_hit) begin
        eligible[link] <= 1'b0;
      end else if (distance < 21'h100000) begin
        eligible[link] <= 1'b1;
      end
    end

    always_ff @(posedge flight_clk[link / LINKS_PER_GATE] or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[link] <= 1'b0;
      end else if (win_hit) begin
        in_flight[link] <= 1'b1;
      end else if (write_hit) begin
        in_flight[link] <= 1'b0;
      end
    end
  end

  assign link_candidate = link_nonempty & eligible & ~in_flight;

endmodule
