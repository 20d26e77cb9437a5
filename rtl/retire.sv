module retire
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ack events from the crossing
  input  logic                                  event_valid,
  input  logic [ACK_EVENT_W-1:0]                event_data,
  output logic                                  event_ready,

  input  logic [SESSION_W-1:0]                  session,
  input  logic [SEQ_W-1:0]                      pkt_next,
  input  logic                                  timeout_replay,

  // in-flight table reads through the scheduler
  output logic                                  read_valid,
  output logic [SLOT_W-1:0]                     read_index,
  input  logic                                  read_grant,
  input  logic                                  data_valid,
  input  inflight_t                             inflight_data,

  // results
  output logic [SEQ_W-1:0]                      pkt_base,
  output logic [POINTER_W-1:0]                  release_ptr,
  output logic [N_REGIONS-1:0][2:0]             acked_add,
  output logic                                  replay_valid,
  output logic [SEQ_W-1:0]                      replay_from
);

endmodule
