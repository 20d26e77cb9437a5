module capture
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // match results from the front end
  input  logic                                  match_valid,
  input  logic [ADDR_W-1:0]                     match_addr,
  input  logic [LINE_W-1:0]                     match_data,
  input  logic [N_REGIONS-1:0]                  match_range,
  input  logic [N_REGIONS-1:0]                  match_commit,

  // region settings and counts
  input  logic [N_REGIONS-1:0]                  region_enable,
  input  logic                                  engine_enable,
  input  logic [N_REGIONS-1:0][2:0]             commit_word_index,
  input  logic [N_REGIONS-1:0][SEQ_W-1:0]       next_seq,
  output logic                                  seq_valid,
  output logic [REGION_W-1:0]                   seq_region,

  // held commit, registered at E2
  output logic                                  commit_valid,
  output logic [REGION_W-1:0]                   commit_region,
  output logic [WORD_W-1:0]                     commit_word,
  output logic [SEQ_W-1:0]                      commit_need,

  // buffer state
  output logic                                  capture_valid,
  output logic [1:0]                            lines_pending,
  output logic [POINTER_W-1:0]                  written_ptr,
  output logic [POINTER_W-1:0]                  buffer_used,
  input  logic [POINTER_W-1:0]                  release_ptr,
  input  logic                                  hold_valid,
  input  logic [POINTER_W-1:0]                  hold_ptr,

  // scheduler reads in free port cycles
  output logic                                  port_free,
  input  logic                                  read_valid,
  input  logic [SLOT_W-1:0]                     read_slot,
  output logic                                  line_valid,
  output logic [LINE_W-1:0]                     line_data,
  output desc_t                                 line_desc,

  // line buffer and order table
  output logic                                  buffer_ce,
  output logic                                  buffer_we,
  output logic [SLOT_W-1:0]                     buffer_addr,
  output logic [LINE_W-1:0]                     buffer_wdata,
  input  logic [LINE_W-1:0]                     buffer_rdata,
  output logic [WORD_W-1:0]                     order_wdata,
  input  logic [WORD_W-1:0]                     order_rdata
);

endmodule
