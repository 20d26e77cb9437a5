// Stand-in for lre whose rx_tready comes from a flop that no reset reaches
module lre (
  input  logic         clk_core,
  input  logic         clk_net,
  input  logic         rst_net_n,
  input  logic         rx_tvalid,
  output logic         sn_ready,
  output logic         cm_valid,
  output logic [3:0]   cm_region,
  output logic         tx_tvalid,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         rx_tready,
  output logic         ring_out_valid,
  output logic [15:0]  scan_out
);

  logic ready_q;

  always_ff @(posedge clk_net) begin
    ready_q <= ready_q | rx_tvalid;
  end

  assign rx_tready = ready_q;
  assign sn_ready = 1'b1;
  assign cm_valid = 1'b0;
  assign cm_region = '0;
  assign tx_tvalid = 1'b0;
  assign tx_tkeep = '0;
  assign tx_tlast = 1'b0;
  assign ring_out_valid = 1'b0;
  assign scan_out = '0;

endmodule
