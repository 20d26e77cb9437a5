module scheduler
  import lre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  net_rst_in_core,

  // settings and status
  input  logic [SESSION_W-1:0]                  session,
  input  logic [TIME_W-1:0]                     timeout,
  input  logic [RETRY_W-1:0]                    retry_limit,
  output logic                                  retry_failed,

  // capture side
  input  logic [POINTER_W-1:0]                  written_ptr,
  input  logic [1:0]                            lines_pending,
  input  logic                                  capture_valid,
  input  logic                                  port_free,
  output logic                                  read_valid,
  output logic [SLOT_W-1:0]                     read_slot,
  output logic                                  hold_valid,
  output logic [POINTER_W-1:0]                  hold_ptr,
  input  logic                                  line_valid,
  input  logic [LINE_W-1:0]                     line_data,
  input  desc_t                                 line_desc,
  output logic                                  port_release,

  // TX crossing
  output logic                                  tx_wr_valid,
  output tx_entry_t                             tx_wr_entry,
  input  logic [3:0]                            tx_level,
  input  logic                                  tx_full,

  // retire side
  input  logic [SEQ_W-1:0]                      pkt_base,
  output logic [SEQ_W-1:0]                      pkt_next,
  input  logic                                  replay_valid,
  input  logic [SEQ_W-1:0]                      replay_from,
  output logic                                  timeout_replay,
  input  logic                                  retire_read_valid,
  input  logic [SLOT_W-1:0]                     retire_read_index,
  output logic                                  retire_read_grant,
  output logic                                  retire_data_valid,
  output inflight_t                             inflight_data,

  // in-flight table
  output logic                                  inflight_ce,
  output logic                                  inflight_we,
  output logic [SLOT_W-1:0]                     inflight_addr,
  output logic [WORD_W-1:0]                     inflight_wdata,
  input  logic [WORD_W-1:0]                     inflight_rdata
);

endmodule
