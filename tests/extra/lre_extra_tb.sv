// Second testbench of lre, for region enable checks, a busy ring node and the net reset
`timescale 1ns / 1ps
module lre_extra_tb;

  localparam real NET_PERIOD = 1.28;
  localparam real CFG_PERIOD = 10.0;
  localparam logic [3:0] NODE = 4'h5;
  localparam logic [3:0] MASTER = 4'h1;
  localparam logic [3:0] OTHER_NODE = 4'h9;
  localparam logic [15:0] SESSION = 16'h3C5A;
  localparam int REGIONS = 4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0003;
  localparam logic [15:0] ADDR_LEVEL = 16'h0004;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  real   core_period;
  string test_name;
  int    seed;

  logic clk_core = 1'b0;
  logic clk_net = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_net_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  logic         sn_valid = 1'b0;
  logic         sn_ready;
  logic [41:0]  sn_addr = '0;
  logic [511:0] sn_data = '0;
  logic         cm_valid;
  logic         cm_ready = 1'b1;
  logic [3:0]   cm_region;
  logic [63:0]  cm_data;
  logic         tx_tvalid;
  logic         tx_tready = 1'b1;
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
  // Edges are placed at absolute times, so a period such as 0.833333 ns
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
        edge_time = 0.23;
        forever begin
          edge_time += NET_PERIOD / 2.0;
          #(edge_time - $realtime) clk_net = !clk_net;
        end
      end
      begin
        real edge_time;
        edge_time = 1.3;
        forever begin
          edge_time += CFG_PERIOD / 2.0;
          #(edge_time - $realtime) clk_cfg = !clk_cfg;
        end
      end
      forever #(5.0) scan_clk = !scan_clk;
    join_none
  end

  lre dut (
    .clk_core       (clk_core),
    .clk_net        (clk_net),
    .clk_cfg        (clk_cfg),
    .scan_clk       (scan_clk),
    .sn_valid       (sn_valid),
    .sn_ready       (sn_ready),
    .sn_addr        (sn_addr),
    .sn_data        (sn_data),
    .cm_valid       (cm_valid),
    .cm_ready       (cm_ready),
    .cm_region      (cm_region),
    .cm_data        (cm_data),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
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
    if (errors <= 30) begin
      $display("BENCH ERROR %s", message);
    end
  endfunction

  function automatic logic [31:0] crc32_bytes(logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        crc = (crc[0] ^ bytes[i][b]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [63:0] word);
    logic [7:0] bytes [$];
    for (int i = 0; i < 8; i++) begin
      bytes.push_back(word[8*i +: 8]);
    end
    return crc32_bytes(bytes);
  endfunction

  // Ring monitor
  // ring_out is sampled on the falling edge of clk_cfg. Responses to the
  // master are kept apart from forwarded frames.
  logic [15:0] ring_words [$];
  logic [63:0] responses [$];
  logic [63:0] forwarded [$];
  int          ring_idle = 4;
  bit          ring_cut = 1'b0;

  // A cfg reset may cut a frame on ring_out
  always @(negedge rst_cfg_n) begin
    ring_cut = 1'b1;
  end

  always @(negedge clk_cfg) begin
    if (ring_cut && !ring_out_valid) begin
      ring_words.delete();
      ring_cut = !rst_cfg_n;
    end
    if (ring_out_valid) begin
      if (ring_words.size() == 0 && ring_idle < 4) begin
        error($sformatf("ring frame after %0d idle cycles", ring_idle));
      end
      ring_words.push_back(ring_out_data);
      ring_idle = 0;
      if (ring_words.size() == 4) begin
        if (ring_words[0][15:12] == MASTER && ring_words[0][7]) begin
          responses.push_back({ring_words[0], ring_words[1], ring_words[2], ring_words[3]});
        end else begin
          forwarded.push_back({ring_words[0], ring_words[1], ring_words[2], ring_words[3]});
        end
        ring_words.delete();
      end
    end else begin
      if (ring_words.size() != 0) begin
        error($sformatf("ring frame of %0d words", ring_words.size()));
        ring_words.delete();
      end
      if (ring_out_data !== 16'h0) begin
        error("ring_out_data is not 0 while ring_out_valid is low");
      end
      if (ring_idle < 1000) begin
        ring_idle++;
      end
    end
  end

  // Ring master
  logic [3:0] ring_tag = 4'h0;

  function automatic logic [63:0] request_frame(logic [3:0] destination, bit write, logic [15:0] address,
                                                logic [31:0] data, logic [3:0] tag);
    return {destination, MASTER, write ? 2'd1 : 2'd0, 2'd0, tag, address, write ? data : 32'd0};
  endfunction

  task automatic send_ring_frame(logic [63:0] frame);
    for (int i = 3; i >= 0; i--) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[16*i +: 16];
      @(negedge clk_cfg);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_response(input logic [63:0] request, output logic [63:0] response, output bit received);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < 80) begin
      @(negedge clk_cfg);
      waited++;
    end
    received = responses.size() != 0;
    response = '0;
    if (!received) begin
      error($sformatf("no response to request 0x%h", request));
      return;
    end
    response = responses.pop_front();
    if (response[63:56] !== {MASTER, NODE} || response[55:54] !== {1'b1, request[54]} ||
        response[51:48] !== request[51:48] || response[47:32] !== request[47:32] ||
        (request[54] && response[31:0] !== request[31:0]) || response[53:52] == 2'd3) begin
      error($sformatf("response 0x%h to request 0x%h", response, request));
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status);
    logic [63:0] request;
    logic [63:0] response;
    bit          received;

    ring_tag++;
    request = request_frame(NODE, write, address, data, ring_tag);
    repeat (4) @(negedge clk_cfg);
    send_ring_frame(request);
    wait_response(request, response, received);
    status = received ? response[53:52] : 2'd3;
    read_data = received ? response[31:0] : 32'hX;
    if (received && !write && status != OK && read_data !== 32'd0) begin
      error($sformatf("read of 0x%02h gets status %0d with data 0x%h", address, status, read_data));
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic [1:0]  status;
    ring_access(1'b1, address, data, unused, status);
    if (status !== OK) begin
      error($sformatf("write of 0x%h to 0x%02h gets status %0d", data, address, status));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, '0, data, status);
    if (status !== OK) begin
      error($sformatf("read of 0x%02h gets status %0d", address, status));
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      error($sformatf("%s: 0x%02h reads 0x%h, expected 0x%h", what, address, value, expected));
    end
  endtask

  // Region registers
  function automatic logic [15:0] region_address(int region, int offset);
    return 16'h10 + 16'(8 * region + offset);
  endfunction

  logic [41:0] region_base [REGIONS];
  logic [41:0] region_limit [REGIONS];
  logic [44:0] region_commit [REGIONS];
  bit          region_enabled [REGIONS];

  task automatic set_region(int region, logic [41:0] base, logic [41:0] limit, logic [44:0] commit);
    if (base !== region_base[region]) begin
      write_register(region_address(region, 0), base[31:0]);
      write_register(region_address(region, 1), 32'(base[41:32]));
    end
    if (limit !== region_limit[region]) begin
      write_register(region_address(region, 2), limit[31:0]);
      write_register(region_address(region, 3), 32'(limit[41:32]));
    end
    if (commit !== region_commit[region]) begin
      write_register(region_address(region, 4), commit[31:0]);
      write_register(region_address(region, 5), 32'(commit[44:32]));
    end
    region_base[region] = base;
    region_limit[region] = limit;
    region_commit[region] = commit;
  endtask

  task automatic disable_region(int region);
    write_register(region_address(region, 6), 32'd0);
    region_enabled[region] = 1'b0;
  endtask

  // An enable is refused for an empty or reversed range, an overlap with an
  // enabled range, or a commit word in an enabled region's commit line
  function automatic bit enable_refused(int region);
    if (region_base[region] >= region_limit[region]) begin
      return 1'b1;
    end
    for (int other = 0; other < REGIONS; other++) begin
      if (other == region || !region_enabled[other]) begin
        continue;
      end
      if (region_base[region] < region_limit[other] && region_base[other] < region_limit[region]) begin
        return 1'b1;
      end
      if (region_commit[region][44:3] == region_commit[other][44:3]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int enables_tried = 0;
  int enables_refused = 0;

  task automatic try_enable(int region, string what);
    logic [31:0] unused;
    logic [1:0]  status;
    logic [31:0] value;
    bit          refused;
    string       expected;

    refused = !region_enabled[region] && enable_refused(region);
    expected = refused ? "a refusal" : "OK";
    ring_access(1'b1, region_address(region, 6), 32'd1, unused, status);
    read_register(ADDR_STATUS, value);
    if (status !== (refused ? ERROR : OK) || value[0] !== refused) begin
      error($sformatf("%s: enable of region %0d [0x%h, 0x%h) commit 0x%h gets status %0d and STATUS 0x%h, expected %s",
                      what, region, region_base[region], region_limit[region], region_commit[region], status, value,
                      expected));
      for (int other = 0; other < REGIONS; other++) begin
        $display("BENCH NOTE region %0d [0x%h, 0x%h) commit 0x%h %s", other, region_base[other],
                 region_limit[other], region_commit[other], region_enabled[other] ? "enabled" : "disabled");
      end
    end
    if (value[0]) begin
      write_register(ADDR_STATUS, 32'd1);
    end
    expect_register(region_address(region, 6), refused ? 32'd0 : 32'd1, what);
    region_enabled[region] = !refused;
    enables_tried++;
    enables_refused += refused;
  endtask

  // Snoop writes
  task automatic snoop_write(logic [41:0] line, logic [511:0] data);
    bit accepted;
    sn_valid = 1'b1;
    sn_addr = line;
    sn_data = data;
    do begin
      accepted = sn_ready;
      @(negedge clk_core);
    end while (!accepted);
    sn_valid = 1'b0;
  endtask

  // Commit channel
  typedef struct {
    logic [3:0]  region;
    logic [63:0] data;
  } commit_t;

  commit_t commits [$];
  int      acked_through = -1;
  int      commit_waits_for = -1;

  always @(posedge clk_core) begin
    if (cm_valid && cm_ready) begin
      commits.push_back('{region: cm_region, data: cm_data});
      if (acked_through < commit_waits_for) begin
        error($sformatf("commit released with packet %0d acknowledged at most, its lines reach packet %0d",
                        acked_through, commit_waits_for));
      end
    end
  end

  // TX monitor
  // A packet is checked whole: beat count, tkeep, tlast and CRC. Headers are
  // kept for the tests.
  typedef struct {
    int          seq;
    bit          replay;
    int          count;
    logic [15:0] session;
    logic [41:0] lines [4];
    logic [3:0]  regions [4];
    real         time_ns;
  } header_t;

  header_t     headers [$];
  logic [7:0]  packet_bytes [$];
  int          tx_beat = 0;
  int          tx_beats_due = 0;
  header_t     current;

  always @(negedge clk_net) begin
    if (!rst_net_n) begin
      tx_beat = 0;
      packet_bytes.delete();
    end else if (tx_tvalid && tx_tready) begin
      if (tx_beat == 0) begin
        current.session = tx_tdata[15:0];
        current.seq = int'(tx_tdata[31:16]);
        current.count = int'(tx_tdata[34:32]);
        current.replay = tx_tdata[39];
        current.time_ns = $realtime;
        for (int k = 0; k < 4; k++) begin
          current.lines[k] = tx_tdata[64 + 48 * k +: 42];
          current.regions[k] = tx_tdata[64 + 48 * k + 42 +: 4];
        end
        tx_beats_due = 2 * current.count + 2;
        if (current.count < 1 || current.count > 4) begin
          error($sformatf("packet %0d has a line count of %0d", current.seq, current.count));
        end
      end
      tx_beat++;
      if (tx_tlast) begin
        if (tx_beat != tx_beats_due || tx_tkeep !== 32'h0000000F) begin
          error($sformatf("packet %0d ends after %0d beats with tkeep 0x%h", current.seq, tx_beat, tx_tkeep));
        end else if (tx_tdata[31:0] !== crc32_bytes(packet_bytes)) begin
          error($sformatf("packet %0d has CRC 0x%h, expected 0x%h", current.seq, tx_tdata[31:0],
                          crc32_bytes(packet_bytes)));
        end
        headers.push_back(current);
        tx_beat = 0;
        packet_bytes.delete();
      end else begin
        if (tx_tkeep !== 32'hFFFFFFFF) begin
          error($sformatf("beat %0d of packet %0d has tkeep 0x%h", tx_beat, current.seq, tx_tkeep));
        end
        for (int i = 0; i < 32; i++) begin
          packet_bytes.push_back(tx_tdata[8*i +: 8]);
        end
      end
    end
  end

  // RX frames
  // Beats are driven from the falling edge of clk_net
  task automatic send_ack_frame(bit nak, int number);
    logic [63:0] word;
    word = {31'd0, nak, 16'(number), SESSION};
    if (number - int'(nak) > acked_through) begin
      acked_through = number - int'(nak);
    end
    rx_tvalid = 1'b1;
    rx_tdata = word;
    rx_tkeep = 8'hFF;
    rx_tlast = 1'b0;
    @(negedge clk_net);
    rx_tdata = {32'd0, crc32_word(word)};
    rx_tkeep = 8'h0F;
    rx_tlast = 1'b1;
    @(negedge clk_net);
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
  endtask

  task automatic wait_tx_quiet(int net_cycles);
    int quiet;
    quiet = 0;
    while (quiet < net_cycles) begin
      @(negedge clk_net);
      quiet = (tx_tvalid || tx_beat != 0) ? 0 : quiet + 1;
    end
  endtask

  // Reset of all domains
  // The reset ports start high and fall before the first clock edge, so
  // that the reset synchronizers see a falling edge whatever their start.
  task automatic reset_all();
    #(0.1);
    rst_core_n = 1'b0;
    rst_net_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(30.0);
    rst_core_n = 1'b1;
    rst_net_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(150.0);
    for (int region = 0; region < REGIONS; region++) begin
      region_base[region] = '0;
      region_limit[region] = '0;
      region_commit[region] = '0;
      region_enabled[region] = 1'b0;
    end
    @(negedge clk_cfg);
  endtask

  // Random region settings
  // Ranges and commit words are drawn around a common anchor, so that two
  // regions first differ at a random bit and each group of the line address
  // compares is decided both ways.
  function automatic logic [41:0] random_line();
    return {10'($urandom()), $urandom()};
  endfunction

  function automatic logic [41:0] low_bits(int width);
    logic [41:0] value;
    value = random_line();
    return (width >= 42) ? value : value & ((42'd1 << width) - 42'd1);
  endfunction

  function automatic logic [41:0] anchored(logic [41:0] anchor, int split);
    logic [41:0] mask;
    mask = (split >= 42) ? '1 : ((42'd1 << split) - 42'd1);
    return (anchor & ~mask) | (random_line() & mask);
  endfunction

  task automatic draw_region(int region, logic [41:0] anchor);
    logic [41:0] base;
    logic [41:0] limit;
    logic [44:0] commit;
    int          split;
    int          span;
    int          pick;

    split = $urandom_range(42);
    base = anchored(anchor, split);
    span = (split < 3) ? split : $urandom_range(split + 1, split - 3);
    pick = $urandom_range(19);
    if (pick == 0) begin
      limit = base;
    end else if (pick == 1) begin
      limit = base - 42'(1 + $urandom_range(3));
    end else if (pick == 2) begin
      limit = base + 42'd1;
    end else begin
      limit = base + low_bits(span) + 42'd1;
    end
    pick = $urandom_range(9);
    if (pick == 0) begin
      commit = {region_commit[$urandom_range(REGIONS - 1)][44:3], 3'($urandom())};
    end else if (pick == 1) begin
      commit = {anchored(anchor, $urandom_range(42)), 3'($urandom())};
    end else begin
      commit = {3'($urandom()), random_line(), 3'($urandom())};
    end
    set_region(region, base, limit, commit);
  endtask

  task automatic write_enabled_region(int region);
    logic [31:0] unused;
    logic [1:0]  status;
    logic [31:0] value;
    int          offset;

    offset = $urandom_range(5);
    ring_access(1'b1, region_address(region, offset), $urandom(), unused, status);
    read_register(ADDR_STATUS, value);
    if (status !== ERROR || value[2] !== 1'b1) begin
      error($sformatf("write to register %0d of enabled region %0d gets status %0d and STATUS 0x%h", offset, region,
                      status, value));
    end
    write_register(ADDR_STATUS, 32'd4);
    read_register(region_address(region, offset), value);
    case (offset)
      0: value = value ^ region_base[region][31:0];
      1: value = value ^ 32'(region_base[region][41:32]);
      2: value = value ^ region_limit[region][31:0];
      3: value = value ^ 32'(region_limit[region][41:32]);
      4: value = value ^ region_commit[region][31:0];
      default: value = value ^ 32'(region_commit[region][44:32]);
    endcase
    if (value !== 32'd0) begin
      error($sformatf("register %0d of enabled region %0d changed by a refused write", offset, region));
    end
  endtask

  // Directed cases
  // Ranges just above 2^39 differ only below bit 39 in the upper half of the
  // compare. Region 2 then keeps bits 22 to 32 of its base set while
  // regions 0, 1 and 3 are checked against each other.
  task automatic regions_directed();
    logic [41:0] high;

    high = 42'd1 << 39;
    set_region(0, high, high + (42'd1 << 22), 45'h100);
    try_enable(0, "range at 2^39");
    set_region(1, high + (42'd1 << 21), high + (42'd1 << 23), 45'h200);
    try_enable(1, "overlap above 2^39");
    set_region(1, high - (42'd1 << 21), high + 42'd1, 45'h200);
    try_enable(1, "overlap across 2^39");
    set_region(1, high + (42'd1 << 22), high + (42'd1 << 22) + 42'd8, 45'h200);
    try_enable(1, "adjacent above 2^39");
    for (int region = 0; region < REGIONS; region++) begin
      if (region_enabled[region]) begin
        disable_region(region);
      end
    end

    set_region(2, 42'h1_FFC0_0000, 42'h1_FFC0_0040, 45'h300);
    set_region(3, 42'h100, 42'h200, 45'h400);
    try_enable(3, "low range");
    set_region(1, 42'h180, 42'h300, 45'h500);
    try_enable(1, "overlap below region 2's base");
    set_region(0, 42'h0, 42'h101, 45'h600);
    try_enable(0, "overlap by one line");
    set_region(0, 42'h0, 42'h100, 45'h600);
    try_enable(0, "adjacent below");
    try_enable(2, "region 2 above both");
    for (int region = 0; region < REGIONS; region++) begin
      if (region_enabled[region]) begin
        disable_region(region);
      end
    end
  endtask

  task automatic run_regions();
    int          trials;
    logic [41:0] anchor;
    int          order [REGIONS];

    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 48;
    end
    regions_directed();

    for (int trial = 0; trial < trials; trial++) begin
      anchor = random_line();
      for (int region = 0; region < REGIONS; region++) begin
        if (region_enabled[region] && $urandom_range(1) == 0) begin
          disable_region(region);
        end
      end
      for (int region = 0; region < REGIONS; region++) begin
        if (!region_enabled[region] && $urandom_range(2) != 0) begin
          draw_region(region, anchor);
        end
      end
      for (int i = 0; i < REGIONS; i++) begin
        order[i] = i;
      end
      order.shuffle();
      foreach (order[i]) begin
        try_enable(order[i], $sformatf("trial %0d", trial));
      end
      if ($urandom_range(3) == 0) begin
        foreach (order[i]) begin
          if (region_enabled[order[i]]) begin
            write_enabled_region(order[i]);
            break;
          end
        end
      end
    end
    $display("BENCH NOTE %0d enables tried, %0d refused", enables_tried, enables_refused);
    if (enables_refused == 0 || enables_refused == enables_tried) begin
      error("the enable checks never reached both outcomes");
    end
  endtask

  // Requests that meet a busy node
  // Request A writes a region register, and request B for the same node
  // writes another value to the same register a swept number of cfg cycles
  // after A's last word. B is either forwarded unchanged (A not yet
  // answered) or served, and the register must hold the value of the last
  // write that was served.
  task automatic meet_pending(int gap, int region, int offset);
    logic [63:0] request_a;
    logic [63:0] request_b;
    logic [63:0] response;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] expected;
    logic [31:0] value;
    bit          received;
    bit          served_b;
    int          waited;

    value_a = $urandom();
    value_b = ~value_a ^ 32'(gap << 8);
    if (offset == 1 || offset == 3) begin
      value_a &= 32'h3FF;
      value_b &= 32'h3FF;
    end else if (offset == 5) begin
      value_a &= 32'h1FFF;
      value_b &= 32'h1FFF;
    end
    responses.delete();
    forwarded.delete();
    ring_tag++;
    request_a = request_frame(NODE, 1'b1, region_address(region, offset), value_a, ring_tag);
    ring_tag++;
    request_b = request_frame(NODE, 1'b1, region_address(region, offset), value_b, ring_tag);

    repeat (4) @(negedge clk_cfg);
    send_ring_frame(request_a);
    repeat (4 + gap) @(negedge clk_cfg);
    send_ring_frame(request_b);

    waited = 0;
    while (waited < 120 && responses.size() + forwarded.size() < 2) begin
      @(negedge clk_cfg);
      waited++;
    end
    repeat (20) @(negedge clk_cfg);
    if (responses.size() == 0) begin
      error($sformatf("gap %0d: no response to the first write", gap));
      return;
    end
    response = responses.pop_front();
    if (response[51:48] !== request_a[51:48] || response[53:52] !== OK || response[31:0] !== value_a) begin
      error($sformatf("gap %0d: response 0x%h to the first write 0x%h", gap, response, request_a));
    end
    served_b = 1'b0;
    if (responses.size() != 0) begin
      response = responses.pop_front();
      served_b = 1'b1;
      if (response[51:48] !== request_b[51:48] || response[53:52] !== OK || response[31:0] !== value_b) begin
        error($sformatf("gap %0d: response 0x%h to the second write 0x%h", gap, response, request_b));
      end
      if (forwarded.size() != 0) begin
        error($sformatf("gap %0d: the second write was served and also forwarded", gap));
      end
    end else if (forwarded.size() != 1 || forwarded[0] !== request_b) begin
      error($sformatf("gap %0d: the second write was neither served nor forwarded unchanged (%0d frames)", gap,
                      forwarded.size()));
    end
    forwarded.delete();
    expected = served_b ? value_b : value_a;
    read_register(region_address(region, offset), value);
    if (value !== expected) begin
      error($sformatf("gap %0d: register 0x%02h reads 0x%h after writes 0x%h and 0x%h (%s)", gap,
                      region_address(region, offset), value, value_a, value_b,
                      served_b ? "both served" : "second forwarded"));
    end
    meets++;
    meets_served += served_b;
  endtask

  int meets = 0;
  int meets_served = 0;

  // A write cut by a cfg or a core reset at a swept time
  // After a cfg reset the register holds the old or the new value and at
  // most one response comes. A core reset clears the register, and a
  // response, if one comes, is OK or BUSY.
  task automatic reset_during_write(bit core, int delay_ns);
    logic [63:0] request;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [15:0] address;

    address = region_address(3, 0);
    old_value = $urandom();
    new_value = ~old_value;
    write_register(address, old_value);
    responses.delete();
    ring_tag++;
    request = request_frame(NODE, 1'b1, address, new_value, ring_tag);
    repeat (4) @(negedge clk_cfg);
    fork
      send_ring_frame(request);
      begin
        #(real'(delay_ns));
        if (core) begin
          rst_core_n = 1'b0;
        end else begin
          rst_cfg_n = 1'b0;
        end
        #(15.0);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
    join
    repeat (60) @(negedge clk_cfg);
    if (core) begin
      if (responses.size() > 1) begin
        error($sformatf("core reset %0d ns into a write: %0d responses", delay_ns, responses.size()));
      end else if (responses.size() == 1 && responses[0][53:52] != OK && responses[0][53:52] != BUSY) begin
        error($sformatf("core reset %0d ns into a write: response 0x%h", delay_ns, responses[0]));
      end
      responses.delete();
      expect_register(address, 32'd0, $sformatf("core reset %0d ns into a write", delay_ns));
      for (int region = 0; region < REGIONS; region++) begin
        region_base[region] = '0;
        region_limit[region] = '0;
        region_commit[region] = '0;
        region_enabled[region] = 1'b0;
      end
    end else begin
      if (responses.size() > 1) begin
        error($sformatf("cfg reset %0d ns into a write: %0d responses", delay_ns, responses.size()));
      end
      responses.delete();
      read_register(address, value);
      if (value !== old_value && value !== new_value) begin
        error($sformatf("cfg reset %0d ns into a write: register reads 0x%h, written 0x%h then 0x%h", delay_ns, value,
                        old_value, new_value));
      end
    end
  endtask

  task automatic run_ring();
    logic [63:0] frame;
    logic [31:0] value;

    // Frames for another node and responses pass unchanged, two cycles late
    for (int i = 0; i < 4; i++) begin
      forwarded.delete();
      frame = (i[0] == 1'b0) ? request_frame(OTHER_NODE, i[1], 16'h0003, $urandom(), 4'(i))
                             : {NODE, OTHER_NODE, 2'd2 + 2'(i[1]), 2'd0, 4'(i), 16'h0010, $urandom()};
      repeat (4) @(negedge clk_cfg);
      send_ring_frame(frame);
      repeat (12) @(negedge clk_cfg);
      if (forwarded.size() != 1 || forwarded[0] !== frame) begin
        error($sformatf("frame 0x%h was not forwarded unchanged (%0d frames)", frame, forwarded.size()));
      end
    end
    forwarded.delete();

    for (int gap = 0; gap <= 24; gap++) begin
      meet_pending(gap, gap % REGIONS, gap % 6);
    end
    $display("BENCH NOTE %0d writes met a pending write, %0d of them served", meets, meets_served);
    if (meets_served == 0 || meets_served == meets) begin
      error("the second write was never both forwarded and served");
    end

    for (int delay = 0; delay <= 120; delay += 7) begin
      reset_during_write(1'b0, delay);
    end
    for (int delay = 0; delay <= 120; delay += 11) begin
      reset_during_write(1'b1, delay);
      #(100.0);
    end
    expect_register(ADDR_ID, 32'h4C520204, "ID at the end");
  endtask

  // ACK and NAK frames right after a net reset
  // Lines of region 0 go out in packets that the replica does not answer.
  // The net reset comes after the last packet, and frames follow from the
  // first net cycle in which rx_tready is high. The commit written after
  // the lines must leave only after all of them are acknowledged.
  logic [41:0] net_line = 42'h2000;

  task automatic net_reset_round(int round, int lines, int frames, bit nak_first);
    int          first_seq;
    int          last_seq;
    int          packets_before;
    int          waited;
    int          number;
    logic [63:0] commit_word;
    logic [31:0] level;
    bit          commit_seen;
    real         reset_time;
    int          edges;

    packets_before = headers.size();
    for (int i = 0; i < lines; i++) begin
      @(negedge clk_core);
      snoop_write(net_line, {8{$urandom(), 10'd0, net_line[21:0]}});
      net_line++;
    end
    commit_word = {32'(round), $urandom()};
    @(negedge clk_core);
    snoop_write(42'h3000, {448'd0, commit_word});

    waited = 0;
    while (waited < 2000 && (headers.size() == packets_before ||
           headers[headers.size() - 1].lines[headers[headers.size() - 1].count - 1] != net_line - 1)) begin
      @(negedge clk_net);
      waited++;
    end
    if (waited >= 2000) begin
      error($sformatf("round %0d: the lines never left", round));
      return;
    end
    first_seq = headers[packets_before].seq;
    last_seq = headers[headers.size() - 1].seq;
    commit_waits_for = last_seq;
    if (commits.size() != 0) begin
      error($sformatf("round %0d: commit released before any ACK", round));
      commits.delete();
    end

    // Net reset between packets
    wait_tx_quiet(4);
    @(negedge clk_net);
    rst_net_n = 1'b0;
    reset_time = $realtime;
    #(0.05);
    if (rx_tready !== 1'b0 || tx_tvalid !== 1'b0) begin
      error($sformatf("round %0d: rx_tready or tx_tvalid high in the net reset", round));
    end
    #(3.0 + 0.4 * real'(round % 4));
    rst_net_n = 1'b1;
    packets_before = headers.size();
    edges = 0;
    while (rx_tready !== 1'b1 && edges < 8) begin
      @(negedge clk_net);
      edges++;
    end
    if (rx_tready !== 1'b1 || edges < 2) begin
      error($sformatf("round %0d: rx_tready high %0d net edges after the net reset", round, edges));
    end

    // Frames from the first cycle out of reset, back to back
    for (int i = 0; i < frames; i++) begin
      number = (nak_first && i == 0) ? last_seq : first_seq + (i * (last_seq - first_seq + 1)) / frames;
      send_ack_frame(nak_first && i == 0, number);
    end

    // Later ACKs are spaced, so the last one is accepted
    commit_seen = 1'b0;
    for (int i = 0; i < 3 && !commit_seen; i++) begin
      repeat (40) @(negedge clk_net);
      send_ack_frame(1'b0, last_seq);
      waited = 0;
      while (waited < 400 && commits.size() == 0) begin
        @(negedge clk_core);
        waited++;
      end
      if (commits.size() != 0) begin
        commit_seen = 1'b1;
        if (commits[0].region !== 4'd0 || commits[0].data !== commit_word || commits.size() != 1) begin
          error($sformatf("round %0d: %0d commits, the first of region %0d with 0x%h, expected 0x%h", round,
                          commits.size(), commits[0].region, commits[0].data, commit_word));
        end
        commits.delete();
      end
    end
    if (!commit_seen) begin
      error($sformatf("round %0d: the commit never left", round));
    end
    wait_tx_quiet(64);

    // After the reset the first packet is a replay of one not yet
    // acknowledged, or nothing when the ACKs came first
    for (int i = packets_before; i < headers.size(); i++) begin
      if (!headers[i].replay || headers[i].seq < first_seq || headers[i].seq > last_seq) begin
        error($sformatf("round %0d: packet %0d (replay %0d) after the net reset", round, headers[i].seq,
                        headers[i].replay));
      end
    end
    read_register(ADDR_LEVEL, level);
    if (level !== 32'd0) begin
      error($sformatf("round %0d: LEVEL reads 0x%h after the last ACK", round, level));
    end
  endtask

  task automatic run_net_reset();
    set_region(0, 42'h2000, 42'h3000, {42'h3000, 3'd0});
    try_enable(0, "net reset setup");
    write_register(ADDR_TIMEOUT, 32'h0004_FFFF);
    write_register(ADDR_CTRL, {SESSION, 16'd1});
    for (int round = 0; round < 24; round++) begin
      net_reset_round(round, 1 + (round * 5) % 12, 1 + round % 7, round % 3 == 2);
    end
    $display("BENCH NOTE %0d net reset rounds, %0d packets seen", 24, headers.size());
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "regions";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (crc32_word(64'h0000000000051234) !== 32'hC4299EBA) begin
      error("CRC-32 of ACK(5) in session 0x1234 is wrong");
    end

    reset_all();
    expect_register(ADDR_ID, 32'h4C520204, "ID after reset");

    case (test_name)
      "regions": run_regions();
      "ring": run_ring();
      "netreset": run_net_reset();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
