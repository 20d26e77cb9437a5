// Retire unit. An ack event is checked against the session and the window
// of outstanding packets, and every packet it acknowledges is then read back
// from the in-flight table in order. Each packet releases its lines and
// adds its lines of each region to that region's acknowledged count. A NAK
// then asks the scheduler to replay from the packet it names.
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
  // Send time and retry count belong to the scheduler
  /* verilator lint_off UNUSEDSIGNAL */
  input  inflight_t                             inflight_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // results
  output logic [SEQ_W-1:0]                      pkt_base,
  output logic [POINTER_W-1:0]                  release_ptr,
  output logic [N_REGIONS-1:0][2:0]             acked_add,
  output logic                                  replay_valid,
  output logic [SEQ_W-1:0]                      replay_from
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    DECIDE,
    WALK
  } state_t;

  state_t           state_q;
  ack_event_t       event_q;
  logic [SEQ_W-1:0] end_q;
  logic [SEQ_W-1:0] issue_q;
  logic             nak_q;
  logic             accept_q;
  logic             hold_valid_q;
  logic [SEQ_W-1:0] hold_q;

  assign event_ready = state_q == IDLE;

  // Session and window check
  // NAK(n) acknowledges up to n - 1. A NAK repeated while the replay it
  // started is still outstanding is dropped. The base does not move while
  // an event is checked, and the window end is taken a cycle late, which
  // can only miss a packet too new to be acknowledged.
  ack_event_t       event_in;
  logic [SEQ_W-1:0] offset_q;
  logic [SEQ_W-1:0] span_q;
  logic             session_match;
  logic             in_window;
  logic             repeated;
  logic             accept;
  logic [SEQ_W-1:0] event_end;

  assign event_in = event_data;

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      event_q <= event_in;
      offset_q <= event_in.n - pkt_base;
    end
    span_q <= pkt_next - pkt_base;
  end

  assign session_match = event_q.session == session;
  assign in_window = offset_q < span_q;
  assign repeated = event_q.nak & hold_valid_q & (event_q.n == hold_q);
  assign accept = session_match & in_window & ~repeated;
  assign event_end = event_q.nak ? event_q.n : event_q.n + 1'b1;

  // Walk over the acknowledged packets
  logic walk_done;

  assign read_valid = state_q == WALK && issue_q != end_q;
  assign read_index = issue_q[SLOT_W-1:0];
  assign walk_done = state_q == WALK && pkt_base == end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (event_valid) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          state_q <= DECIDE;
        end
        DECIDE: begin
          state_q <= accept_q ? WALK : IDLE;
        end
        default: begin
          if (walk_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == CHECK) begin
      accept_q <= accept;
      end_q <= event_end;
      nak_q <= event_q.nak;
      issue_q <= pkt_base;
    end else if (read_valid && read_grant) begin
      issue_q <= issue_q + 1'b1;
    end
  end

  // Release
  logic [N_REGIONS-1:0][2:0] region_lines;

  always_comb begin
    for (int r = 0; r < N_REGIONS; r++) begin
      region_lines[r] = '0;
      for (int k = 0; k < PACKET_LINES; k++) begin
        if (3'(k) < inflight_data.count && inflight_data.regions[REGION_W*k +: REGION_W] == REGION_W'(r)) begin
          region_lines[r] = region_lines[r] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_base <= '0;
      release_ptr <= '0;
      acked_add <= '0;
    end else if (data_valid) begin
      pkt_base <= pkt_base + 1'b1;
      release_ptr <= release_ptr + {6'd0, inflight_data.count};
      acked_add <= region_lines;
    end else begin
      acked_add <= '0;
    end
  end

  // Replay request and NAK hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      replay_valid <= walk_done & nak_q;
      if (walk_done && nak_q) begin
        hold_valid_q <= 1'b1;
      end else if (timeout_replay || (data_valid && pkt_base == hold_q)) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done && nak_q) begin
      hold_q <= end_q;
    end
  end

  assign replay_from = hold_q;

  // Packets retire in order and their lines are contiguous
  assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> state_q == WALK);

  assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> inflight_data.pkt_seq == pkt_base);

  assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> inflight_data.first == release_ptr[SLOT_W-1:0]);

endmodule
