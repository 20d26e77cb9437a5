// Commit gate. A held commit waits in a 16-entry queue until its region's
// acknowledged count reaches the number of the region's lines accepted
// before it. Every entry compares in every cycle and keeps a sticky reached
// bit, so an entry stuck behind the head cannot miss its moment when the
// count wraps. Entries leave in arrival order through the cm_valid register.
module commit_gate
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,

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

  localparam int ENTRIES = COMMIT_ENTRIES;

  logic [ENTRIES-1:0][N_REGIONS-1:0] select_q;
  logic [ENTRIES-1:0][WORD_W-1:0]   word_q;
  logic [ENTRIES-1:0][SEQ_W-1:0]    need_q;
  logic [ENTRIES-1:0]               reached_q;
  logic [ENTRIES-1:0]               reached_now;
  logic [ENTRIES-1:0]               head_q;
  logic [3:0]                       tail_q;
  logic                             out_valid_q;
  logic                             cm_valid_q;

  // cm_valid_q is a copy of out_valid_q that drives only the port gate, so
  // that no internal load or buffer sits behind the west output flop
  assign cm_valid = cm_valid_q & port_rst_n;

  // Release compare
  // Each entry keeps its region one-hot, so the select of its acknowledged
  // count needs no decode.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    logic [SEQ_W-1:0] region_acked;
    logic [SEQ_W-1:0] distance;

    always_comb begin
      region_acked = '0;
      for (int r = 0; r < N_REGIONS; r++) begin
        region_acked = region_acked | (acked[r] & {SEQ_W{select_q[i][r]}});
      end
    end

    assign distance = region_acked - need_q[i];
    assign reached_now[i] = reached_q[i] | ~distance[SEQ_W-1];
  end

  // Head release
  logic [4:0] queued;
  logic       head_ready;
  logic       handshake;
  logic       load;

  // The head pointer is one-hot, and the output flops take the head entry
  // whenever they are empty, whether it is released or not. Only cm_valid
  // and the head pointer wait for the compare. The output is refilled one
  // cycle after a handshake, which keeps cm_ready off the output select
  // (it arrives 360 ps into the cycle).
  logic [ENTRIES-1:0]   offered;
  logic [ENTRIES-1:0]   out_entry;
  logic [N_REGIONS-1:0] out_select;
  logic [REGION_W-1:0]  out_region;
  logic [WORD_W-1:0]    out_word;

  assign queued = commit_used - {4'd0, out_valid_q};
  assign head_ready = (queued != 5'd0) & |(reached_now & head_q);
  assign handshake = out_valid_q & cm_ready;
  assign load = head_ready & ~out_valid_q;

  // Output word
  // While a word is offered, its entry sits just behind the head and stays
  // counted in commit_used, so no push can overwrite it. The output flops
  // reload it from there instead of holding their own value, which leaves
  // them driving the ports alone.
  assign offered = {head_q[0], head_q[ENTRIES-1:1]};
  assign out_entry = out_valid_q ? offered : head_q;

  always_comb begin
    out_select = '0;
    out_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      out_select = out_select | (select_q[i] & {N_REGIONS{out_entry[i]}});
      out_word = out_word | (word_q[i] & {WORD_W{out_entry[i]}});
    end
    out_region = '0;
    for (int r = 0; r < N_REGIONS; r++) begin
      out_region = out_region | (REGION_W'(r) & {REGION_W{out_select[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      cm_valid_q <= 1'b0;
      head_q <= ENTRIES'(1);
    end else begin
      out_valid_q <= load | (out_valid_q & ~cm_ready);
      cm_valid_q <= load | (out_valid_q & ~cm_ready);
      if (load) begin
        head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cm_region <= out_region;
    cm_data <= out_word;
  end

  // Queue fill
  // Both counts are formed ahead, so the late cm_ready only selects one
  logic [4:0] used_pushed;
  logic [4:0] used_left;

  assign used_pushed = commit_used + {4'd0, push_valid};
  assign used_left = used_pushed - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      commit_used <= '0;
    end else begin
      if (push_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      commit_used <= handshake ? used_left : used_pushed;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic written;

    assign written = push_valid && tail_q == 4'(i);

    always_ff @(posedge clk) begin
      if (written) begin
        select_q[i] <= N_REGIONS'(1) << push_region;
        word_q[i] <= push_word;
        need_q[i] <= push_need;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || written) begin
        reached_q[i] <= 1'b0;
      end else begin
        reached_q[i] <= reached_now[i];
      end
    end
  end

  // The front end leaves room for every commit in the pipeline
  assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> commit_used < 5'(ENTRIES));

  // The channel holds its word until the handshake
  assert property (@(posedge clk) disable iff (!rst_n) out_valid_q && !cm_ready |=> out_valid_q && $stable(cm_data));

endmodule
