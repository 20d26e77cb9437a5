// REPLAYS against an ACK that makes a NAK's replay stale, swept around its set-up
`timescale 1ns / 1fs
module stale_replay_tb;

  localparam real NET_PERIOD = 1.28;
  localparam real CFG_PERIOD = 10.0;
  localparam logic [15:0] SESSION = 16'h5A17;
  localparam logic [3:0] NODE = 4'h2;
  localparam logic [3:0] MASTER = 4'h1;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0003;
  localparam logic [15:0] ADDR_LEVEL = 16'h0004;
  localparam logic [15:0] ADDR_REPLAYS = 16'h0005;
  localparam logic [41:0] LINE_BASE = 42'h1000;

  // ACK gaps in net cycles from the NAK's last beat. A net cycle moves the
  // ACK by 1.44 or 1.54 core cycles, so each gap is also tried at PHASES
  // phases of the NAK against clk_core, and the ACK then lands in every core
  // cycle of the window.
  localparam int GAP_FIRST = 2;
  localparam int GAP_LAST = 14;
  localparam int PHASES = 16;
  localparam int MAX_OFFSET = 32;

  // Variants
  localparam int ONE_PACKET = 0;
  localparam int FIRST_OF_TWO = 1;
  localparam int BOTH_OF_TWO = 2;
  localparam int VARIANTS = 3;

  real core_period;

  logic clk_core = 1'b0;
  logic clk_net = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_net_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic         sn_valid = 1'b0;
  logic         sn_ready;
  logic [41:0]  sn_addr = '0;
  logic [511:0] sn_data = '0;
  logic         cm_valid;
  logic [3:0]   cm_region;
  logic [63:0]  cm_data;
  logic         tx_tvalid;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [63:0]  rx_tdata = '0;
  logic [7:0]   rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  // Clocks
  // Edges are placed at absolute times so that a period such as 0.833333 ns
  // gathers no rounding error over the run.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.888889;
    end
    fork
      begin
        real edge_time;
        edge_time = 0.0;
        forever begin
          edge_time += core_period / 2.0;
          #(edge_time - $realtime) clk_core = !clk_core;
        end
      end
      begin
        real edge_time;
        edge_time = 0.31;
        forever begin
          edge_time += NET_PERIOD / 2.0;
          #(edge_time - $realtime) clk_net = !clk_net;
        end
      end
      begin
        real edge_time;
        edge_time = 1.7;
        forever begin
          edge_time += CFG_PERIOD / 2.0;
          #(edge_time - $realtime) clk_cfg = !clk_cfg;
        end
      end
    join_none
  end

  lre dut (
    .clk_core       (clk_core),
    .clk_net        (clk_net),
    .clk_cfg        (clk_cfg),
    .scan_clk       (1'b0),
    .sn_valid       (sn_valid),
    .sn_ready       (sn_ready),
    .sn_addr        (sn_addr),
    .sn_data        (sn_data),
    .cm_valid       (cm_valid),
    .cm_ready       (1'b1),
    .cm_region      (cm_region),
    .cm_data        (cm_data),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (1'b1),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .occ_capture    (1'b0),
    .occ_core_en    (1'b0),
    .occ_net_en     (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_net_n      (rst_net_n),
    .rst_cfg_n      (rst_cfg_n)
  );

  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Core edges, counted for the ACK offsets
  int core_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
  end

  // Phase of a future time against the rising edges of clk_core, 0 to 1
  function automatic real core_phase(real at);
    real cycles;
    cycles = (at - core_period / 2.0) / core_period;
    return cycles - $floor(cycles);
  endfunction

  function automatic logic [31:0] crc32(logic [63:0] word);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 64; i++) begin
      crc = (crc[0] ^ word[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // TX monitor
  // Outputs are sampled on the falling edge, where they hold the value that
  // the next rising edge transfers.
  typedef struct {
    int seq;
    bit replay;
    int count;
  } header_t;

  header_t headers [$];
  int      tx_beat = 0;
  int      tx_beats_due = 0;

  always @(negedge clk_net) begin
    if (tx_tvalid) begin
      if (tx_beat == 0) begin
        headers.push_back('{seq: int'(tx_tdata[31:16]), replay: tx_tdata[39], count: int'(tx_tdata[34:32])});
        tx_beats_due = 2 * int'(tx_tdata[34:32]) + 2;
        if (tx_tdata[15:0] !== SESSION) begin
          error($sformatf("packet %0d carries session 0x%h", tx_tdata[31:16], tx_tdata[15:0]));
        end
      end
      tx_beat++;
      if (tx_tlast) begin
        if (tx_beat != tx_beats_due) begin
          error($sformatf("packet of %0d beats, its header asks for %0d", tx_beat, tx_beats_due));
        end
        tx_beat = 0;
      end
    end
  end

  task automatic wait_tx_quiet(int net_cycles);
    int quiet;
    quiet = 0;
    while (quiet < net_cycles) begin
      @(negedge clk_net);
      quiet = (tx_tvalid || tx_beat != 0) ? 0 : quiet + 1;
    end
  endtask

  // Ring master
  logic [15:0] ring_words [$];
  logic [63:0] ring_frames [$];
  logic [3:0]  ring_tag = 4'h0;

  always @(negedge clk_cfg) begin
    if (ring_out_valid) begin
      ring_words.push_back(ring_out_data);
      if (ring_words.size() == 4) begin
        ring_frames.push_back({ring_words[0], ring_words[1], ring_words[2], ring_words[3]});
        ring_words.delete();
      end
    end else if (ring_words.size() != 0) begin
      error($sformatf("ring frame of %0d words", ring_words.size()));
      ring_words.delete();
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status);
    logic [15:0] request [4];
    logic [63:0] frame;
    int          waited;

    ring_tag++;
    request[0] = {NODE, MASTER, write ? 2'd1 : 2'd0, 2'd0, ring_tag};
    request[1] = address;
    request[2] = write ? data[31:16] : 16'd0;
    request[3] = write ? data[15:0] : 16'd0;
    repeat (4) @(negedge clk_cfg);
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[i];
      @(negedge clk_cfg);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_frames.size() == 0 && waited < 64) begin
      @(negedge clk_cfg);
      waited++;
    end
    read_data = '0;
    status = 2'd3;
    if (ring_frames.size() == 0) begin
      error($sformatf("no response to the %s of 0x%02h", write ? "write" : "read", address));
      return;
    end
    frame = ring_frames.pop_front();
    if (frame[63:48] !== {MASTER, NODE, write ? 2'd3 : 2'd2, frame[53:52], ring_tag} || frame[47:32] !== address) begin
      error($sformatf("response 0x%h to the %s of 0x%02h", frame, write ? "write" : "read", address));
      return;
    end
    status = frame[53:52];
    read_data = frame[31:0];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic [1:0]  status;
    ring_access(1'b1, address, data, unused, status);
    if (status !== 2'd0) begin
      error($sformatf("write of 0x%h to 0x%02h gets status %0d", data, address, status));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, '0, data, status);
    if (status !== 2'd0) begin
      error($sformatf("read of 0x%02h gets status %0d", address, status));
      data = 'x;
    end
  endtask

  // Snoop writes
  logic [41:0] next_line = LINE_BASE;

  task automatic snoop_line();
    bit accepted;
    @(negedge clk_core);
    sn_valid = 1'b1;
    sn_addr = next_line;
    sn_data = {8{22'h15A5A5, next_line}};
    do begin
      accepted = sn_ready;
      @(negedge clk_core);
    end while (!accepted);
    sn_valid = 1'b0;
    next_line++;
  endtask

  // One new packet per line, each seen whole on the TX port
  int next_seq = 0;

  task automatic send_packet();
    int seen;
    int waited;
    seen = headers.size();
    snoop_line();
    waited = 0;
    while (headers.size() == seen && waited < 400) begin
      @(negedge clk_net);
      waited++;
    end
    if (headers.size() == seen) begin
      error($sformatf("packet %0d never left", next_seq));
      return;
    end
    if (headers[seen].replay || headers[seen].seq != next_seq || headers[seen].count != 1) begin
      error($sformatf("new packet %0d (replay %0d, %0d lines), expected packet %0d of one line", headers[seen].seq,
                      headers[seen].replay, headers[seen].count, next_seq));
    end
    next_seq++;
    wait_tx_quiet(8);
  endtask

  // RX frames
  // Beats are driven on the falling edge. The rising edge that takes a
  // frame's last beat is noted with the core edge count at that time.
  task automatic drive_beat(logic [63:0] data, logic [7:0] keep, logic last);
    rx_tvalid = 1'b1;
    rx_tdata = data;
    rx_tkeep = keep;
    rx_tlast = last;
    @(negedge clk_net);
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
  endtask

  function automatic logic [63:0] frame_word(bit nak, int number);
    return {31'd0, nak, 16'(number), SESSION};
  endfunction

  task automatic drive_crc_beat(input logic [63:0] word, output int edge_count, output real taken_at);
    rx_tvalid = 1'b1;
    rx_tdata = {32'd0, crc32(word)};
    rx_tkeep = 8'h0F;
    rx_tlast = 1'b1;
    @(posedge clk_net);
    edge_count = core_edges;
    taken_at = $realtime;
    @(negedge clk_net);
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
  endtask

  task automatic send_frame(bit nak, int number);
    int  edge_count;
    real taken_at;
    @(negedge clk_net);
    drive_beat(frame_word(nak, number), 8'hFF, 1'b0);
    drive_crc_beat(frame_word(nak, number), edge_count, taken_at);
  endtask

  // NAK(n) whose last beat is taken at a rising edge of clk_net in phase
  // slot `phase` of the core clock, then an ACK whose last beat is taken
  // `gap` net cycles later. Returns the core edges between the two last beats.
  task automatic nak_then_ack(input int nak_number, input int ack_number, input int gap, input int phase,
                              output int offset, output real nak_phase, output real nak_time);
    int          searched;
    int          nak_edge;
    int          ack_edge;
    real         ack_time;
    logic [63:0] nak_word;
    logic [63:0] ack_word;

    nak_word = frame_word(1'b1, nak_number);
    ack_word = frame_word(1'b0, ack_number);

    // The last beat is taken 1.5 net cycles after this falling edge
    searched = 0;
    do begin
      @(negedge clk_net);
      nak_phase = core_phase($realtime + 1.5 * NET_PERIOD);
      searched++;
    end while (int'($floor(nak_phase * PHASES)) != phase && searched < 1000);
    if (searched >= 1000) begin
      error($sformatf("no net edge in phase slot %0d", phase));
    end

    drive_beat(nak_word, 8'hFF, 1'b0);
    drive_crc_beat(nak_word, nak_edge, nak_time);

    repeat (gap - 2) @(negedge clk_net);
    drive_beat(ack_word, 8'hFF, 1'b0);
    drive_crc_beat(ack_word, ack_edge, ack_time);
    offset = ack_edge - nak_edge;
  endtask

  // Sweep results by variant and core offset
  int trials [VARIANTS][MAX_OFFSET + 1];
  int resends [VARIANTS][MAX_OFFSET + 1];
  int failures [VARIANTS][MAX_OFFSET + 1];
  int total_trials = 0;
  int total_failures = 0;
  logic [31:0] replays_last = '0;

  function automatic string variant_name(int variant);
    case (variant)
      ONE_PACKET: return "one packet, ACK(n)";
      FIRST_OF_TWO: return "two packets, ACK(n)";
      default: return "two packets, ACK(n+1)";
    endcase
  endfunction

  // One trial: new packets n (and n + 1), NAK(n), then an ACK at the swept
  // gap. REPLAYS must rise by one exactly when a packet was resent.
  task automatic trial(int variant, int gap, int phase);
    int          first;
    int          packets;
    int          ack_number;
    int          offset;
    real         nak_phase;
    real         nak_time;
    int          start;
    int          resent;
    int          last_resent;
    bit          order_ok;
    logic [31:0] replays;
    int          rise_nak;
    int          rise_timeout;
    string       where;

    packets = (variant == ONE_PACKET) ? 1 : 2;
    first = next_seq;
    for (int k = 0; k < packets; k++) begin
      send_packet();
    end
    ack_number = (variant == BOTH_OF_TWO) ? first + 1 : first;
    wait_tx_quiet(16);

    start = headers.size();
    nak_then_ack(first, ack_number, gap, phase, offset, nak_phase, nak_time);
    wait_tx_quiet(200);

    // Resent packets
    resent = 0;
    last_resent = first - 1;
    order_ok = 1'b1;
    for (int i = start; i < headers.size(); i++) begin
      if (!headers[i].replay || headers[i].seq < first || headers[i].seq >= first + packets) begin
        error($sformatf("packet %0d (replay %0d) sent after NAK(%0d)", headers[i].seq, headers[i].replay, first));
        order_ok = 1'b0;
      end else if (headers[i].seq <= last_resent) begin
        error($sformatf("packet %0d resent twice after NAK(%0d)", headers[i].seq, first));
        order_ok = 1'b0;
      end else begin
        last_resent = headers[i].seq;
        resent++;
      end
    end

    // Close the trial with every packet acknowledged
    if (ack_number != first + packets - 1) begin
      send_frame(1'b0, first + packets - 1);
      wait_tx_quiet(100);
    end

    read_register(ADDR_REPLAYS, replays);
    rise_nak = int'(replays[15:0]) - int'(replays_last[15:0]);
    rise_timeout = int'(replays[31:16]) - int'(replays_last[31:16]);
    replays_last = replays;

    where = $sformatf("%s: ACK %0d net / %0d core cycles after NAK(%0d), NAK phase %0.3f, NAK at %0.3f ns",
                      variant_name(variant), gap, offset, first, nak_phase, nak_time);
    $display("TRIAL %s resent %0d, REPLAYS 0x%h", where, resent, replays);
    if (offset > MAX_OFFSET) begin
      offset = MAX_OFFSET;
    end
    trials[variant][offset]++;
    total_trials++;
    if (resent != 0) begin
      resends[variant][offset]++;
    end
    if (variant == FIRST_OF_TWO && resent == 0) begin
      error($sformatf("%s: packet %0d was never acknowledged but not resent", where, first + 1));
    end
    if (rise_nak != ((resent != 0) ? 1 : 0) || rise_timeout != 0 || !order_ok) begin
      error($sformatf("%s: REPLAYS 0x%h rose by %0d NAK and %0d timeout replays, %0d packets resent", where, replays,
                      rise_nak, rise_timeout, resent));
      failures[variant][offset]++;
      total_failures++;
    end
  endtask

  // Setup
  task automatic start_engine();
    logic [31:0] value;

    write_register(16'h0010, 32'(LINE_BASE));
    write_register(16'h0011, 32'd0);
    write_register(16'h0012, 32'(LINE_BASE) + 32'h1000);
    write_register(16'h0013, 32'd0);
    write_register(16'h0014, 32'h0002_0000);
    write_register(16'h0015, 32'd0);
    write_register(16'h0016, 32'd1);

    // A timeout far longer than a trial, and room for one NAK per packet
    write_register(ADDR_TIMEOUT, 32'h0004_FFFF);
    write_register(ADDR_CTRL, {SESSION, 16'd1});
    read_register(ADDR_REPLAYS, value);
    if (value !== 32'h0) begin
      error($sformatf("REPLAYS reads 0x%h after reset", value));
    end
  endtask

  initial begin
    logic [31:0] level;
    int          swept_offsets;
    string       failing;

    if (crc32(64'h0000000000051234) !== 32'hC4299EBA) begin
      error("CRC-32 of ACK(5) in session 0x1234 is wrong");
    end

    #(20.0);
    rst_cfg_n = 1'b1;
    rst_net_n = 1'b1;
    rst_core_n = 1'b1;
    #(200.0);
    start_engine();

    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          trial(variant, gap, phase);
        end
      end
    end

    read_register(ADDR_LEVEL, level);
    if (level[8:0] !== 9'd0) begin
      error($sformatf("LEVEL reads 0x%h at the end, lines still buffered", level));
    end

    // Sweep summary, one line per core offset
    for (int variant = 0; variant < VARIANTS; variant++) begin
      swept_offsets = 0;
      failing = "";
      for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
        if (trials[variant][offset] == 0) begin
          continue;
        end
        swept_offsets++;
        $display("SWEEP %0.6f ns, %s, ACK %0d core cycles after NAK: %0d trials, %0d resent, %0d failed",
                 core_period, variant_name(variant), offset, trials[variant][offset], resends[variant][offset],
                 failures[variant][offset]);
        if (failures[variant][offset] != 0) begin
          failing = $sformatf("%s %0d", failing, offset);
        end
      end
      $display("SWEEP %0.6f ns, %s: %0d core offsets, failing at [%s ]", core_period, variant_name(variant),
               swept_offsets, failing);
    end

    // The sweep must cover set-up, so the ACK must come both before the
    // replay resends anything and after it has
    for (int variant = 0; variant < VARIANTS; variant += 2) begin
      int resent;
      int not_resent;
      resent = 0;
      not_resent = 0;
      for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
        resent += resends[variant][offset];
        not_resent += trials[variant][offset] - resends[variant][offset];
      end
      if (resent == 0 || not_resent == 0) begin
        error($sformatf("%s: the sweep does not reach both sides of the replay (%0d trials resent, %0d did not)",
                        variant_name(variant), resent, not_resent));
      end
    end

    if (errors == 0) begin
      $display("PASS %0d trials at clk_core %0.6f ns", total_trials, core_period);
    end else begin
      $display("FAIL %0d of %0d trials, %0d errors at clk_core %0.6f ns", total_failures, total_trials, errors,
               core_period);
    end
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
