// Scheduler. A new packet takes min(4, unsent) lines in buffer order, except
// that it waits while lines that would complete it are still in the capture
// pipeline. Its lines are read in free port cycles while the TX crossing
// has room, each one pushed into the crossing as it returns, and the
// packet's in-flight entry is written when the last line returns. A replay
// (NAK, timeout or the net side leaving reset) resends packets from an
// in-flight entry onward with their recorded composition. A sweep reads one
// in-flight entry per time unit and marks it aged once its packet was sent
// 2^16 units ago, so a timeout check that comes late still sees the age.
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
  input  logic [SEQ_W-1:0]                      ack_end,
  input  logic [SEQ_W-1:0]                      pkt_base,
  input  logic [POINTER_W-1:0]                  release_ptr,
  output logic [SEQ_W-1:0]                      pkt_next,
  input  logic                                  replay_valid,
  input  logic [SEQ_W-1:0]                      replay_from,
  output logic                                  timeout_replay,
  output logic                                  replay_counted,
  output logic                                  replay_by_nak,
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

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ENTRY,
    READY,
    ISSUE
  } state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_SCHEDULER,
    OWNER_RETIRE,
    OWNER_SWEEP
  } owner_t;

  typedef struct packed {
    logic                drop;
    logic                first;
    logic                last;
    logic [1:0]          index;
    logic [SEQ_W-1:0]    seq;
    logic [2:0]          count;
    logic                replay;
    logic [RETRY_W-1:0]  retry;
    logic [SLOT_W-1:0]   slot;
  } tag_t;

  state_t               state_q;
  logic                 entry_timeout_q;
  logic [SEQ_W-1:0]     entry_seq_q;
  logic                 restart_q;
  logic [SEQ_W-1:0]     cur_seq_q;
  logic [POINTER_W-1:0] cur_first_q;
  logic [2:0]           cur_count_q;
  logic                 cur_replay_q;
  logic [RETRY_W-1:0]   cur_retry_q;
  logic [1:0]           issued_q;
  logic [POINTER_W-1:0] send_ptr_q;
  logic [SEQ_W-1:0]     pkt_assign_q;
  logic [3:0]           reserved_q;
  logic                 replay_pending_q;
  logic [SEQ_W-1:0]     cursor_q;
  logic                 bump_q;
  logic [SEQ_W-1:0]     target_q;
  logic                 net_down_q;
  logic                 net_drop_q;
  logic [2:0]           tag_valid_q;
  tag_t                 tag_q [3];

  // Aged marks and their sweep
  logic [SLOTS-1:0]  aged_q;
  logic [SLOT_W-1:0] sweep_slot_q;
  logic [SLOT_W-1:0] sweep_read_slot_q;
  logic              sweep_due_q;
  logic              sweep_late_q;
  logic              sweep_busy_q;
  logic              sweep_live_q;
  logic              sweep_mark_q;
  logic [SLOT_W-1:0] sweep_mark_slot_q;
  logic              entry_aged_q;
  logic              sweep_back;
  logic              sweep_overtaken;
  logic [TIME_W:0]   sweep_age;
  logic [SLOT_W-1:0] written_slot;

  // Time base, one tick per 64 cycles
  logic [5:0]        prescale_q;
  logic [TIME_W:0]   now_q;
  logic              check_due_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      now_q <= '0;
    end else begin
      prescale_q <= prescale_q + 1'b1;
      if (prescale_q == 6'd63) begin
        now_q <= now_q + 1'b1;
      end
    end
  end

  // Window arithmetic
  // The timeout check starts only while a packet is outstanding, because
  // the entry at the window's end holds no packet yet. A packet acknowledged
  // between the check and its read finds its entry stale and is dropped.
  logic                 net_up;
  logic                 outstanding;
  logic [SEQ_W-1:0]     span;
  logic [SEQ_W-1:0]     open_span;
  logic                 replay_done;
  logic                 tags_busy;

  assign net_up = net_rst_in_core;
  assign outstanding = pkt_next != ack_end;
  assign span = pkt_next - pkt_base;
  assign open_span = pkt_next - ack_end;
  assign replay_done = cursor_q == pkt_next;
  assign tags_busy = |tag_valid_q;

  // New packet
  logic [POINTER_W-1:0] unsent;
  logic [2:0]           new_count;
  logic                 waiting_lines;
  logic [4:0]           crossing_used;
  logic                 has_room;
  logic                 new_ready;

  assign unsent = written_ptr - send_ptr_q;
  assign new_count = (unsent >= 9'd4) ? 3'd4 : unsent[2:0];
  // A short packet also waits while eight or more entries are queued for
  // the stream. Its header and trailer would cost a full packet's share of
  // the stream, and lines arriving meanwhile can still fill it.
  assign waiting_lines = (unsent < 9'd4)
                         & ((({1'b0, unsent[1:0]} + {1'b0, lines_pending}) > 3'd3) | (crossing_used >= 5'd8));
  assign crossing_used = {1'b0, tx_level} + {1'b0, reserved_q};
  assign has_room = crossing_used < 5'(TX_ENTRIES);
  assign new_ready = (unsent != 9'd0) & ~waiting_lines & has_room;

  // Returning lines
  tag_t                               ret;
  logic                               ret_valid;
  logic                               drop_q;
  logic                               drop;
  logic [PACKET_LINES*REGION_W-1:0]   regions_q;
  logic [PACKET_LINES*REGION_W-1:0]   regions;
  logic                               entry_write;
  inflight_t                          written_entry;

  assign ret = tag_q[2];
  assign ret_valid = tag_valid_q[2];
  assign drop = ret.drop | ~net_up | tx_full | (~ret.first & drop_q);
  assign entry_write = ret_valid & ret.last;

  // Constant selects only. Written with a variable offset, this becomes a
  // negative-offset part select in the Verilog that Yosys writes, and the
  // simulator then puts every line's region into the first field.
  always_comb begin
    regions = ret.first ? '0 : regions_q;
    for (int k = 0; k < PACKET_LINES; k++) begin
      if (ret.index == 2'(k)) begin
        regions[REGION_W*k +: REGION_W] = line_desc.region;
      end
    end
  end

  assign written_entry = '{
    regions: regions,
    retry: ret.retry,
    sent: now_q,
    count: ret.count,
    first: ret.slot,
    pkt_seq: ret.seq
  };

  // Lines of a packet that lost one line to a net reset are all dropped, so
  // the crossing never holds the tail of a packet without its head. Packets
  // read while the net side was down are dropped whole, so the first packet
  // after a net reset is the replay of the oldest one. The crossing stays
  // full for a while after a reset ends, and a line that meets it full is
  // dropped in the same way.
  always_ff @(posedge clk) begin
    if (ret_valid) begin
      drop_q <= drop;
      regions_q <= regions;
    end
  end

  assign tx_wr_valid = ret_valid & ~drop;
  assign tx_wr_entry.line = line_data;
  assign tx_wr_entry.header = '{
    desc: line_desc,
    first: ret.first,
    last: ret.last,
    pkt_seq: ret.seq,
    count: ret.count,
    replay: ret.replay,
    session: session
  };

  // Packet control
  logic       idle;
  logic       replay_step;
  logic       check_step;
  logic       entry_step;
  logic       entry_read;
  logic [SLOT_W-1:0] entry_index;
  logic       new_step;
  logic       entry_back;
  // A replay needs the entry's slot, count, retry count and send time. The
  // line regions come back from the order table with the lines.
  /* verilator lint_off UNUSEDSIGNAL */
  inflight_t  entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       entry_stale;
  logic [RETRY_W:0] retry_next;
  logic       retry_over;
  logic       bump;
  logic [TIME_W:0] age;
  logic       timed_out;
  logic       timeout_step;
  logic       replay_setup;
  logic       request_in;
  logic       net_returned;
  logic       cur_stale;
  logic       ready_go;
  logic       replay_finished;
  logic       issue;
  logic       issue_last;
  logic [POINTER_W-1:0] entry_first;

  assign idle = state_q == IDLE && !retry_failed && net_up;
  assign replay_step = idle && replay_pending_q && !replay_done && !tags_busy;
  assign check_step = idle && !replay_pending_q && check_due_q && outstanding;
  assign entry_step = replay_step | check_step;
  assign entry_read = state_q == REQUEST && !entry_write;
  assign entry_index = entry_seq_q[SLOT_W-1:0];
  assign new_step = idle && !replay_pending_q && !(check_due_q && outstanding) && new_ready;

  assign entry = inflight_data;
  assign entry_stale = (entry_seq_q - ack_end) >= open_span;
  assign bump = bump_q && entry_seq_q == target_q;
  assign retry_next = {1'b0, entry.retry} + {4'd0, bump};
  assign retry_over = bump && retry_next > {1'b0, retry_limit};
  assign age = now_q - entry.sent;
  assign timed_out = entry_aged_q || age > {1'b0, timeout};
  assign request_in = replay_valid | net_returned;
  assign timeout_step = entry_back && entry_timeout_q && !entry_stale && timed_out && !restart_q && !request_in;
  assign replay_setup = entry_back && !entry_timeout_q && !entry_stale && !restart_q && !request_in;
  assign cur_stale = (cur_seq_q - ack_end) >= open_span;
  assign ready_go = state_q == READY && !restart_q && !request_in && !cur_stale && net_up;
  assign entry_first = release_ptr + {1'b0, entry.first - release_ptr[SLOT_W-1:0]};

  assign issue = state_q == ISSUE && port_free && has_room;
  assign issue_last = {1'b0, issued_q} == cur_count_q - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      issued_q <= '0;
      send_ptr_q <= '0;
      pkt_assign_q <= '0;
      retry_failed <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          // A replay request in the cycle of an entry step aborts that
          // step, which would otherwise read the entry at the old cursor
          restart_q <= request_in;
          if (entry_step) begin
            state_q <= REQUEST;
          end else if (new_step) begin
            send_ptr_q <= send_ptr_q + {6'd0, new_count};
            pkt_assign_q <= pkt_assign_q + 1'b1;
            state_q <= ISSUE;
          end
        end
        REQUEST: begin
          restart_q <= restart_q | request_in;
          if (entry_read) begin
            state_q <= ENTRY;
          end
        end
        ENTRY: begin
          restart_q <= restart_q | request_in;
          if (entry_back) begin
            if (replay_setup && retry_over) begin
              retry_failed <= 1'b1;
              state_q <= IDLE;
            end else if (replay_setup) begin
              state_q <= READY;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        READY: begin
          restart_q <= restart_q | request_in;
          if (restart_q || request_in || cur_stale) begin
            state_q <= IDLE;
          end else if (ready_go) begin
            state_q <= ISSUE;
          end
        end
        default: begin
          if (issue) begin
            issued_q <= issue_last ? 2'd0 : issued_q + 1'b1;
            if (issue_last) begin
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Current packet
  // A replay entry is loaded whenever it returns, and the state machine
  // drops it when it turns out stale, which keeps the staleness compare off
  // the load enable.
  always_ff @(posedge clk) begin
    if (entry_step) begin
      entry_timeout_q <= check_step;
      entry_seq_q <= replay_step ? cursor_q : ack_end;
    end
    if (new_step) begin
      cur_seq_q <= pkt_assign_q;
      cur_first_q <= send_ptr_q;
      cur_count_q <= new_count;
      cur_replay_q <= 1'b0;
      cur_retry_q <= '0;
    end else if (entry_back && !entry_timeout_q) begin
      cur_seq_q <= entry_seq_q;
      cur_first_q <= entry_first;
      cur_count_q <= entry.count;
      cur_replay_q <= 1'b1;
      cur_retry_q <= retry_next[RETRY_W-1:0];
    end
  end

  // Replay requests
  // A NAK or a timeout bumps the retry count of the packet it names. The net
  // side leaving reset replays without counting a retry.
  assign net_returned = net_up & net_down_q;
  assign replay_finished = idle && replay_pending_q && replay_done && !tags_busy;

  // Replay count pulse
  // A replay is armed when its first packet is set up while the bump flag
  // still stands, and counts once, when a packet of it leaves READY for the
  // line reads. Counting at the set-up itself was one too many where an ACK
  // made that packet stale in READY or a later NAK replaced the replay there,
  // since nothing was resent. A new request, the net side's return and the
  // end of the replay disarm it uncounted.
  logic nak_request_q;
  logic count_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_request_q <= 1'b0;
      count_pending_q <= 1'b0;
      replay_counted <= 1'b0;
      replay_by_nak <= 1'b0;
    end else begin
      if (replay_valid) begin
        nak_request_q <= 1'b1;
      end else if (timeout_step) begin
        nak_request_q <= 1'b0;
      end

      if (request_in || timeout_step || replay_finished || ready_go) begin
        count_pending_q <= 1'b0;
      end else if (replay_setup && bump_q && !retry_over) begin
        count_pending_q <= 1'b1;
      end
      replay_counted <= ready_go && count_pending_q;
      replay_by_nak <= nak_request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pending_q <= 1'b0;
      bump_q <= 1'b0;
      net_down_q <= 1'b0;
      net_drop_q <= 1'b0;
      check_due_q <= 1'b0;
      timeout_replay <= 1'b0;
    end else begin
      net_down_q <= ~net_up;
      if (!net_up) begin
        net_drop_q <= 1'b1;
      end else if (new_step || ready_go) begin
        net_drop_q <= 1'b0;
      end
      timeout_replay <= timeout_step;

      if (prescale_q == 6'd63) begin
        check_due_q <= 1'b1;
      end else if (check_step || (idle && !outstanding)) begin
        check_due_q <= 1'b0;
      end

      if (replay_valid || timeout_step) begin
        replay_pending_q <= 1'b1;
        bump_q <= 1'b1;
      end else if (net_returned) begin
        replay_pending_q <= 1'b1;
        bump_q <= 1'b0;
      end else if (replay_setup && !retry_over) begin
        bump_q <= 1'b0;
      end else if (replay_finished) begin
        replay_pending_q <= 1'b0;
        bump_q <= 1'b0;
      end
    end
  end

  // The retire unit moves the walked base by one packet per entry it reads
  // back, so a cursor that sits on it moves with it and never falls behind.
  // A cursor on a packet acknowledged but not yet walked reads a stale entry
  // and tries again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_q <= '0;
    end else if (replay_valid) begin
      cursor_q <= replay_from;
    end else if (timeout_step) begin
      cursor_q <= entry_seq_q;
    end else if (net_returned) begin
      cursor_q <= ack_end;
    end else if (replay_setup && !retry_over) begin
      cursor_q <= entry_seq_q + 1'b1;
    end else if (retire_data_valid && cursor_q == pkt_base) begin
      cursor_q <= cursor_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      target_q <= replay_from;
    end else if (timeout_step) begin
      target_q <= entry_seq_q;
    end
  end

  // Line reads
  tag_t issue_tag;

  assign read_valid = issue;
  assign read_slot = cur_first_q[SLOT_W-1:0] + {6'd0, issued_q};
  assign hold_valid = state_q == READY || state_q == ISSUE;
  assign hold_ptr = cur_first_q;

  assign issue_tag = '{
    drop: net_drop_q | ~net_up,
    first: issued_q == 2'd0,
    last: issue_last,
    index: issued_q,
    seq: cur_seq_q,
    count: cur_count_q,
    replay: cur_replay_q,
    retry: cur_retry_q,
    slot: cur_first_q[SLOT_W-1:0]
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= issue_tag;
    tag_q[1] <= tag_q[0];
    tag_q[2] <= tag_q[1];
  end

  // Crossing room taken by lines read but not yet pushed

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + {3'd0, issue} - {3'd0, ret_valid};
    end
  end

  // Published packet count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_next <= '0;
    end else if (entry_write && !ret.replay) begin
      pkt_next <= pkt_next + 1'b1;
    end
  end

  // In-flight table port
  // The entry write of a returning packet cannot wait, so it goes first,
  // then the scheduler's own entry reads, then the retire unit, then the
  // sweep. A sweep read that has waited a whole time unit goes before the
  // retire unit, so every entry is read at least once in 512 units.
  owner_t owner;
  owner_t owner_q [2];
  owner_t data_owner_q;
  logic   sweep_grant;

  assign retire_read_grant = retire_read_valid & ~entry_write & (state_q != REQUEST)
                             & ~(sweep_late_q & sweep_due_q & ~sweep_busy_q);
  assign sweep_grant = sweep_due_q & ~sweep_busy_q & ~entry_write & (state_q != REQUEST) & ~retire_read_grant;
  assign owner = entry_read ? OWNER_SCHEDULER
               : retire_read_grant ? OWNER_RETIRE
               : sweep_grant ? OWNER_SWEEP
               : OWNER_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_ce <= 1'b0;
      inflight_we <= 1'b0;
      owner_q[0] <= OWNER_NONE;
      owner_q[1] <= OWNER_NONE;
      data_owner_q <= OWNER_NONE;
    end else begin
      inflight_ce <= entry_write | entry_read | retire_read_grant | sweep_grant;
      inflight_we <= entry_write;
      owner_q[0] <= owner;
      owner_q[1] <= owner_q[0];
      data_owner_q <= owner_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      inflight_addr <= ret.seq[SLOT_W-1:0];
    end else if (entry_read) begin
      inflight_addr <= entry_index;
    end else if (sweep_grant) begin
      inflight_addr <= sweep_slot_q;
    end else begin
      inflight_addr <= retire_read_index;
    end
    inflight_wdata <= written_entry;
    inflight_data <= inflight_rdata;
  end

  assign entry_back = state_q == ENTRY && data_owner_q == OWNER_SCHEDULER;
  assign retire_data_valid = data_owner_q == OWNER_RETIRE;

  // Aged entries
  // The send time wraps after 2^17 units. Each entry is read by the sweep
  // well within 2^16 units, and marked aged once it is 2^16 units old, which
  // is past every timeout. The mark is registered before it is set, to keep
  // the age compare off the 256 enables. Rewriting the entry clears its
  // mark, and a sweep read that an entry write overtakes is dropped.

  assign written_slot = ret.seq[SLOT_W-1:0];
  assign sweep_back = data_owner_q == OWNER_SWEEP;
  assign sweep_overtaken = entry_write && written_slot == sweep_read_slot_q;
  assign sweep_age = now_q - inflight_data.sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_slot_q <= '0;
      sweep_due_q <= 1'b0;
      sweep_late_q <= 1'b0;
      sweep_busy_q <= 1'b0;
      sweep_live_q <= 1'b0;
      sweep_mark_q <= 1'b0;
    end else begin
      sweep_mark_q <= sweep_back && sweep_live_q && !sweep_overtaken && sweep_age[TIME_W];

      if (sweep_grant) begin
        sweep_due_q <= 1'b0;
        sweep_late_q <= 1'b0;
      end else if (prescale_q == 6'd63) begin
        sweep_due_q <= 1'b1;
        sweep_late_q <= sweep_due_q;
      end

      if (sweep_grant) begin
        sweep_slot_q <= sweep_slot_q + 1'b1;
        sweep_busy_q <= 1'b1;
        sweep_live_q <= 1'b1;
      end else begin
        if (sweep_back) begin
          sweep_busy_q <= 1'b0;
        end
        if (sweep_overtaken) begin
          sweep_live_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_grant) begin
      sweep_read_slot_q <= sweep_slot_q;
    end
    sweep_mark_slot_q <= sweep_read_slot_q;
  end

  always_ff @(posedge clk) begin
    if (sweep_mark_q) begin
      aged_q[sweep_mark_slot_q] <= 1'b1;
    end
    if (entry_write) begin
      aged_q[written_slot] <= 1'b0;
    end
  end

  // The checked entry's flag is registered while its read is under way, to
  // keep the 256-way select off the timeout step. No entry write reaches
  // the oldest packet's slot during a check, since none runs with a replay
  // pending.
  always_ff @(posedge clk) begin
    entry_aged_q <= aged_q[entry_index];
  end

  // Port release
  // Once capture has held the port for 16 cycles in a row, a burst is longer
  // than the crossing was sized for. Then, while the crossing is below eight
  // entries, sn_ready drops on every other cycle, and each drop leaves a free
  // port cycle four cycles later. Those free cycles do not end the run.
  logic [4:0] busy_run_q;
  logic [3:0] release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_run_q <= '0;
      release_q <= '0;
    end else begin
      release_q <= {release_q[2:0], port_release};
      if (!capture_valid && !release_q[3]) begin
        busy_run_q <= '0;
      end else if (busy_run_q != 5'd16) begin
        busy_run_q <= busy_run_q + 1'b1;
      end
    end
  end

  assign port_release = busy_run_q == 5'd16 && crossing_used < 5'd8 && !release_q[0];

  // Returning lines follow their read tags exactly
  assert property (@(posedge clk) disable iff (!rst_n) line_valid == ret_valid);

  // Room is reserved before a line is read, so only a net reset can make a
  // line meet a full crossing
  assert property (@(posedge clk) disable iff (!rst_n) ret_valid && !ret.drop && tx_full |-> net_drop_q || !net_up);

  // An entry read back belongs to the packet that was asked for
  assert property (@(posedge clk) disable iff (!rst_n) entry_back |-> entry.pkt_seq == entry_seq_q);

  // A replay cursor stays inside the window or just past its end
  assert property (@(posedge clk) disable iff (!rst_n) cursor_q - pkt_base <= span);

  // Unsent lines never pass the written-slot pointer
  assert property (@(posedge clk) disable iff (!rst_n) unsent <= 9'd256);

endmodule
