module region_table
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // register access from the bridge
  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [7:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_done,
  output logic [31:0]                           reg_rdata,
  output logic [1:0]                            reg_status,

  // settings
  output logic [N_REGIONS-1:0][ADDR_W-1:0]      region_base,
  output logic [N_REGIONS-1:0][ADDR_W-1:0]      region_limit,
  output logic [N_REGIONS-1:0][COMMIT_ADDR_W-1:0] region_commit,
  output logic [N_REGIONS-1:0]                  region_enable,
  output logic                                  engine_enable,
  output logic [SESSION_W-1:0]                  session,
  output logic [TIME_W-1:0]                     timeout,
  output logic [RETRY_W-1:0]                    retry_limit,

  // per-region counts
  output logic [N_REGIONS-1:0][SEQ_W-1:0]       next_seq,
  output logic [N_REGIONS-1:0][SEQ_W-1:0]       acked,
  input  logic                                  seq_valid,
  input  logic [REGION_W-1:0]                   seq_region,
  input  logic [N_REGIONS-1:0][2:0]             acked_add,

  // status sources
  input  logic [POINTER_W-1:0]                  buffer_used,
  input  logic [4:0]                            commit_used,
  input  logic                                  retry_failed
);

endmodule
