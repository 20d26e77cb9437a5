module ack_receiver (
  input  logic        clk,
  input  logic        rst_n,

  // MAC RX stream
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tlast,

  // events to the ack crossing
  output logic        ack_valid,
  output logic [32:0] ack_event
);

endmodule
