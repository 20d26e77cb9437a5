// Retire unit. Ack events are checked against the session and the window
// of unacknowledged packets, two cycles per event, and an accepted event
// moves the acknowledged end forward at once. A walker behind it reads each
// acknowledged packet's in-flight entry in order, releases its lines and
// adds them to the acknowledged count of their regions. A NAK waits until
// the walk has reached the packet it names and then asks for the replay.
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
  output logic [SEQ_W-1:0]                      ack_end,
  output logic [SEQ_W-1:0]                      pkt_base,
  output logic [POINTER_W-1:0]                  release_ptr,
  output logic [N_REGIONS-1:0][2:0]             acked_add,
  output logic                                  replay_valid,
  output logic [SEQ_W-1:0]                      replay_from
);

  // Event stage
  // An event is taken when the stage is empty and no NAK waits for the walk.
  // Its offset from the acknowledged end is formed at the pop, and the window
  // end a cycle late, which can only miss a packet too new to be
  // acknowledged. A NAK repeated while the replay it started is still
  // outstanding is dropped.
  ack_event_t       event_in;
  ack_event_t       event_q;
  logic             event_valid_q;
  logic [SEQ_W-1:0] offset_q;
  logic [SEQ_W-1:0] span_q;
  logic             nak_pending_q;
  logic [SEQ_W-1:0] nak_q;
  logic             hold_valid_q;
  logic [SEQ_W-1:0] hold_q;
  logic             repeated;
  logic             accept;
  logic             nak_reached;

  assign event_in = event_data;
  assign event_ready = ~event_valid_q & ~nak_pending_q;

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      event_q <= event_in;
      offset_q <= event_in.n - ack_end;
    end
    span_q <= pkt_next - ack_end;
  end

  assign repeated = event_q.nak & hold_valid_q & (event_q.n == hold_q);
  assign accept = event_valid_q & (event_q.session == session) & (offset_q < span_q) & ~repeated;

  // NAK(n) acknowledges up to n - 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      ack_end <= '0;
      nak_pending_q <= 1'b0;
    end else begin
      event_valid_q <= event_valid & event_ready;
      if (accept) begin
        ack_end <= event_q.nak ? event_q.n : event_q.n + 1'b1;
        nak_pending_q <= event_q.nak;
      end else if (nak_reached) begin
        nak_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && event_q.nak) begin
      nak_q <= event_q.n;
    end
  end

  // Walk over the acknowledged packets
  logic [SEQ_W-1:0] issue_q;

  assign read_valid = issue_q != ack_end;
  assign read_index = issue_q[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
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
  // The replay is asked for once every packet before the NAK's is walked.
  assign nak_reached = nak_pending_q & (pkt_base == nak_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      replay_valid <= nak_reached;
      if (nak_reached) begin
        hold_valid_q <= 1'b1;
      end else if (timeout_replay || (data_valid && pkt_base == hold_q)) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nak_reached) begin
      hold_q <= nak_q;
    end
  end

  assign replay_from = hold_q;

  // Packets retire in order and their lines are contiguous
  assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> pkt_base != ack_end);

  assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> inflight_data.pkt_seq == pkt_base);

  assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> inflight_data.first == release_ptr[SLOT_W-1:0]);

endmodule
