module reg_bridge (
  // cfg side, from the ring node
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        core_rst_in_cfg,  // core rst_n through sync_2ff, low in reset
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_rdata,

  // core side, to the register file
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_rst_in_core,  // cfg rst_n through sync_2ff, low in reset
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

endmodule
