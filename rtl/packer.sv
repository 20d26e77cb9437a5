module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_in_net,  // core rst_n through sync_2ff, low in reset

  // TX crossing read side
  input  logic [3:0]   rd_count,
  input  logic [99:0]  rd_hdr0,
  input  logic [99:0]  rd_hdr1,
  input  logic [99:0]  rd_hdr2,
  input  logic [99:0]  rd_hdr3,
  input  logic [511:0] rd_line,
  output logic         rd_pop,

  // MAC TX stream
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast
);

endmodule
