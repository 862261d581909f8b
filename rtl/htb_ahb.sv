module htb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        access_request,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic        core_ready
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   ready_flag;
  logic   ready;
  logic   ready_known;
  logic   acknowledge;
  logic   transfer;
  logic   word_access;

  // the slave reads the ready flag through two more flops that the core
  // reset leaves alone, because the core reset clears the flag without a clock
  htb_sync u_ready_flag (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (core_ready),
    .q     (ready_flag)
  );

  htb_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ready_flag),
    .q     (ready)
  );

  // the flag is unknown for two cycles after a fabric reset, so a transfer
  // then waits instead of taking the ERROR branch
  htb_sync u_ready_known (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (ready_known)
  );

  htb_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (access_acknowledge),
    .q     (acknowledge)
  );

  assign transfer = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign word_access = hsize == 3'd2 && haddr[1:0] == 2'd0;

  // slave state and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            hreadyout <= 1'b0;
            hrdata <= '0;
            if (word_access) begin
              state <= PENDING;
            end else begin
              state <= ERROR;
              hresp <= 1'b1;
            end
          end
        end

        // wait for the previous handshake to finish
        PENDING: begin
          if (ready_known && !ready) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (ready_known && !acknowledge) begin
            state <= REQUEST;
            access_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (!ready) begin
            state <= ERROR;
            hresp <= 1'b1;
            access_request <= 1'b0;
          end else if (acknowledge) begin
            access_request <= 1'b0;
            if (!access_error && !access_write) begin
              hrdata <= access_read_data;
            end
            if (access_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // crossing registers, qualified by the request
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      access_write <= hwrite;
      access_address <= haddr[15:2];
    end
    if (state == PENDING) begin
      access_write_data <= hwdata;
    end
  end

endmodule
