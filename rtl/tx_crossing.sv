module tx_crossing (
  // core side
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         net_rst_in_core,  // net rst_n through sync_2ff, low in reset
  input  logic         wr_valid,
  input  logic [611:0] wr_entry,
  output logic [3:0]   level_core,
  output logic         full,

  // net side
  input  logic         clk_net,
  input  logic         net_rst_n,
  input  logic         core_rst_in_net,  // core rst_n through sync_2ff, low in reset
  output logic [3:0]   rd_count,
  output logic [99:0]  rd_hdr0,
  output logic [99:0]  rd_hdr1,
  output logic [99:0]  rd_hdr2,
  output logic [99:0]  rd_hdr3,
  output logic [511:0] rd_line,
  input  logic         rd_pop
);

endmodule
