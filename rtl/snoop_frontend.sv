module snoop_frontend
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // snoop channel
  input  logic                                  sn_valid,
  output logic                                  sn_ready,
  input  logic [ADDR_W-1:0]                     sn_addr,
  input  logic [LINE_W-1:0]                     sn_data,

  // region settings
  input  logic [N_REGIONS-1:0][ADDR_W-1:0]      region_base,
  input  logic [N_REGIONS-1:0][ADDR_W-1:0]      region_limit,
  input  logic [N_REGIONS-1:0][COMMIT_ADDR_W-1:0] region_commit,
  input  logic [N_REGIONS-1:0]                  region_enable,
  input  logic                                  engine_enable,

  // room behind the pipeline
  input  logic [POINTER_W-1:0]                  buffer_used,
  input  logic [4:0]                            commit_used,
  input  logic                                  capture_valid,
  input  logic                                  commit_valid,
  input  logic                                  port_release,

  // match results, registered at E1
  output logic                                  match_valid,
  output logic [ADDR_W-1:0]                     match_addr,
  output logic [LINE_W-1:0]                     match_data,
  output logic [N_REGIONS-1:0]                  match_range,
  output logic [N_REGIONS-1:0]                  match_commit
);

endmodule
