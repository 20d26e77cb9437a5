module ack_crossing (
  // net side
  input  logic        clk_net,
  input  logic        net_rst_n,
  input  logic        core_rst_in_net,  // core rst_n through sync_2ff, low in reset
  input  logic        push_valid,
  input  logic [32:0] push_event,
  output logic        push_full,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        net_rst_in_core,  // net rst_n through sync_2ff, low in reset
  output logic        pop_valid,
  output logic [32:0] pop_event,
  input  logic        pop_ready
);

endmodule
