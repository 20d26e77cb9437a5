module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register bridge
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata
);

endmodule
