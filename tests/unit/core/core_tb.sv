// Core units with the TX crossing, a net-side packet reader and an ACK model
`timescale 1ps / 1ps
module core_tb;
  import lre_pkg::*;

  localparam int N_REGIONS = 8;

  logic clk_core = 1'b0;
  logic clk_net = 1'b0;
  logic core_rst_n = 1'b0;
  logic net_rst_n = 1'b0;

  always #444 clk_core = !clk_core;
  always #640 clk_net = !clk_net;

  // Peer flags
  logic net_rst_in_core;
  logic core_rst_in_net;

  sync_2ff u_sync_net_rst_core (
    .clk (clk_core),
    .d   (net_rst_n),
    .q   (net_rst_in_core)
  );

  sync_2ff u_sync_core_rst_net (
    .clk (clk_net),
    .d   (core_rst_n),
    .q   (core_rst_in_net)
  );

  // Stimulus
  logic         sn_valid = 1'b0;
  logic         sn_ready;
  logic [41:0]  sn_addr = '0;
  logic [511:0] sn_data = '0;
  logic         cm_valid;
  logic         cm_ready = 1'b1;
  logic [3:0]   cm_region;
  logic [63:0]  cm_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_status;
  logic         event_valid = 1'b0;
  logic [32:0]  event_data = '0;
  logic         event_ready;

  // Core units, wired as in the top
  logic [N_REGIONS-1:0][ADDR_W-1:0]        region_base;
  logic [N_REGIONS-1:0][ADDR_W-1:0]        region_limit;
  logic [N_REGIONS-1:0][COMMIT_ADDR_W-1:0] region_commit;
  logic [N_REGIONS-1:0][ADDR_W-1:0]        commit_line;
  logic [N_REGIONS-1:0][2:0]               commit_word_index;
  logic [N_REGIONS-1:0]                    region_enable;
  logic                                    engine_enable;
  logic [SESSION_W-1:0]                    session;
  logic [TIME_W-1:0]                       timeout;
  logic [RETRY_W-1:0]                      retry_limit;
  logic [N_REGIONS-1:0][SEQ_W-1:0]         next_seq;
  logic [N_REGIONS-1:0][SEQ_W-1:0]         acked;
  logic                                    seq_valid;
  logic [REGION_W-1:0]                     seq_region;
  logic [N_REGIONS-1:0][2:0]               acked_add;
  logic [POINTER_W-1:0]                    buffer_used;
  logic [4:0]                              commit_used;
  logic                                    retry_failed;

  region_table #(.N_REGIONS(N_REGIONS)) u_regions (
    .clk (clk_core), .rst_n (core_rst_n),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
    .region_base, .region_limit, .region_commit, .region_enable, .engine_enable,
    .session, .timeout, .retry_limit, .next_seq, .acked, .seq_valid, .seq_region,
    .acked_add, .buffer_used, .commit_used, .retry_failed
  );

  for (genvar r = 0; r < N_REGIONS; r++) begin : g_commit_split
    assign commit_line[r] = region_commit[r][44:3];
    assign commit_word_index[r] = region_commit[r][2:0];
  end

  logic                 match_valid;
  logic [ADDR_W-1:0]    match_addr;
  logic [LINE_W-1:0]    match_data;
  logic [N_REGIONS-1:0] match_range;
  logic [N_REGIONS-1:0] match_commit;
  logic                 capture_valid;
  logic                 commit_valid;
  logic                 port_release;

  snoop_frontend #(.N_REGIONS(N_REGIONS)) u_frontend (
    .clk (clk_core), .rst_n (core_rst_n), .port_rst_n (core_rst_n),
    .sn_valid, .sn_ready, .sn_addr, .sn_data,
    .region_base, .region_limit, .commit_line, .region_enable, .engine_enable,
    .buffer_used, .commit_used, .capture_valid, .commit_valid, .port_release,
    .match_valid, .match_addr, .match_data, .match_range, .match_commit
  );

  logic [REGION_W-1:0]  commit_region;
  logic [WORD_W-1:0]    commit_word;
  logic [SEQ_W-1:0]     commit_need;
  logic [1:0]           lines_pending;
  logic [POINTER_W-1:0] written_ptr;
  logic [POINTER_W-1:0] release_ptr;
  logic                 hold_valid;
  logic [POINTER_W-1:0] hold_ptr;
  logic                 port_free;
  logic                 read_valid;
  logic [SLOT_W-1:0]    read_slot;
  logic                 line_valid;
  logic [LINE_W-1:0]    line_data;
  desc_t                line_desc;
  logic                 buffer_ce;
  logic                 buffer_we;
  logic [SLOT_W-1:0]    buffer_addr;
  logic [LINE_W-1:0]    buffer_wdata;
  logic [LINE_W-1:0]    buffer_rdata;
  logic [WORD_W-1:0]    order_wdata;
  logic [WORD_W-1:0]    order_rdata;

  capture #(.N_REGIONS(N_REGIONS)) u_capture (
    .clk (clk_core), .rst_n (core_rst_n),
    .match_valid, .match_addr, .match_data, .match_range, .match_commit,
    .region_enable, .engine_enable, .commit_word_index, .next_seq, .seq_valid, .seq_region,
    .commit_valid, .commit_region, .commit_word, .commit_need,
    .capture_valid, .lines_pending, .written_ptr, .buffer_used, .release_ptr, .hold_valid, .hold_ptr,
    .port_free, .read_valid, .read_slot, .line_valid, .line_data, .line_desc,
    .buffer_ce, .buffer_we, .buffer_addr, .buffer_wdata, .buffer_rdata, .order_wdata, .order_rdata
  );

  for (genvar m = 0; m < 4; m++) begin : g_linebuf
    sram_256x128 u_linebuf (
      .clk (clk_core), .ce (buffer_ce), .we (buffer_we), .addr (buffer_addr),
      .wdata (buffer_wdata[128*m +: 128]), .rdata (buffer_rdata[128*m +: 128])
    );
  end

  sram_256x64 u_order_table (
    .clk (clk_core), .ce (buffer_ce), .we (buffer_we), .addr (buffer_addr),
    .wdata (order_wdata), .rdata (order_rdata)
  );

  commit_gate #(.N_REGIONS(N_REGIONS)) u_commit (
    .clk (clk_core), .rst_n (core_rst_n), .port_rst_n (core_rst_n),
    .push_valid (commit_valid), .push_region (commit_region), .push_word (commit_word),
    .push_need (commit_need), .acked, .commit_used, .cm_valid, .cm_ready, .cm_region, .cm_data
  );

  logic             tx_wr_valid;
  tx_entry_t        tx_wr_entry;
  logic [3:0]       tx_level;
  logic             tx_full;
  logic [SEQ_W-1:0] ack_end;
  logic [SEQ_W-1:0] pkt_base;
  logic [SEQ_W-1:0] pkt_next;
  logic             replay_valid;
  logic [SEQ_W-1:0] replay_from;
  logic             timeout_replay;
  logic             retire_read_valid;
  logic [SLOT_W-1:0] retire_read_index;
  logic             retire_read_grant;
  logic             retire_data_valid;
  inflight_t        inflight_data;
  logic             inflight_ce;
  logic             inflight_we;
  logic [SLOT_W-1:0] inflight_addr;
  logic [WORD_W-1:0] inflight_wdata;
  logic [WORD_W-1:0] inflight_rdata;

  scheduler u_scheduler (
    .clk (clk_core), .rst_n (core_rst_n), .net_rst_in_core,
    .session, .timeout, .retry_limit, .retry_failed,
    .written_ptr, .lines_pending, .capture_valid, .port_free, .read_valid, .read_slot,
    .hold_valid, .hold_ptr, .line_valid, .line_data, .line_desc, .port_release,
    .tx_wr_valid, .tx_wr_entry, .tx_level, .tx_full,
    .ack_end, .pkt_base, .release_ptr, .pkt_next, .replay_valid, .replay_from, .timeout_replay,
    .retire_read_valid, .retire_read_index, .retire_read_grant, .retire_data_valid, .inflight_data,
    .inflight_ce, .inflight_we, .inflight_addr, .inflight_wdata, .inflight_rdata
  );

  sram_256x64 u_inflight_table (
    .clk (clk_core), .ce (inflight_ce), .we (inflight_we), .addr (inflight_addr),
    .wdata (inflight_wdata), .rdata (inflight_rdata)
  );

  retire #(.N_REGIONS(N_REGIONS)) u_retire (
    .clk (clk_core), .rst_n (core_rst_n),
    .event_valid, .event_data, .event_ready, .session, .pkt_next, .timeout_replay,
    .read_valid (retire_read_valid), .read_index (retire_read_index), .read_grant (retire_read_grant),
    .data_valid (retire_data_valid), .inflight_data,
    .ack_end, .pkt_base, .release_ptr, .acked_add, .replay_valid, .replay_from
  );

  logic [3:0]       rd_count;
  tx_header_t       rd_hdr [4];
  logic [511:0]     rd_line;
  logic             rd_pop = 1'b0;

  tx_crossing u_tx_cross (
    .clk_core (clk_core), .scan_en (1'b0), .core_rst_n (core_rst_n), .net_rst_in_core,
    .wr_valid (tx_wr_valid), .wr_entry (tx_wr_entry), .level_core (tx_level), .full (tx_full),
    .clk_net (clk_net), .net_rst_n (net_rst_n), .core_rst_in_net,
    .rd_count, .rd_hdr0 (rd_hdr[0]), .rd_hdr1 (rd_hdr[1]), .rd_hdr2 (rd_hdr[2]), .rd_hdr3 (rd_hdr[3]),
    .rd_line, .rd_pop
  );

  // Scoreboard
  typedef struct {
    logic [41:0] addr;
    logic [3:0]  region;
    logic [15:0] seq;
  } line_t;

  typedef struct {
    int          first;
    int          count;
    int          sends;
  } packet_t;

  line_t       captured [$];
  packet_t     packets [int];
  int          sent_lines;
  int          expected_pkt;
  int          errors = 0;
  int          replays_seen;
  int          first_replay_seq;
  bit          expect_replay_first;
  logic [15:0] tb_session;
  logic [15:0] region_seq [N_REGIONS];
  logic [41:0] cfg_base [N_REGIONS];
  logic [41:0] cfg_limit [N_REGIONS];
  logic [44:0] cfg_commit [N_REGIONS];
  bit          cfg_enable [N_REGIONS];

  function automatic logic [511:0] line_of(logic [41:0] addr);
    logic [511:0] data;
    for (int w = 0; w < 8; w++) begin
      data[64*w +: 64] = {3'(w), 19'h5A5A5, addr};
    end
    return data;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // Register access
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk_core);
    reg_req = 1'b0;
    while (!reg_done) @(negedge clk_core);
    rdata = reg_rdata;
    status = reg_status;
  endtask

  task automatic reg_expect(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            input logic [1:0] want_status, input logic [31:0] want_data);
    logic [31:0] rdata;
    logic [1:0]  status;
    reg_access(write, addr, wdata, rdata, status);
    if (status !== want_status || (!write && rdata !== want_data)) begin
      fail($sformatf("register %s 0x%02h: status %0d data 0x%08h, expected %0d 0x%08h",
                     write ? "write" : "read", addr, status, rdata, want_status, want_data));
    end
  endtask

  task automatic set_region(int r, logic [41:0] base, logic [41:0] limit, logic [44:0] commit);
    logic [7:0] a;
    a = 8'h10 + 8'(8 * r);
    reg_expect(1, a + 0, base[31:0], ACCESS_OK, 0);
    reg_expect(1, a + 1, {22'd0, base[41:32]}, ACCESS_OK, 0);
    reg_expect(1, a + 2, limit[31:0], ACCESS_OK, 0);
    reg_expect(1, a + 3, {22'd0, limit[41:32]}, ACCESS_OK, 0);
    reg_expect(1, a + 4, commit[31:0], ACCESS_OK, 0);
    reg_expect(1, a + 5, {19'd0, commit[44:32]}, ACCESS_OK, 0);
    cfg_base[r] = base;
    cfg_limit[r] = limit;
    cfg_commit[r] = commit;
  endtask

  task automatic enable_region(int r, logic [1:0] want_status);
    reg_expect(1, 8'h16 + 8'(8 * r), 1, want_status, 0);
    if (want_status == ACCESS_OK) begin
      cfg_enable[r] = 1'b1;
      region_seq[r] = '0;
    end
  endtask

  // Snoop writes, with the expected capture recorded at acceptance
  task automatic snoop(logic [41:0] addr);
    @(negedge clk_core);
    sn_valid = 1'b1;
    sn_addr = addr;
    sn_data = line_of(addr);
    @(posedge clk_core);
    while (!sn_ready) @(posedge clk_core);
    for (int r = 0; r < N_REGIONS; r++) begin
      if (cfg_enable[r] && engine_enable && addr >= cfg_base[r] && addr < cfg_limit[r]) begin
        captured.push_back('{addr: addr, region: 4'(r), seq: region_seq[r]});
        region_seq[r]++;
        break;
      end
    end
    #1;
    sn_valid = 1'b0;
  endtask

  // Core cycle count
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ACK model: each packet read off the crossing is answered after a delay
  typedef struct {
    int          due;
    logic        nak;
    logic [15:0] n;
  } ack_t;

  ack_t        acks [$];
  int          ack_delay = 200;
  bit          ack_enable = 1'b1;
  int          nak_seq = -1;

  always @(negedge clk_core) begin
    if (event_valid && event_ready) begin
      event_valid = 1'b0;
    end
    if (!event_valid && acks.size() != 0 && acks[0].due <= cycle) begin
      event_data = {acks[0].nak, tb_session, acks[0].n};
      event_valid = 1'b1;
      void'(acks.pop_front());
    end
  end

  // Net-side reader: header beat, two beats per line, trailer beat
  int           beat;
  int           pkt_count;
  tx_header_t   hdr [4];
  int           net_cycles;
  int           busy_cycles;
  int           lines_out;
  bit           measure;

  always @(posedge clk_net) begin
    rd_pop <= 1'b0;
    if (measure) begin
      net_cycles++;
      if (beat != 0) busy_cycles++;
    end
    if (!net_rst_n || !core_rst_in_net) begin
      beat <= 0;
    end else if (beat == 0) begin
      if (rd_count != 0 && rd_count >= 4'(rd_hdr[0].count)) begin
        hdr = rd_hdr;
        pkt_count = int'(rd_hdr[0].count);
        check_header();
        beat <= 1;
      end
    end else if (beat <= 2 * pkt_count) begin
      if (beat % 2 == 1) begin
        check_line((beat - 1) / 2);
        rd_pop <= 1'b1;
      end
      beat <= beat + 1;
    end else begin
      if (measure) lines_out += pkt_count;
      if (ack_enable) begin
        if (int'(hdr[0].pkt_seq) == nak_seq) begin
          acks.push_back('{due: cycle + ack_delay, nak: 1'b1, n: hdr[0].pkt_seq});
        end else begin
          acks.push_back('{due: cycle + ack_delay, nak: 1'b0, n: hdr[0].pkt_seq});
        end
      end
      beat <= 0;
    end
  end

  task automatic check_header();
    int seq;
    seq = int'(hdr[0].pkt_seq);
    if (!hdr[0].first || hdr[0].count == 0 || hdr[0].count > 4) begin
      fail($sformatf("bad packet start, first %0d count %0d", hdr[0].first, hdr[0].count));
    end
    if (hdr[0].session !== tb_session) begin
      fail($sformatf("packet %0d carries session %h", seq, hdr[0].session));
    end
    for (int k = 0; k < pkt_count; k++) begin
      if (hdr[k].first != (k == 0) || hdr[k].last != (k == pkt_count - 1)) begin
        fail($sformatf("packet %0d line %0d first/last flags wrong", seq, k));
      end
    end
    if (expect_replay_first) begin
      expect_replay_first = 1'b0;
      if (!hdr[0].replay || seq != first_replay_seq) begin
        fail($sformatf("first packet after the net reset is %0d (replay %0d), expected replay of %0d",
                       seq, hdr[0].replay, first_replay_seq));
      end
    end
    // A packet lost in a net reset is first seen as a replay
    if (hdr[0].replay) begin
      replays_seen++;
    end
    if (!packets.exists(seq)) begin
      if (seq != expected_pkt) begin
        fail($sformatf("packet %0d, expected %0d", seq, expected_pkt));
      end
      expected_pkt = (expected_pkt + 1) % 65536;
      packets[seq] = '{first: sent_lines, count: pkt_count, sends: 1};
      sent_lines += pkt_count;
    end else if (!hdr[0].replay) begin
      fail($sformatf("packet %0d sent twice without the replay flag", seq));
    end else begin
      if (packets[seq].count != pkt_count) begin
        fail($sformatf("replay of packet %0d has %0d lines, first send %0d", seq, pkt_count, packets[seq].count));
      end
      packets[seq].sends++;
    end
    for (int k = 0; k < pkt_count; k++) begin
      int index;
      index = packets.exists(seq) ? packets[seq].first + k : 0;
      if (index >= captured.size()) begin
        fail($sformatf("packet %0d line %0d was never captured", seq, k));
      end else if (hdr[k].desc.line_addr !== captured[index].addr || hdr[k].desc.region !== captured[index].region
                   || hdr[k].desc.seq !== captured[index].seq) begin
        fail($sformatf("packet %0d line %0d descriptor %h/%0d/%0d, expected %h/%0d/%0d", seq, k,
                       hdr[k].desc.line_addr, hdr[k].desc.region, hdr[k].desc.seq,
                       captured[index].addr, captured[index].region, captured[index].seq));
      end
    end
  endtask

  task automatic check_line(int k);
    if (rd_line !== line_of(hdr[k].desc.line_addr)) begin
      fail($sformatf("packet %0d line %0d data does not match its address", hdr[0].pkt_seq, k));
    end
  endtask

  // Commit checks: a released commit has all earlier lines of its region acknowledged
  logic [63:0] commits_expected [$];
  logic [15:0] commit_needs [$];

  always @(posedge clk_core) begin
    if (cm_valid && cm_ready) begin
      if (commits_expected.size() == 0) begin
        fail("unexpected commit");
      end else begin
        if (cm_data !== commits_expected[0]) begin
          fail($sformatf("commit data %h, expected %h", cm_data, commits_expected[0]));
        end
        if (u_regions.acked[cm_region] - commit_needs[0] >= 16'h8000) begin
          fail($sformatf("commit of region %0d released at %0d acknowledged lines, needs %0d",
                         cm_region, u_regions.acked[cm_region], commit_needs[0]));
        end
        void'(commits_expected.pop_front());
        void'(commit_needs.pop_front());
      end
    end
  end

  int offered;
  int taken;

  always @(posedge clk_core) begin
    if (measure && sn_valid) begin
      offered++;
      if (sn_ready) taken++;
    end
  end

  task automatic burst(logic [41:0] start, int lines);
    for (int i = 0; i < lines; i++) begin
      snoop(start + 42'(i));
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while ((pkt_base != pkt_next || written_ptr != release_ptr || acks.size() != 0 || event_valid)
           && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("not drained: base %0d next %0d written %0d released %0d",
                     pkt_base, pkt_next, written_ptr, release_ptr));
    end
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    wait_cycles(4);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    captured.delete();
    packets.delete();
    acks.delete();
    sent_lines = 0;
    expected_pkt = 0;
    replays_seen = 0;
    nak_seq = -1;
    ack_enable = 1'b1;
    for (int r = 0; r < N_REGIONS; r++) begin
      cfg_enable[r] = 1'b0;
      region_seq[r] = '0;
    end
    wait_cycles(20);
  endtask

  task automatic start_engine(logic [15:0] s);
    tb_session = s;
    reg_expect(1, REG_CTRL, {s, 16'd1}, ACCESS_OK, 0);
  endtask

  // Tests
  task automatic test_registers();
    reg_expect(0, REG_ID, 0, ACCESS_OK, 32'h4C520308);
    reg_expect(0, REG_TIMEOUT, 0, ACCESS_OK, 32'h00040020);
    reg_expect(1, REG_ID, 1, ACCESS_ERROR, 0);
    reg_expect(0, 8'h05, 0, ACCESS_OK, 0);
    reg_expect(0, 8'h88, 0, ACCESS_OK, 0);
    reg_expect(1, 8'h88, 5, ACCESS_ERROR, 0);
    reg_expect(0, 8'h90, 0, ACCESS_ERROR, 0);
    set_region(0, 42'h1000, 42'h1100, 45'h8800);
    set_region(1, 42'h10FF, 42'h1200, 45'h9000);
    set_region(2, 42'h2000, 42'h2000, 45'hA000);
    set_region(3, 42'h3000, 42'h3100, 45'h8807);
    enable_region(0, ACCESS_OK);
    enable_region(1, ACCESS_ERROR);
    enable_region(2, ACCESS_ERROR);
    enable_region(3, ACCESS_ERROR);
    reg_expect(0, REG_STATUS, 0, ACCESS_OK, 32'h1);
    reg_expect(1, 8'h10, 32'h1234, ACCESS_ERROR, 0);
    reg_expect(0, REG_STATUS, 0, ACCESS_OK, 32'h5);
    reg_expect(1, REG_STATUS, 32'h5, ACCESS_OK, 0);
    reg_expect(0, REG_STATUS, 0, ACCESS_OK, 32'h0);
    reg_expect(0, 8'h10, 0, ACCESS_OK, 32'h1000);
    reg_expect(0, 8'h16, 0, ACCESS_OK, 32'h1);
  endtask

  task automatic test_basic();
    core_reset();
    set_region(2, 42'h1000, 42'h1100, 45'h8800);
    enable_region(2, ACCESS_OK);
    start_engine(16'h1234);
    ack_delay = 300;
    for (int i = 0; i < 13; i++) begin
      snoop(42'h1000 + 42'(i));
    end
    commits_expected.push_back(line_of(42'h1100)[63:0]);
    commit_needs.push_back(16'd13);
    snoop(42'h1100);
    for (int i = 13; i < 16; i++) begin
      snoop(42'h1000 + 42'(i));
    end
    wait_cycles(2);
    if (cm_valid) fail("commit released before its lines were acknowledged");
    wait_drained(2000);
    wait_cycles(5);
    if (commits_expected.size() != 0) fail("commit not released");
    if (sent_lines != 16) fail($sformatf("%0d lines sent, expected 16", sent_lines));
    reg_expect(0, 8'h10 + 8'd16 + 8'd7, 0, ACCESS_OK, {16'd16, 16'd16});
    reg_expect(0, REG_LEVEL, 0, ACCESS_OK, 0);
  endtask

  // Bursts of one line per cycle at slightly above the stream rate
  int wl_bursts;
  int wl_lines;
  int wl_period;

  task automatic run_bursts();
    for (int b = 0; b < wl_bursts; b++) begin
      int start;
      start = cycle;
      burst(42'(b * wl_lines), wl_lines);
      while (cycle - start < wl_period) @(posedge clk_core);
    end
  endtask

  task automatic measure_window();
    wait (sent_lines >= 64);
    measure = 1'b1;
    wait (sent_lines >= 560);
    measure = 1'b0;
  endtask

  task automatic test_workload(int burst_lines, int period, int delay, string label);
    wl_bursts = 640 / burst_lines;
    wl_lines = burst_lines;
    wl_period = period;
    core_reset();
    set_region(0, 42'h0, 42'h100000, 45'h7FFFFF8);
    enable_region(0, ACCESS_OK);
    start_engine(16'h0042);
    ack_delay = delay;
    offered = 0;
    taken = 0;
    net_cycles = 0;
    busy_cycles = 0;
    lines_out = 0;
    fork
      run_bursts();
      measure_window();
    join
    wait_drained(5000);
    $display("FIGURE %s_capture_lines_per_cycle %0.3f", label, real'(taken) / real'(offered));
    $display("FIGURE %s_tx_lines_per_10_cycles %0.3f", label, 10.0 * real'(lines_out) / real'(net_cycles));
    if (sent_lines != 640) fail($sformatf("%0d lines sent, expected 640", sent_lines));
  endtask

  task automatic test_nak();
    core_reset();
    set_region(0, 42'h5000, 42'h6000, 45'h30000);
    enable_region(0, ACCESS_OK);
    start_engine(16'h0777);
    ack_delay = 200;
    nak_seq = 2;
    for (int i = 0; i < 32; i++) begin
      snoop(42'h5000 + 42'(i));
    end
    wait_cycles(400);
    nak_seq = -1;
    wait_drained(4000);
    if (replays_seen == 0) fail("no replay after NAK");
    foreach (packets[s]) begin
      if (s >= 2 && packets[s].sends > 3) fail($sformatf("packet %0d sent %0d times", s, packets[s].sends));
    end
    $display("nak: %0d replays, packet 2 sent %0d times", replays_seen, packets[2].sends);
  endtask

  task automatic test_timeout();
    core_reset();
    set_region(0, 42'h7000, 42'h8000, 45'h40000);
    enable_region(0, ACCESS_OK);
    reg_expect(1, REG_TIMEOUT, {12'd0, 4'd2, 16'd3}, ACCESS_OK, 0);
    start_engine(16'h0099);
    ack_enable = 1'b0;
    snoop(42'h7000);
    wait_cycles(1500);
    if (packets[0].sends != 3) fail($sformatf("packet 0 sent %0d times, expected 3", packets[0].sends));
    reg_expect(0, REG_STATUS, 0, ACCESS_OK, 32'h2);
    $display("timeout: packet 0 sent %0d times", packets[0].sends);
    // A stopped scheduler still retires acknowledged lines
    acks.push_back('{due: cycle, nak: 1'b0, n: 16'd0});
    wait_cycles(20);
    reg_expect(0, 8'h17, 0, ACCESS_OK, {16'd1, 16'd1});
    reg_expect(0, REG_LEVEL, 0, ACCESS_OK, 0);
  endtask

  // Two regions with interleaved lines and commits, commit lines inside
  // the own range and inside the other region's range
  task automatic test_commits();
    core_reset();
    set_region(1, 42'h20000, 42'h21000, 45'h100803);
    set_region(4, 42'h30000, 42'h31000, 45'h100FFF);
    enable_region(1, ACCESS_OK);
    enable_region(4, ACCESS_OK);
    start_engine(16'h0B0B);
    ack_delay = 150;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 3 + round; i++) begin
        snoop(42'h20000 + 42'(16 * round + i));
        snoop(42'h30000 + 42'(16 * round + i));
      end
      // Region 1's commit word lies in region 1's own range
      commits_expected.push_back(line_of(42'h20100)[255:192]);
      commit_needs.push_back(region_seq[1]);
      snoop(42'h20100);
      // Region 4's commit word lies in region 1's range as well
      commits_expected.push_back(line_of(42'h201FF)[511:448]);
      commit_needs.push_back(region_seq[4]);
      snoop(42'h201FF);
    end
    wait_drained(4000);
    wait_cycles(10);
    if (commits_expected.size() != 0) fail($sformatf("%0d commits not released", commits_expected.size()));
  endtask

  // A core reset in the middle of traffic, then normal operation again
  task automatic test_core_reset();
    core_reset();
    set_region(0, 42'hB000, 42'hC000, 45'h80000);
    enable_region(0, ACCESS_OK);
    start_engine(16'h0C0C);
    ack_delay = 400;
    for (int i = 0; i < 40; i++) begin
      snoop(42'hB000 + 42'(i));
    end
    wait_cycles(30);
    test_basic();
  endtask

  task automatic test_net_reset();
    core_reset();
    set_region(0, 42'h9000, 42'hA000, 45'h60000);
    enable_region(0, ACCESS_OK);
    start_engine(16'h0555);
    ack_delay = 600;
    fork
      begin
        for (int i = 0; i < 48; i++) begin
          snoop(42'h9000 + 42'(i));
        end
      end
      begin
        wait (sent_lines >= 12);
        @(negedge clk_net);
        net_rst_n = 1'b0;
        acks.delete();
        repeat (10) @(negedge clk_net);
        first_replay_seq = int'(ack_end);
        expect_replay_first = 1'b1;
        net_rst_n = 1'b1;
      end
    join
    wait_drained(6000);
    if (expect_replay_first) fail("no packet after the net reset");
  endtask

  initial begin
    int seconds;
    $display("core smoke test");
    core_reset();
    @(negedge clk_net);
    net_rst_n = 1'b1;
    wait_cycles(40);
    test_registers();
    test_basic();
    test_workload(16, 57, 788, "burst16_ack700ns");
    test_workload(16, 57, 1125, "burst16_ack1000ns");
    test_workload(64, 228, 300, "burst64_ack270ns");
    test_nak();
    test_timeout();
    test_net_reset();
    test_commits();
    test_core_reset();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
