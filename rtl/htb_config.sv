module htb_config #(
  parameter int NUM_LINKS = 384
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [15:2]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_acknowledge,
  output logic                   access_error,
  output logic [31:0]            access_read_data,
  output logic                   core_ready,

  output logic [16*20-1:0]       profile_cir,
  output logic [16*20-1:0]       profile_pir,
  output logic [16*16-1:0]       profile_cbs,
  output logic [16*16-1:0]       profile_pbs,
  output logic [8*16-1:0]        port_cost,
  output logic [8*8-1:0]         port_burst,
  output logic [3*NUM_LINKS-1:0] link_priority,

  output logic                   cfg_fm_req,
  output logic                   cfg_fm_write,
  output logic [8:0]             cfg_fm_index,
  output logic [63:0]            cfg_fm_wdata,
  output logic [7:0]             cfg_fm_mask,
  input  logic                   cfg_fm_done,
  input  logic [63:0]            cfg_fm_rdata,

  output logic                   cfg_lb_req,
  output logic                   cfg_lb_write,
  output logic [8:0]             cfg_lb_index,
  output logic [63:0]            cfg_lb_wdata,
  output logic [7:0]             cfg_lb_mask,
  input  logic                   cfg_lb_done,
  input  logic [63:0]            cfg_lb_rdata,

  output logic                   cfg_lq_req,
  output logic [8:0]             cfg_lq_index,
  input  logic                   cfg_lq_done,
  input  logic [9:0]             cfg_lq_depth,

  input  logic                   init_done,
  input  logic [31:0]            now,
  output logic                   time_load_valid,
  output logic [31:0]            time_load_value,

  input  logic                   count_accepted,
  input  logic                   count_sent,
  input  logic                   count_malformed,
  input  logic                   count_red,
  input  logic                   count_link_full,
  input  logic                   count_pool_full
);

  localparam logic [31:0] DESIGN_ID = 32'h4854_4202;
  localparam int PROFILES = 16;
  localparam int PORTS = 8;
  localparam int PRIORITY_GROUPS = NUM_LINKS / 8;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE,
    RESPOND
  } state_t;

  state_t      state;
  logic        request;
  logic        request_previous;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // the synchronizer and the previous value reset to one, which hides a
  // request left high across a core reset
  htb_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request;
    end
  end

  // own copy of the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else if (state == IDLE && request && !request_previous) begin
      command_write <= access_write;
      command_address <= {access_address, 2'b00};
      command_data <= access_write_data;
    end
  end

  // address decode
  logic       select_id;
  logic       select_status;
  logic       select_time;
  logic       select_counter;
  logic       select_profile;
  logic [3:0] profile_index;
  logic [1:0] profile_field;
  logic       select_port;
  logic [2:0] port_index;
  logic       port_field;
  logic       select_priority;
  logic [8:0] priority_link;
  logic       select_flow;
  logic [8:0] flow_index;
  logic       select_link;
  logic [8:0] link_index;
  logic       link_field;
  logic       read_only;
  logic       decode_error;

  assign select_id = command_address == 16'h0000;
  assign select_status = command_address == 16'h0004;
  assign select_time = command_address == 16'h0008;
  assign select_counter = command_address[15:6] == '0 && command_address[5:2] >= 4'd4 && command_address[5:2] <= 4'd9;
  assign select_profile = command_address[15:8] == 8'h01;
  assign profile_index = command_address[7:4];
  assign profile_field = command_address[3:2];
  assign select_port = command_address[15:6] == 10'h008;
  assign port_index = command_address[5:3];
  assign port_field = command_address[2];
  assign priority_link = command_address[10:2];
  assign select_priority = command_address[15:11] == 5'h01 && 32'(priority_link) < NUM_LINKS;
  assign flow_index = command_address[10:2];
  assign select_flow = command_address[15:11] == 5'h02;
  assign link_index = command_address[11:3];
  assign link_field = command_address[2];
  assign select_link = command_address[15:12] == 4'h2 && 32'(link_index) < NUM_LINKS;

  assign read_only = select_id || select_status;
  assign decode_error = !(read_only || select_counter || select_time || select_profile || select_port || select_priority || select_flow || select_link) || (read_only && command_write);

  logic register_write;

  assign register_write = state == EXECUTE && command_write && !decode_error;

  // profiles
  for (genvar profile = 0; profile < PROFILES; profile++) begin : g_profile
    logic [3:0]  field_clk;
    logic [3:0]  field_write;
    logic [19:0] cir;
    logic [19:0] pir;
    logic [15:0] cbs;
    logic [15:0] pbs;

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign field_write[field] = register_write && select_profile && profile_index == 4'(profile) && profile_field == 2'(field);

      htb_clock_gate u_gate (
        .clk       (clk),
        .enable    (field_write[field]),
        .scan_en   (scan_en),
        .gated_clk (field_clk[field])
      );
    end

    // reset values let every descriptor through
    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        cir <= '1;
      end else begin
        cir <= command_data[19:0];
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        pir <= '1;
      end else begin
        pir <= command_data[19:0];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        cbs <= '1;
      end else begin
        cbs <= command_data[15:0];
      end
    end

    always_ff @(posedge field_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        pbs <= '1;
      end else begin
        pbs <= command_data[15:0];
      end
    end

    assign profile_cir[20*profile +: 20] = cir;
    assign profile_pir[20*profile +: 20] = pir;
    assign profile_cbs[16*profile +: 16] = cbs;
    assign profile_pbs[16*profile +: 16] = pbs;
  end

  // port buckets
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic        cost_clk;
    logic        burst_clk;
    logic [15:0] cost;
    logic [7:0]  burst;

    htb_clock_gate u_cost_gate (
      .clk       (clk),
      .enable    (register_write && select_port && port_index == 3'(port) && !port_field),
      .scan_en   (scan_en),
      .gated_clk (cost_clk)
    );

    htb_clock_gate u_burst_gate (
      .clk       (clk),
      .enable    (register_write && select_port && port_index == 3'(port) && port_field),
      .scan_en   (scan_en),
      .gated_clk (burst_clk)
    );

    always_ff @(posedge cost_clk or negedge rst_n) begin
      if (!rst_n) begin
        cost <= '0;
      end else begin
        cost <= command_data[15:0];
      end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        burst <= '0;
      end else begin
        burst <= command_data[7:0];
      end
    end

    assign port_cost[16*port +: 16] = cost;
    assign port_burst[8*port +: 8] = burst;
  end

  // link priorities, gated in groups of eight
  for (genvar group = 0; group < PRIORITY_GROUPS; group++) begin : g_priority
    logic group_clk;

    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (register_write && select_priority && priority_link[8:3] == 6'(group)),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 8; member++) begin : g_link
      localparam int LINK = 8 * group + member;

      logic [2:0] level;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          level <= '0;
        end else if (priority_link[2:0] == 3'(member)) begin
          level <= command_data[2:0];
        end
      end

      assign link_priority[3*LINK +: 3] = level;
    end
  end

  // event counters
  logic [5:0]       count_event;
  logic [5:0][31:0] counter;

  assign count_event = {count_sent, count_accepted, count_pool_full, count_link_full, count_red, count_malformed};

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic        counter_clk;
    logic        counter_write;
    logic [31:0] count;

    assign counter_write = register_write && select_counter && command_address[5:2] == 4'(index + 4);

    // a write loads its data, and an event in the same cycle counts on top
    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_event[index] || counter_write),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= (counter_write ? command_data : count) + 32'(count_event[index]);
      end
    end

    assign counter[index] = count;

    // a served write gives its data plus that cycle's event, an event alone adds one, and
    // otherwise the count holds
    // The check waits for the first core reset, because the count is unknown before it.
    logic        count_reset_seen;
    logic        count_checked;
    logic [31:0] count_expected;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count_reset_seen <= 1'b1;
      else
        count_reset_seen <= count_reset_seen;
    end

    always_ff @(posedge clk) begin
      count_checked <= rst_n && count_reset_seen;
      if (counter_write)
        count_expected <= command_data + 32'(count_event[index]);
      else
        count_expected <= count + 32'(count_event[index]);
      if (rst_n && count_checked)
        assert (count == count_expected);
    end
  end

  // time base load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_valid <= 1'b0;
    end else begin
      time_load_valid <= register_write && select_time;
    end
  end

  assign time_load_value = command_data;

  // register read
  logic [31:0] read_value;
  logic [2:0]  priority_read;

  always_comb begin
    priority_read = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      priority_read |= {3{priority_link == 9'(link)}} & link_priority[3*link +: 3];
    end
  end

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = DESIGN_ID;
    end
    if (select_status) begin
      read_value[0] = core_ready;
      read_value[25:16] = 10'(NUM_LINKS);
    end
    if (select_time) begin
      read_value = now;
    end
    if (select_counter) begin
      case (command_address[5:2])
        4'd4: read_value = counter[0];
        4'd5: read_value = counter[1];
        4'd6: read_value = counter[2];
        4'd7: read_value = counter[3];
        4'd8: read_value = counter[4];
        default: read_value = counter[5];
      endcase
    end
    if (select_profile) begin
      case (profile_field)
        2'd0: read_value[19:0] = profile_cir[20*profile_index +: 20];
        2'd1: read_value[19:0] = profile_pir[20*profile_index +: 20];
        2'd2: read_value[15:0] = profile_cbs[16*profile_index +: 16];
        default: read_value[15:0] = profile_pbs[16*profile_index +: 16];
      endcase
    end
    if (select_port) begin
      if (port_field) begin
        read_value[7:0] = port_burst[8*port_index +: 8];
      end else begin
        read_value[15:0] = port_cost[16*port_index +: 16];
      end
    end
    if (select_priority) begin
      read_value[2:0] = priority_read;
    end
  end

  // table access fields
  logic        table_write;
  logic [8:0]  table_index;
  logic [63:0] table_data;
  logic [7:0]  table_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_index <= '0;
      table_data <= '0;
      table_mask <= '0;
    end else if (state == EXECUTE) begin
      table_write <= command_write;
      if (select_flow) begin
        table_index <= flow_index;
        table_data <= {4'd0, command_data[3:0], 56'd0};
        table_mask <= 8'h80;
      end else if (link_field) begin
        table_index <= link_index;
        table_data <= {32'd0, command_data[7:0], 24'd0};
        table_mask <= 8'h08;
      end else begin
        table_index <= link_index;
        table_data <= {command_data, 32'd0};
        table_mask <= 8'hf0;
      end
    end
  end

  assign cfg_fm_write = table_write;
  assign cfg_fm_index = table_index;
  assign cfg_fm_wdata = table_data;
  assign cfg_fm_mask = table_mask;
  assign cfg_lb_write = table_write;
  assign cfg_lb_index = table_index;
  assign cfg_lb_wdata = table_data;
  assign cfg_lb_mask = table_mask;
  assign cfg_lq_index = table_index;

  // access sequence
  logic table_done;

  assign table_done = !(cfg_fm_req && !cfg_fm_done) && !(cfg_lb_req && !cfg_lb_done) && !(cfg_lq_req && !cfg_lq_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_acknowledge <= 1'b0;
      cfg_fm_req <= 1'b0;
      cfg_lb_req <= 1'b0;
      cfg_lq_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && !request_previous) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!decode_error && select_flow) begin
            state <= TABLE;
            cfg_fm_req <= 1'b1;
          end else if (!decode_error && select_link) begin
            state <= TABLE;
            cfg_lb_req <= 1'b1;
            cfg_lq_req <= link_field && !command_write;
          end else begin
            state <= RESPOND;
            access_acknowledge <= 1'b1;
          end
        end

        TABLE: begin
          if (cfg_fm_done) begin
            cfg_fm_req <= 1'b0;
          end
          if (cfg_lb_done) begin
            cfg_lb_req <= 1'b0;
          end
          if (cfg_lq_done) begin
            cfg_lq_req <= 1'b0;
          end
          if (table_done) begin
            state <= RESPOND;
            access_acknowledge <= 1'b1;
          end
        end

        RESPOND: begin
          if (!request) begin
            state <= IDLE;
            access_acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data and error cross without reset, qualified by the acknowledge
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      access_error <= decode_error;
      access_read_data <= read_value;
    end
    if (state == TABLE && !table_write) begin
      if (cfg_fm_req && cfg_fm_done) begin
        access_read_data[3:0] <= cfg_fm_rdata[59:56];
      end
      if (cfg_lb_req && cfg_lb_done) begin
        if (table_mask == 8'h08) begin
          access_read_data[7:0] <= cfg_lb_rdata[31:24];
        end else begin
          access_read_data <= cfg_lb_rdata[63:32];
        end
      end
      if (cfg_lq_req && cfg_lq_done) begin
        access_read_data[25:16] <= cfg_lq_depth;
      end
    end
  end

endmodule
