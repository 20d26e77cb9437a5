// Four-state reset run of the lre RTL: no control output may be unknown after reset
`timescale 1ps / 1fs

module tb;

  localparam real CorePeriod = 888.889;
  localparam real NetPeriod = 1280.0;
  localparam real CfgPeriod = 10000.0;
  localparam real ScanPeriod = 10000.0;

  localparam logic [3:0] NodeId = 4'd3;
  localparam logic [3:0] MasterId = 4'd0;
  localparam logic [41:0] RegionBase = 42'h1000;
  localparam int RegionLines = 64;
  localparam logic [41:0] CommitLine = RegionBase + RegionLines;
  localparam int ReportedUnknowns = 20;

  logic         clk_core = 1'b0;
  logic         clk_net = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_clk = 1'b0;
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
  logic [3:0]   ring_node_id = NodeId;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         occ_capture = 1'b0;
  logic         occ_core_en = 1'b0;
  logic         occ_net_en = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_net_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  lre dut (.*);

  always #(CorePeriod / 2.0) clk_core = ~clk_core;
  always #(NetPeriod / 2.0) clk_net = ~clk_net;
  always #(CfgPeriod / 2.0) clk_cfg = ~clk_cfg;
  always #(ScanPeriod / 2.0) scan_clk = ~scan_clk;

  // Cycle counts and the last release of each reset
  int core_cycle = 0;
  int net_cycle = 0;
  int cfg_cycle = 0;
  int scan_cycle = 0;
  int core_release = 0;
  int net_release = 0;
  int cfg_release = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_net) net_cycle++;
  always @(posedge clk_cfg) cfg_cycle++;
  always @(posedge scan_clk) scan_cycle++;

  // Checks
  // A domain's outputs are checked from the first release of its reset on,
  // at the falling edge of its clock.
  bit    core_checked = 1'b0;
  bit    net_checked = 1'b0;
  bit    cfg_checked = 1'b0;
  string phase = "power-up reset";
  int    unknowns [string];
  int    keep_checks = 0;
  int    region_checks = 0;
  string misses [$];

  always @(posedge rst_core_n) begin
    core_release = core_cycle;
    core_checked = 1'b1;
  end

  always @(posedge rst_net_n) begin
    net_release = net_cycle;
    net_checked = 1'b1;
  end

  always @(posedge rst_cfg_n) begin
    cfg_release = cfg_cycle;
    cfg_checked = 1'b1;
  end

  // The first unknown sample of each output is reported, the rest counted
  function automatic void unknown(string signal_name, string clock_name, int cycle, int release_cycle);
    if (!unknowns.exists(signal_name)) begin
      unknowns[signal_name] = 0;
      $display("unknown: %s at %0.3f ns, %s cycle %0d, %0d cycles after the last release of its reset (%s)",
               signal_name, $realtime / 1000.0, clock_name, cycle, cycle - release_cycle, phase);
    end
    unknowns[signal_name]++;
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      if ($isunknown(sn_ready)) unknown("sn_ready", "clk_core", core_cycle, core_release);
      if ($isunknown(cm_valid)) begin
        unknown("cm_valid", "clk_core", core_cycle, core_release);
      end else if (cm_valid) begin
        region_checks++;
        if ($isunknown(cm_region)) unknown("cm_region", "clk_core", core_cycle, core_release);
      end
    end
  end

  always @(negedge clk_net) begin
    if (net_checked) begin
      if ($isunknown(tx_tvalid)) begin
        unknown("tx_tvalid", "clk_net", net_cycle, net_release);
      end else if (tx_tvalid) begin
        keep_checks++;
        if ($isunknown(tx_tkeep)) unknown("tx_tkeep", "clk_net", net_cycle, net_release);
      end
      if ($isunknown(tx_tlast)) unknown("tx_tlast", "clk_net", net_cycle, net_release);
      if ($isunknown(rx_tready)) unknown("rx_tready", "clk_net", net_cycle, net_release);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_checked && $isunknown(ring_out_valid)) unknown("ring_out_valid", "clk_cfg", cfg_cycle, cfg_release);
  end

  // scan_out belongs to no functional domain and is checked throughout
  always @(negedge scan_clk) begin
    if ($isunknown(scan_out)) unknown("scan_out", "scan_clk", scan_cycle, 0);
  end

  // Ring master
  int responses = 0;
  int ring_word = 0;
  logic [15:0] response_head;

  always @(posedge clk_cfg) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_word == 0) begin
        response_head = ring_out_data;
      end
      ring_word++;
      if (ring_word == 4) begin
        ring_word = 0;
        if (response_head[15:12] == MasterId && response_head[7:6] == 2'd3) begin
          responses++;
          if (response_head[5:4] != 2'd0) begin
            misses.push_back($sformatf("ring write answered with status %0d (%s)", response_head[5:4], phase));
          end
        end
      end
    end else begin
      ring_word = 0;
    end
  end

  task automatic ring_send(logic [7:0] address, logic [31:0] data, int words);
    logic [15:0] frame [4];
    frame = '{{NodeId, MasterId, 2'd1, 2'd0, 4'd5}, {8'h00, address}, data[31:16], data[15:0]};
    for (int i = 0; i < words; i++) begin
      @(negedge clk_cfg);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge clk_cfg);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    int answered = responses;
    ring_send(address, data, 4);
    for (int wait_cycles = 0; responses == answered; wait_cycles++) begin
      if (wait_cycles == 300) begin
        misses.push_back($sformatf("no answer to the ring write of register 0x%02h (%s)", address, phase));
        break;
      end
      @(negedge clk_cfg);
    end
    repeat (4) @(negedge clk_cfg);
  endtask

  // Region 0 holds lines RegionBase onwards, its commit word is word 0 of
  // the line just past its limit.
  task automatic configure(logic [15:0] session);
    logic [44:0] commit_word = {CommitLine, 3'd0};
    ring_write(8'h10, RegionBase[31:0]);
    ring_write(8'h11, 32'(RegionBase[41:32]));
    ring_write(8'h12, 32'(RegionBase + RegionLines));
    ring_write(8'h13, 32'((RegionBase + RegionLines) >> 32));
    ring_write(8'h14, commit_word[31:0]);
    ring_write(8'h15, 32'(commit_word[44:32]));
    ring_write(8'h16, 32'd1);
    ring_write(8'h01, {session, 15'd0, 1'b1});
  endtask

  // Snoop writes
  int next_line = 0;

  task automatic snoop(logic [41:0] line, logic [511:0] data);
    bit ready;
    @(negedge clk_core);
    sn_valid = 1'b1;
    sn_addr = line;
    sn_data = data;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      ready = sn_ready === 1'b1;
      @(negedge clk_core);
      if (ready) break;
    end
    sn_valid = 1'b0;
  endtask

  task automatic send_lines(int count);
    for (int i = 0; i < count; i++) begin
      snoop(RegionBase + next_line, {16{$urandom()}});
      next_line = (next_line + 1) % RegionLines;
    end
  endtask

  // Commit channel
  int commits = 0;

  always @(negedge clk_core) begin
    if (cm_valid === 1'b1 && cm_ready) commits++;
  end

  task automatic commit_and_wait();
    int released = commits;
    snoop(CommitLine, {8{$urandom(), $urandom()}});
    for (int wait_cycles = 0; commits == released; wait_cycles++) begin
      if (wait_cycles == 40000) begin
        misses.push_back($sformatf("commit not released (%s)", phase));
        break;
      end
      @(negedge clk_core);
    end
  endtask

  // Replica: acknowledges each packet that ends with tlast
  int packets = 0;
  bit in_packet = 1'b0;
  logic [31:0] header;
  logic [31:0] acks [$];

  always @(negedge clk_net) begin
    if (rst_net_n !== 1'b1) begin
      in_packet = 1'b0;
    end else if (tx_tvalid === 1'b1 && tx_tready) begin
      if (!in_packet) begin
        header = tx_tdata[31:0];
        in_packet = 1'b1;
      end
      if (tx_tlast === 1'b1) begin
        acks.push_back(header);
        in_packet = 1'b0;
        packets++;
      end
    end
  end

  function automatic logic [31:0] crc32(logic [63:0] data);
    logic [31:0] crc = '1;
    for (int i = 0; i < 64; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
    return ~crc;
  endfunction

  task automatic rx_beat(logic [63:0] data, logic [7:0] keep, logic last);
    @(negedge clk_net);
    rx_tvalid = 1'b1;
    rx_tdata = data;
    rx_tkeep = keep;
    rx_tlast = last;
    while (rx_tready !== 1'b1) @(negedge clk_net);
    @(negedge clk_net);
    rx_tvalid = 1'b0;
  endtask

  // Acks go out between packets only
  initial begin
    forever begin
      logic [63:0] beat;
      @(negedge clk_net);
      if (acks.size() > 0 && !in_packet) begin
        beat = {31'd0, 1'b0, acks.pop_front()};
        rx_beat(beat, 8'hFF, 1'b0);
        rx_beat({32'd0, crc32(beat)}, 8'h0F, 1'b1);
      end
    end
  end

  // Resets
  task automatic pulse_core_reset(int cycles);
    #(CorePeriod * 0.3);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_net_reset(int cycles);
    #(NetPeriod * 0.3);
    rst_net_n = 1'b0;
    repeat (cycles) @(negedge clk_net);
    rst_net_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    #(CfgPeriod * 0.3);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  function automatic void expect_traffic(int packets_before, int commits_before);
    if (packets == packets_before) misses.push_back($sformatf("no packet sent (%s)", phase));
    if (commits == commits_before) misses.push_back($sformatf("no commit released (%s)", phase));
  endfunction

  initial begin
    automatic int packets_before;
    automatic int commits_before;

    // Every reset asserted from the start, released in turn
    repeat (8) @(negedge clk_cfg);
    @(negedge clk_net);
    rst_net_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (20) @(negedge clk_cfg);

    // Traffic after the power-up reset
    packets_before = packets;
    commits_before = commits;
    configure(16'h1001);
    send_lines(10);
    commit_and_wait();
    expect_traffic(packets_before, commits_before);

    // Core reset alone while a packet is going out
    phase = "core reset in mid-traffic";
    fork
      send_lines(12);
      begin
        wait (tx_tvalid === 1'b1);
        repeat (2) @(negedge clk_net);
        pulse_core_reset(16);
      end
    join
    repeat (20) @(negedge clk_cfg);
    phase = "traffic after the core reset";
    packets_before = packets;
    commits_before = commits;
    configure(16'h1002);
    send_lines(6);
    commit_and_wait();
    expect_traffic(packets_before, commits_before);

    // Net reset alone while a packet is going out
    phase = "net reset in mid-traffic";
    packets_before = packets;
    commits_before = commits;
    fork
      send_lines(12);
      begin
        wait (tx_tvalid === 1'b1);
        repeat (3) @(negedge clk_net);
        pulse_net_reset(8);
      end
    join
    commit_and_wait();
    expect_traffic(packets_before, commits_before);

    // Cfg reset alone in the middle of a ring frame
    phase = "cfg reset in a ring frame";
    fork
      ring_send(8'h03, 32'h0004_0040, 2);
      pulse_cfg_reset(6);
    join
    repeat (20) @(negedge clk_cfg);
    phase = "traffic after the cfg reset";
    packets_before = packets;
    commits_before = commits;
    ring_write(8'h03, 32'h0004_0040);
    send_lines(5);
    commit_and_wait();
    expect_traffic(packets_before, commits_before);
    repeat (20) @(negedge clk_cfg);

    finish("");
  end

  // Watchdog
  initial begin
    #400us;
    finish($sformatf("no verdict after 400 us, in the %s", phase));
  end

  function automatic void finish(string stop_reason);
    foreach (unknowns[signal_name]) begin
      $display("unknown: %s in %0d samples", signal_name, unknowns[signal_name]);
    end
    foreach (misses[i]) begin
      $display("traffic: %s", misses[i]);
    end
    if (unknowns.size() == 0 && misses.size() == 0 && stop_reason == "") begin
      $display("reset check: PASS, no control output unknown after reset in %0.1f us, %0d packets (%0d tkeep beats), %0d commits (%0d region samples)",
               $realtime / 1.0e6, packets, keep_checks, commits, region_checks);
    end else begin
      $display("reset check: FAIL, %0d outputs unknown after reset, %0d traffic misses%s%s", unknowns.size(),
               misses.size(), stop_reason == "" ? "" : ", ", stop_reason);
      $error("reset check failed");
    end
    $finish;
  endfunction

endmodule
