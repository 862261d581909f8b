module htb_release (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drop_valid,
  input  logic [15:0] drop_handle,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [15:0] rel_handle,

  output logic [2:0]  release_used
);

  localparam int DEPTH = 4;

  // queue behind the output register
  logic [DEPTH-1:0][15:0] entry;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [2:0]             count;
  logic                   output_free;
  logic                   push;
  logic                   pop;

  assign output_free = !rel_valid || rel_ready;
  assign pop = output_free && count != 3'd0;
  assign push = drop_valid && !(output_free && count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= drop_handle;
  end

  // output register, loaded straight from the verdict when nothing waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rel_valid <= 1'b0;
    else if (output_free)
      rel_valid <= pop || drop_valid;
  end

  always_ff @(posedge clk) begin
    if (pop)
      rel_handle <= entry[read_pointer];
    else if (output_free && drop_valid)
      rel_handle <= drop_handle;
  end

  assign release_used = count + 3'(rel_valid);

  always_ff @(posedge clk) begin
    if (push)
      assert (count != 3'(DEPTH));
  end

  // a drop with nothing ahead shows on the release link in the next cycle
  logic        direct;
  logic [15:0] direct_handle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      direct <= 1'b0;
    else
      direct <= drop_valid && output_free && count == 3'd0;
  end

  always_ff @(posedge clk) begin
    direct_handle <= drop_handle;
    if (direct)
      assert (rel_valid && rel_handle == direct_handle);
  end

endmodule
