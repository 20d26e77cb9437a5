`timescale 1ns/1ps

// Transaction-level reference model of the engine, seen at its ports
package lre_model_pkg;

  localparam int BUFFER_LINES   = 256;
  localparam int COMMIT_ENTRIES = 16;

  localparam logic [1:0] RESULT_OK    = 2'd0;
  localparam logic [1:0] RESULT_BUSY  = 2'd1;
  localparam logic [1:0] RESULT_ERROR = 2'd2;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_LEVEL   = 8'h04;
  localparam logic [7:0] ADDR_REPLAYS = 8'h05;
  localparam logic [7:0] ADDR_REGION  = 8'h10;

  localparam int FIELD_BASE_LO   = 0;
  localparam int FIELD_BASE_HI   = 1;
  localparam int FIELD_LIMIT_LO  = 2;
  localparam int FIELD_LIMIT_HI  = 3;
  localparam int FIELD_COMMIT_LO = 4;
  localparam int FIELD_COMMIT_HI = 5;
  localparam int FIELD_RCTRL     = 6;
  localparam int FIELD_RSTAT     = 7;

  localparam logic [19:0] TIMEOUT_RESET = 20'h4_0020;
  localparam logic [7:0]  ID_VERSION    = 8'h03;

  localparam int REPLAY_NAK     = 0;
  localparam int REPLAY_TIMEOUT = 1;

  function automatic logic [15:0] region_addr(int region, int field);
    return 16'(ADDR_REGION + 8 * region + field);
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  // Running CRC over the first count bytes of a bus word (byte 0 first)
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [255:0] data, int count);
    for (int i = 0; i < count; i++)
      crc = crc32_byte(crc, data[8*i +: 8]);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_ack(logic [63:0] beat);
    return ~crc32_word(32'hFFFF_FFFF, {192'd0, beat}, 8);
  endfunction

  class line_rec;
    logic [41:0]  addr;
    logic [3:0]   region;
    logic [15:0]  seq;
    logic [511:0] data;
    realtime      accepted_at;
  endclass

  // One packet as seen at the MAC, or as recorded when first seen
  class packet_rec;
    logic [15:0]  session;
    logic [15:0]  seq;
    bit           replay;
    int           count;
    logic [41:0]  addr [4];
    logic [3:0]   region [4];
    logic [511:0] data [4];
    int           sends;
  endclass

  class commit_rec;
    logic [3:0]  region;
    logic [63:0] word;
    logic [15:0] need;
    bit          reached;
    realtime     reached_at;
  endclass

  class lre_model;
    int n_regions;

    // registers
    logic [31:0] ctrl;
    logic [3:0]  status;
    logic [19:0] timeout;
    logic [41:0] base [16];
    logic [41:0] limit [16];
    logic [44:0] commit_word [16];
    bit          region_on [16];
    logic [15:0] next_seq [16];
    logic [15:0] acked [16];

    // The session counts once the engine has been enabled after a core reset.
    bit          session_valid;

    // Buffered lines in capture order; the last `unsent` are in no packet yet.
    line_rec     lines [$];
    int          unsent;

    // Packets by sequence, the window [base_packet, next_packet)
    packet_rec   packets [int];
    logic [15:0] next_packet;
    logic [15:0] base_packet;

    commit_rec   commits [$];

    // After a net reset, packets dropped in the TX crossing come back as
    // replays before they were ever seen at the port.
    bit          replay_first_allowed;

    // REPLAYS, as far as the ports show it. The low count is what has
    // certainly been counted, the high count adds what may have been, and a
    // read is exact where they meet. A replay is taken as counted when its
    // first packet reaches the MAC, because a counted replay always resends.
    int          replays_low [2];
    int          replays_high [2];
    logic [15:0] nak_waiting [$];
    realtime     nak_waiting_at [$];
    bit          nak_waiting_doubtful [$];
    int          replay_run_next;
    int          nak_restart_seq;
    bit          nak_started_valid;
    bit          nak_started_doubtful;
    logic [15:0] nak_started_n;
    bit          net_replay_pending;
    bit          scheduler_stopped;
    realtime     last_sent [int];
    real         core_period;

    // totals for the tests
    int lines_captured;
    int commits_held;
    int commits_released;
    int packets_new;
    int packets_replayed;
    int acks_accepted;
    int replays_of [int];
    string errors [$];

    function new(int n_regions);
      this.n_regions = n_regions;
      replay_first_allowed = 0;
      core_period = 0.888889;
      lines_captured = 0;
      commits_held = 0;
      commits_released = 0;
      packets_new = 0;
      packets_replayed = 0;
      acks_accepted = 0;
      core_reset();
    endfunction

    function void core_reset();
      ctrl = '0;
      status = '0;
      timeout = TIMEOUT_RESET;
      for (int r = 0; r < 16; r++) begin
        base[r] = '0;
        limit[r] = '0;
        commit_word[r] = '0;
        region_on[r] = 0;
        next_seq[r] = '0;
        acked[r] = '0;
      end
      session_valid = 0;
      lines.delete();
      unsent = 0;
      packets.delete();
      replays_of.delete();
      next_packet = '0;
      base_packet = '0;
      commits.delete();
      nak_waiting.delete();
      nak_waiting_at.delete();
      nak_waiting_doubtful.delete();
      last_sent.delete();
      for (int k = 0; k < 2; k++) begin
        replays_low[k] = 0;
        replays_high[k] = 0;
      end
      replay_run_next = -1;
      nak_restart_seq = -1;
      nak_started_valid = 0;
      nak_started_doubtful = 0;
      net_replay_pending = 0;
      scheduler_stopped = 0;
    endfunction

    function logic [15:0] session();
      return ctrl[31:16];
    endfunction

    function bit engine_on();
      return ctrl[0];
    endfunction

    function int unacked_packets();
      return int'(16'(next_packet - base_packet));
    endfunction

    // Oldest captured line that is in no packet yet
    function line_rec first_unsent();
      return unsent > 0 ? lines[lines.size() - unsent] : null;
    endfunction

    function bit idle();
      return lines.size() == 0 && commits.size() == 0;
    endfunction

    // Snoop write accepted at the port
    function void snoop(input logic [41:0] addr, input logic [511:0] data,
                        output int range_region, output int commit_region);
      range_region = -1;
      commit_region = -1;
      if (!engine_on())
        return;

      for (int r = 0; r < n_regions; r++) begin
        if (!region_on[r])
          continue;
        if (range_region < 0 && base[r] <= addr && addr < limit[r])
          range_region = r;
        if (commit_region < 0 && commit_word[r][44:3] == addr)
          commit_region = r;
      end

      // The commit waits for lines accepted strictly before it, so it is
      // recorded ahead of a line that the same write carries.
      if (commit_region >= 0) begin
        commit_rec entry = new;
        entry.region = 4'(commit_region);
        entry.word = data[64 * commit_word[commit_region][2:0] +: 64];
        entry.need = next_seq[commit_region];
        entry.reached = 0;
        commits.push_back(entry);
        commits_held++;
        if (commits.size() > COMMIT_ENTRIES)
          errors.push_back($sformatf("%0d commits accepted and not released, the queue holds %0d",
                                     commits.size(), COMMIT_ENTRIES));
      end

      if (range_region >= 0) begin
        line_rec line = new;
        line.addr = addr;
        line.region = 4'(range_region);
        line.seq = next_seq[range_region];
        line.data = data;
        line.accepted_at = $realtime;
        lines.push_back(line);
        unsent++;
        next_seq[range_region]++;
        lines_captured++;
        if (lines.size() > BUFFER_LINES)
          errors.push_back($sformatf("%0d lines accepted and not acknowledged, the buffer holds %0d",
                                     lines.size(), BUFFER_LINES));
      end

      update_reached();
    endfunction

    function void update_reached();
      foreach (commits[i]) begin
        if (!commits[i].reached && 16'(acked[commits[i].region] - commits[i].need) < 16'h8000) begin
          commits[i].reached = 1;
          commits[i].reached_at = $realtime;
        end
      end
    endfunction

    // Packet seen at the MAC with a good CRC; returns "" or what is wrong
    function string tx_packet(packet_rec packet);
      packet_rec old;
      int first;

      if (!session_valid)
        return $sformatf("packet %0d sent while the engine has not been enabled since the core reset",
                         packet.seq);
      if (packet.session != session())
        return $sformatf("packet %0d carries session 0x%h, CTRL holds 0x%h",
                         packet.seq, packet.session, session());
      if (packet.count < 1 || packet.count > 4)
        return $sformatf("packet %0d has line count %0d", packet.seq, packet.count);

      // first sight of a packet
      if (packet.seq == next_packet) begin
        if (packet.replay && !replay_first_allowed)
          return $sformatf("packet %0d first seen with the replay flag", packet.seq);
        if (packet.count > unsent)
          return $sformatf("packet %0d carries %0d lines, but only %0d captured lines are unsent",
                           packet.seq, packet.count, unsent);
        first = lines.size() - unsent;
        for (int k = 0; k < packet.count; k++) begin
          line_rec line = lines[first + k];
          if (line.addr != packet.addr[k] || line.region != packet.region[k])
            return $sformatf("packet %0d line %0d is 0x%h of region %0d, expected 0x%h of region %0d",
                             packet.seq, k, packet.addr[k], packet.region[k], line.addr, line.region);
          if (line.data != packet.data[k])
            return $sformatf("packet %0d line %0d (0x%h) data differs from the captured write",
                             packet.seq, k, line.addr);
        end
        unsent -= packet.count;
        packet.sends = 1;
        packets[int'(packet.seq)] = packet;
        if (packet.replay)
          replay_seen(packet.seq);
        else
          new_packet_seen();
        last_sent[int'(packet.seq)] = $realtime;
        next_packet++;
        packets_new++;
        return "";
      end

      // replay of a packet seen before
      // Packets acknowledged while queued toward the MAC are still sent.
      if (!packets.exists(int'(packet.seq))
          || (16'(packet.seq - base_packet) >= 16'(next_packet - base_packet)
              && 16'(base_packet - packet.seq) > 16'd64))
        return $sformatf("packet sequence %0d is neither the next new packet (%0d) nor an unacknowledged one (from %0d)",
                         packet.seq, next_packet, base_packet);
      old = packets[int'(packet.seq)];
      if (!packet.replay)
        return $sformatf("packet %0d sent again without the replay flag", packet.seq);
      if (old.count != packet.count)
        return $sformatf("replay of packet %0d has %0d lines, first sent with %0d",
                         packet.seq, packet.count, old.count);
      for (int k = 0; k < packet.count; k++) begin
        if (old.addr[k] != packet.addr[k] || old.region[k] != packet.region[k] || old.data[k] != packet.data[k])
          return $sformatf("replay of packet %0d differs from the first send in line %0d", packet.seq, k);
      end
      old.sends++;
      packets_replayed++;
      replay_seen(packet.seq);
      last_sent[int'(packet.seq)] = $realtime;
      if (replays_of.exists(int'(packet.seq)))
        replays_of[int'(packet.seq)]++;
      else
        replays_of[int'(packet.seq)] = 1;
      return "";
    endfunction

    // Packet that carries a region's line of the given sequence, or -1
    function int packet_of_line(int region, logic [15:0] seq);
      int index;
      logic [15:0] packet;
      index = 0;
      packet = base_packet;
      while (packet != next_packet && packets.exists(int'(packet))) begin
        for (int k = 0; k < packets[int'(packet)].count; k++) begin
          if (index >= lines.size())
            return -1;
          if (lines[index].region == 4'(region) && lines[index].seq == seq)
            return int'(packet);
          index++;
        end
        packet++;
      end
      return -1;
    endfunction

    function int replays(logic [15:0] seq);
      return replays_of.exists(int'(seq)) ? replays_of[int'(seq)] : 0;
    endfunction

    // ACK or NAK frame handed to the block intact; returns 1 if accepted
    function bit ack_event(bit nak, logic [15:0] frame_session, logic [15:0] n);
      logic [15:0] count;
      if (!session_valid || frame_session != session())
        return 0;
      if (16'(n - base_packet) >= 16'(next_packet - base_packet))
        return 0;

      count = 16'(n - base_packet) + (nak ? 16'd0 : 16'd1);
      for (int i = 0; i < int'(count); i++)
        retire_oldest();
      acks_accepted++;
      if (nak)
        nak_accepted(n);
      update_reached();
      return 1;
    endfunction

    function void retire_oldest();
      packet_rec packet;
      if (!packets.exists(int'(base_packet))) begin
        errors.push_back($sformatf("model: no record of packet %0d", base_packet));
        base_packet++;
        return;
      end
      packet = packets[int'(base_packet)];
      for (int k = 0; k < packet.count; k++) begin
        line_rec line = lines.pop_front();
        if (line.addr != packet.addr[k])
          errors.push_back($sformatf("model: packet %0d retires line 0x%h, buffer front is 0x%h",
                                     base_packet, packet.addr[k], line.addr));
        acked[line.region]++;
      end
      base_packet++;
    endfunction

    // Commit seen on the commit channel; returns "" or what is wrong
    function string commit_release(logic [3:0] region, logic [63:0] word);
      commit_rec head;
      if (commits.size() == 0)
        return $sformatf("commit of region %0d (0x%h) released with none held", region, word);
      head = commits[0];
      if (head.region != region || head.word != word)
        return $sformatf("commit of region %0d word 0x%h released, the oldest held is region %0d word 0x%h",
                         region, word, head.region, head.word);
      if (!head.reached)
        return $sformatf("commit of region %0d released with %0d of its lines acknowledged, it waits for %0d",
                         region, acked[region], head.need);
      void'(commits.pop_front());
      commits_released++;
      return "";
    endfunction

    // Scheduler stopped after the retry limit, seen by the test
    function void retry_limit_passed();
      status[1] = 1;
      scheduler_stopped = 1;
      while (nak_waiting.size() > 0)
        drop_waiting_nak(0);
    endfunction

    // Register write performed by the block; returns the expected result
    function logic [1:0] reg_write(logic [15:0] addr, logic [31:0] data);
      int region;
      int field;

      if (addr[15:8] != 0)
        return RESULT_ERROR;

      case (addr[7:0])
        ADDR_ID, ADDR_LEVEL:
          return RESULT_ERROR;
        ADDR_CTRL: begin
          ctrl = data & 32'hFFFF_0001;
          if (data[0])
            session_valid = 1;
          return RESULT_OK;
        end
        ADDR_STATUS: begin
          status = status & ~(data[3:0] & 4'b1101);
          return RESULT_OK;
        end
        ADDR_TIMEOUT: begin
          if (data[15:0] == 0) begin
            status[3] = 1;
            return RESULT_ERROR;
          end
          timeout = data[19:0];
          return RESULT_OK;
        end
        ADDR_REPLAYS: begin
          replays_clear();
          return RESULT_OK;
        end
        default: ;
      endcase

      if (addr[7:0] < ADDR_REGION || addr[7:0] >= 8'h90)
        return RESULT_ERROR;
      region = int'(addr[7:0] - ADDR_REGION) / 8;
      field = int'(addr[2:0]);
      if (region >= n_regions)
        return RESULT_ERROR;

      if (field <= FIELD_COMMIT_HI && region_on[region]) begin
        status[2] = 1;
        return RESULT_ERROR;
      end

      case (field)
        FIELD_BASE_LO:   base[region][31:0] = data;
        FIELD_BASE_HI:   base[region][41:32] = data[9:0];
        FIELD_LIMIT_LO:  limit[region][31:0] = data;
        FIELD_LIMIT_HI:  limit[region][41:32] = data[9:0];
        FIELD_COMMIT_LO: commit_word[region][31:0] = data;
        FIELD_COMMIT_HI: commit_word[region][44:32] = data[12:0];
        FIELD_RCTRL:     return region_enable(region, data[0]);
        default:         return RESULT_ERROR;
      endcase
      return RESULT_OK;
    endfunction

    // Result of a register write, without performing it
    function logic [1:0] predict_write(logic [15:0] addr, logic [31:0] data);
      lre_model copy;
      copy = new(n_regions);
      copy.ctrl = ctrl;
      copy.status = status;
      copy.timeout = timeout;
      copy.base = base;
      copy.limit = limit;
      copy.commit_word = commit_word;
      copy.region_on = region_on;
      return copy.reg_write(addr, data);
    endfunction

    function logic [1:0] region_enable(int region, bit enable);
      bit refused;
      if (!enable) begin
        region_on[region] = 0;
        return RESULT_OK;
      end
      if (region_on[region])
        return RESULT_OK;

      refused = base[region] >= limit[region];
      for (int other = 0; other < n_regions; other++) begin
        if (!region_on[other])
          continue;
        if (base[region] < limit[other] && base[other] < limit[region])
          refused = 1;
        if (commit_word[region][44:3] == commit_word[other][44:3])
          refused = 1;
      end
      if (refused) begin
        status[0] = 1;
        return RESULT_ERROR;
      end
      region_on[region] = 1;
      return RESULT_OK;
    endfunction

    // Register read; LEVEL and RSTAT are exact only while no traffic moves
    function logic [1:0] reg_read(input logic [15:0] addr, output logic [31:0] value);
      int region;
      value = '0;
      if (addr[15:8] != 0)
        return RESULT_ERROR;

      case (addr[7:0])
        ADDR_ID: begin
          value = {16'h4C52, ID_VERSION, 8'(n_regions)};
          return RESULT_OK;
        end
        ADDR_CTRL: begin
          value = ctrl;
          return RESULT_OK;
        end
        ADDR_STATUS: begin
          value = {28'd0, status};
          return RESULT_OK;
        end
        ADDR_TIMEOUT: begin
          value = {12'd0, timeout};
          return RESULT_OK;
        end
        ADDR_LEVEL: begin
          value = {11'd0, 5'(commits.size()), 7'd0, 9'(lines.size())};
          return RESULT_OK;
        end
        ADDR_REPLAYS: begin
          value = replays_value(replays_low);
          return RESULT_OK;
        end
        default: ;
      endcase

      if (addr[7:0] < ADDR_REGION || addr[7:0] >= 8'h90)
        return RESULT_ERROR;
      region = int'(addr[7:0] - ADDR_REGION) / 8;
      if (region >= n_regions)
        return RESULT_OK;

      case (int'(addr[2:0]))
        FIELD_BASE_LO:   value = base[region][31:0];
        FIELD_BASE_HI:   value = {22'd0, base[region][41:32]};
        FIELD_LIMIT_LO:  value = limit[region][31:0];
        FIELD_LIMIT_HI:  value = {22'd0, limit[region][41:32]};
        FIELD_COMMIT_LO: value = commit_word[region][31:0];
        FIELD_COMMIT_HI: value = {19'd0, commit_word[region][44:32]};
        FIELD_RCTRL:     value = {31'd0, region_on[region]};
        default:         value = {acked[region], next_seq[region]};
      endcase
      return RESULT_OK;
    endfunction

    // ----------------------------------------------------------------
    // Replay counts

    function logic [31:0] replays_value(int counts [2]);
      logic [15:0] field [2];
      for (int k = 0; k < 2; k++)
        field[k] = counts[k] > 32'hFFFF ? 16'hFFFF : 16'(counts[k]);
      return {field[REPLAY_TIMEOUT], field[REPLAY_NAK]};
    endfunction

    // Whether a read of REPLAYS has one allowed value now
    function bit replays_fixed();
      settle_waiting_naks();
      return replays_low[REPLAY_NAK] == replays_high[REPLAY_NAK]
             && replays_low[REPLAY_TIMEOUT] == replays_high[REPLAY_TIMEOUT];
    endfunction

    // "" if the ports allow a value read from REPLAYS, else what is wrong
    function string replays_check(logic [31:0] value);
      logic [31:0] low;
      logic [31:0] high;
      settle_waiting_naks();
      low = replays_value(replays_low);
      high = replays_value(replays_high);
      if (value[15:0] >= low[15:0] && value[15:0] <= high[15:0]
          && value[31:16] >= low[31:16] && value[31:16] <= high[31:16])
        return "";
      if (low == high)
        return $sformatf("REPLAYS reads 0x%h, expected 0x%h", value, low);
      return $sformatf("REPLAYS reads 0x%h, expected NAK count %0d to %0d and timeout count %0d to %0d",
                       value, low[15:0], high[15:0], low[31:16], high[31:16]);
    endfunction

    // NAKs still waiting may be counted after the clear
    function void replays_clear();
      replays_low[REPLAY_NAK] = 0;
      replays_low[REPLAY_TIMEOUT] = 0;
      replays_high[REPLAY_NAK] = nak_waiting.size();
      replays_high[REPLAY_TIMEOUT] = 0;
    endfunction

    // Value that a test read after a race whose order the ports do not show
    function void replays_assume(logic [31:0] value);
      replays_low[REPLAY_NAK] = int'(value[15:0]);
      replays_low[REPLAY_TIMEOUT] = int'(value[31:16]);
      replays_high[REPLAY_NAK] = int'(value[15:0]) + nak_waiting.size();
      replays_high[REPLAY_TIMEOUT] = int'(value[31:16]);
    endfunction

    // Whether a packet may have timed out by now, if it is the oldest. The
    // port sees a packet after the block wrote it, so one unit is given away.
    function bit timeout_due(logic [15:0] seq);
      if (!last_sent.exists(int'(seq)))
        return 0;
      return $realtime - last_sent[int'(seq)] > (real'(timeout[15:0]) - 2.0) * 64.0 * core_period;
    endfunction

    function void drop_waiting_nak(int index);
      nak_waiting.delete(index);
      nak_waiting_at.delete(index);
      nak_waiting_doubtful.delete(index);
      replays_high[REPLAY_NAK]--;
    endfunction

    // A NAK taken more than 1,125 core cycles ago, whose packets are all
    // acknowledged and that never resent anything, was not counted
    function real nak_settle_ns();
      return 1125.0 * core_period;
    endfunction

    function void settle_waiting_naks();
      for (int i = nak_waiting.size() - 1; i >= 0; i--)
        if (16'(nak_waiting[i] - base_packet) >= 16'(next_packet - base_packet)
            && $realtime - nak_waiting_at[i] > nak_settle_ns())
          drop_waiting_nak(i);
    endfunction

    function void nak_accepted(logic [15:0] n);
      bit doubtful;
      if (scheduler_stopped)
        return;
      doubtful = 0;
      if (nak_started_valid && nak_started_n == n) begin
        if (!nak_started_doubtful && !timeout_due(base_packet))
          return;
        doubtful = 1;
      end
      nak_waiting.push_back(n);
      nak_waiting_at.push_back($realtime);
      nak_waiting_doubtful.push_back(doubtful);
      replays_high[REPLAY_NAK]++;
    endfunction

    // Replayed packet at the MAC. A NAK that waits for this packet started
    // the replay, even where the packet also continues an earlier replay,
    // since the NAK is counted once either way. A replay goes on past
    // packets acknowledged meanwhile, so a step forward to the oldest
    // unacknowledged packet continues it, unless that packet may have timed
    // out. Any other break in the run of replayed packets is a timeout,
    // except the first replay after a net reset.
    function void replay_seen(logic [15:0] seq);
      int match;
      bit continues;
      bit skipped;
      bit doubtful;
      logic [15:0] ahead;
      logic [15:0] acked_span;

      continues = replay_run_next == int'(seq);
      skipped = 0;
      if (replay_run_next >= 0 && !continues) begin
        ahead = 16'(seq - 16'(replay_run_next));
        acked_span = 16'(base_packet - 16'(replay_run_next));
        skipped = acked_span < 16'h8000 && ahead <= acked_span;
      end
      replay_run_next = int'(16'(seq + 1));

      match = -1;
      foreach (nak_waiting[i])
        if (match < 0 && nak_waiting[i] == seq)
          match = i;
      if (match >= 0) begin
        doubtful = nak_waiting_doubtful[match];
        for (int i = nak_waiting.size() - 1; i > match; i--)
          if (nak_waiting[i] == seq)
            drop_waiting_nak(i);
        drop_waiting_nak(match);
        for (int i = match - 1; i >= 0; i--)
          drop_waiting_nak(i);
        replays_high[REPLAY_NAK]++;
        if (doubtful)
          replays_high[REPLAY_TIMEOUT]++;
        else
          replays_low[REPLAY_NAK]++;
        nak_started_valid = 1;
        nak_started_doubtful = 0;
        nak_started_n = seq;
        nak_restart_seq = continues || skipped ? int'(seq) : -1;
        net_replay_pending = 0;
        return;
      end

      if (continues)
        return;
      if (skipped) begin
        if (timeout_due(seq))
          replays_high[REPLAY_TIMEOUT]++;
        return;
      end
      if (net_replay_pending) begin
        net_replay_pending = 0;
        nak_restart_seq = -1;
        return;
      end

      // The NAK that a continuing packet matched may restart here, which a
      // timeout can be told from only if the packet was sent long enough ago
      if (nak_restart_seq == int'(seq)) begin
        if (timeout_due(seq))
          replays_high[REPLAY_TIMEOUT]++;
        nak_restart_seq = -1;
        return;
      end
      replays_low[REPLAY_TIMEOUT]++;
      replays_high[REPLAY_TIMEOUT]++;
      nak_restart_seq = -1;
      if (nak_started_valid && nak_started_n == seq)
        nak_started_valid = 0;
      else if (nak_started_valid)
        nak_started_doubtful = 1;
    endfunction

    function void new_packet_seen();
      replay_run_next = -1;
      net_replay_pending = 0;
    endfunction

    // A NAK still waiting may have been counted with its first packet lost
    // in the crossing, or replaced by the replay after the reset, so it
    // stays in the high count. So does a timeout that may have been due.
    function void net_reset();
      nak_waiting.delete();
      nak_waiting_at.delete();
      nak_waiting_doubtful.delete();
      if (base_packet != next_packet && timeout_due(base_packet))
        replays_high[REPLAY_TIMEOUT]++;
      replay_run_next = -1;
      nak_restart_seq = -1;
      if (nak_started_valid)
        nak_started_doubtful = 1;
      net_replay_pending = 1;
    endfunction

  endclass

endpackage
