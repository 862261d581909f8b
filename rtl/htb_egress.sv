module htb_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enter_valid,
  input  logic [63:0] enter_data,
  input  logic [2:1]  won_pending,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_data,

  output logic        room,
  output logic        count_sent
);

  localparam int DEPTH = 3;
  localparam int CAPACITY = DEPTH + 1;

  // queue behind the output register
  logic [DEPTH-1:0][63:0] entry;
  logic [63:0]            head_entry;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [2:0]             count;
  logic                   output_free;
  logic                   push;
  logic                   pop;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign output_free = !deq_valid || deq_ready;
  assign pop = output_free && count != 3'd0;
  assign push = enter_valid && !(output_free && count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_pointer <= advance(read_pointer);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // one gate an entry
  // The gate opens for every descriptor that enters at this entry's turn.
  // Whether it is written or passes straight to the output register rests
  // on deq_ready, an input port, which is kept off gate enables.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    htb_clock_gate u_gate (
      .clk       (clk),
      .enable    (enter_valid && write_pointer == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && write_pointer == 2'(index))
        entry[index] <= enter_data;
    end
  end

  always_comb begin
    head_entry = entry[0];
    for (int i = 1; i < DEPTH; i++)
      if (read_pointer == 2'(i))
        head_entry = entry[i];
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deq_valid <= 1'b0;
    else if (output_free)
      deq_valid <= pop || enter_valid;
  end

  always_ff @(posedge clk) begin
    if (pop)
      deq_data <= head_entry;
    else if (output_free && enter_valid)
      deq_data <= enter_data;
  end

  assign count_sent = deq_valid && deq_ready;

  // room for every descriptor already won and for one more win
  assign room = 4'(count) + 4'(deq_valid) + 4'(won_pending[1]) + 4'(won_pending[2])
              + 4'(enter_valid) < 4'(CAPACITY);

  always_ff @(posedge clk) begin
    if (enter_valid)
      assert (!(push && count == 3'(DEPTH)));
  end

  // a descriptor with nothing ahead is valid at the output in the next cycle
  logic        direct;
  logic [15:0] direct_handle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      direct <= 1'b0;
    else
      direct <= enter_valid && output_free && count == 3'd0;
  end

  always_ff @(posedge clk) begin
    direct_handle <= enter_data[15:0];
    if (direct)
      assert (deq_valid && deq_data[15:0] == direct_handle);
  end

endmodule
