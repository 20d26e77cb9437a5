module commit_gate
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // held commit from capture
  input  logic                                  push_valid,
  input  logic [REGION_W-1:0]                   push_region,
  input  logic [WORD_W-1:0]                     push_word,
  input  logic [SEQ_W-1:0]                      push_need,

  input  logic [N_REGIONS-1:0][SEQ_W-1:0]       acked,
  output logic [4:0]                            commit_used,

  // commit channel
  output logic                                  cm_valid,
  input  logic                                  cm_ready,
  output logic [REGION_W-1:0]                   cm_region,
  output logic [WORD_W-1:0]                     cm_data
);

endmodule
