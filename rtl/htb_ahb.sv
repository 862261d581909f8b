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

endmodule
