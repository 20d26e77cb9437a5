`timescale 1ns/1ps

// Self-checking top-level testbench of lre
module lre_tb;
  import lre_model_pkg::*;

  localparam real NET_PERIOD  = 1.28;
  localparam real CFG_PERIOD  = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  localparam int ITEM_IDLE     = -1;
  localparam int ITEM_SINGLE   = -2;
  localparam int ITEM_WITHDRAW = -3;

  localparam int FORM_GOOD       = 0;
  localparam int FORM_BAD_CRC    = 1;
  localparam int FORM_KEEP0      = 2;
  localparam int FORM_ONE_BEAT   = 3;
  localparam int FORM_THREE_BEAT = 4;
  localparam int FORM_KEEP1      = 5;
  localparam int FORM_FOUR_BEAT  = 6;
  localparam int FORM_OVERFLOW   = 7;

  localparam logic [41:0] NOISE_BASE = 42'h3F0_0000_0000;

  string   test_name = "workload";
  int      seed = 1;
  real     core_period = 0.888889;
  int      error_count = 0;
  lre_model model;
  bit      bench_ready = 0;

  // ------------------------------------------------------------------
  // Clocks, resets and the design

  logic clk_core = 0;
  logic clk_net = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;

  logic rst_core_n = 0;
  logic rst_net_n = 0;
  logic rst_cfg_n = 0;

  logic         sn_valid = 0;
  logic         sn_ready;
  logic [41:0]  sn_addr = '0;
  logic [511:0] sn_data = '0;
  logic         cm_valid;
  logic         cm_ready = 0;
  logic [3:0]   cm_region;
  logic [63:0]  cm_data;
  logic         tx_tvalid;
  logic         tx_tready = 0;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic         rx_tvalid = 0;
  logic         rx_tready;
  logic [63:0]  rx_tdata = '0;
  logic [7:0]   rx_tkeep = '0;
  logic         rx_tlast = 0;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [3:0]   ring_node_id = 4'h5;
  logic [15:0]  scan_out;
  logic         test_mode = 0;
  logic         occ_capture = 0;
  logic         occ_core_en = 0;
  logic         occ_net_en = 0;

  initial begin : clocks
    int core_high_ps;
    int core_low_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888889;
    core_high_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period * 1000.0 + 0.5) - core_high_ps;

    // The clock runs in whole picoseconds (833 ps for 0.833333), and every
    // wait derived from core_period must follow the clock as it runs
    core_period = real'(core_high_ps + core_low_ps) / 1000.0;
    fork
      forever begin
        #(real'(core_high_ps) / 1000.0) clk_core = 1;
        #(real'(core_low_ps) / 1000.0) clk_core = 0;
      end
      begin
        #0.31;
        forever #(NET_PERIOD / 2.0) clk_net = ~clk_net;
      end
      begin
        #1.7;
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #2.3;
        forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
      end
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
    .ring_node_id   (ring_node_id),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .occ_capture    (occ_capture),
    .occ_core_en    (occ_core_en),
    .occ_net_en     (occ_net_en),
    .rst_core_n     (rst_core_n),
    .rst_net_n      (rst_net_n),
    .rst_cfg_n      (rst_cfg_n)
  );

  ring_master u_ring (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .node_id   (ring_node_id),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ------------------------------------------------------------------
  // Reporting

  function automatic void error(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%0t] BENCH ERROR %s", $realtime, message);
  endfunction

  function automatic void info(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    while (model.errors.size() > 0)
      error(model.errors.pop_front());
    report_latency();
    total = error_count + u_ring.errors;
    info($sformatf("lines %0d, commits %0d released, packets %0d new and %0d replayed, ACK/NAK accepted %0d",
                   model.lines_captured, model.commits_released, model.packets_new,
                   model.packets_replayed, model.acks_accepted));
    info($sformatf("ring accesses %0d, retried %0d, BUSY %0d, longest response %0d cycles",
                   u_ring.accesses, u_ring.retries, u_ring.busy_results, u_ring.max_response_cycles));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Cycle counts and reset windows

  int core_cycle = 0;
  int net_cycle = 0;
  int cfg_cycle = 0;
  int core_since_release = 0;
  int net_since_release = 0;
  int cfg_since_release = 0;
  bit checks_on = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (rst_cfg_n !== 1'b1)
      cfg_since_release = 0;
    else if (cfg_since_release < 1000000)
      cfg_since_release++;

    // no transfer while the cfg domain is in reset
    if (checks_on && (rst_cfg_n !== 1'b1 || cfg_since_release <= 5) && ring_out_valid !== 1'b0)
      error($sformatf("ring_out_valid is %b while the cfg domain is in reset", ring_out_valid));
  end

  // ------------------------------------------------------------------
  // Snoop channel

  logic [41:0]  item_addr [$];
  logic [511:0] item_data [$];
  int           item_kind [$];
  int           queued_lines = 0;
  bit           sn_presented = 0;
  bit           sn_fired = 0;
  int           snoop_accepted = 0;
  realtime      last_accept_time = 0;

  int           burst_offered [int];
  int           burst_done [int];
  int           burst_lines [int];
  int           bursts_issued = 0;

  bit           first_snoop_pending = 0;
  int           first_snoop_index = -1;
  int           ready_low_run = 0;
  bit           ready_rule_on = 0;
  int           ready_rule_holdoff = 0;
  int           burst_room [int];

  // Whether each transfer captured a line, for the order-table timing
`ifndef VERILATOR
  bit           snoop_captures [$];
`endif

  // Lines freed by the bench's count as it stood 200 core cycles ago. The
  // block frees a line only after the ACK has crossed to the core, so its own
  // count of buffered lines is never below this lagged one.
  localparam int FREE_LAG = 200;
  int           freed_history [256];

  function automatic int lagged_lines();
    return model.lines_captured - freed_history[(core_cycle - FREE_LAG) & 255];
  endfunction

  function automatic void restart_freed_history();
    for (int i = 0; i < 256; i++)
      freed_history[i] = model.lines_captured - model.lines.size();
  endfunction

  // producer settings
  bit          producer_on = 0;
  int          producer_regions [$];
  int          producer_lines_left = 0;
  int          producer_burst_min = 16;
  int          producer_burst_max = 16;
  int          producer_gap_min = 20;
  int          producer_gap_max = 32;
  int          producer_commit_every = 4;
  int          producer_noise = 30;
  int          producer_withdraw = 0;
  int          producer_admit = 240;
  bit          producer_cheap_data = 0;
  logic [41:0] log_next [16];
  int          region_bursts [16];

  function automatic void push_item(logic [41:0] addr, logic [511:0] data, int kind);
    item_addr.push_back(addr);
    item_data.push_back(data);
    item_kind.push_back(kind);
    if (kind >= 0)
      queued_lines++;
  endfunction

  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      push_item('0, '0, ITEM_IDLE);
  endfunction

  function automatic void pop_item();
    if (item_kind[0] >= 0)
      queued_lines--;
    void'(item_addr.pop_front());
    void'(item_data.pop_front());
    void'(item_kind.pop_front());
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // While a domain runs on capture pulses the test drives and counts its
  // port itself, because the port clock no longer marks the transfers.
  bit capture_window = 0;

  function automatic void present_item();
    if (item_kind.size() > 0 && item_kind[0] == ITEM_IDLE) begin
      pop_item();
      sn_valid = 0;
      sn_addr = model.base[0] + 42'($urandom_range(0, 15));
    end else if (item_kind.size() > 0) begin
      sn_valid = 1;
      sn_addr = item_addr[0];
      sn_data = item_data[0];
      sn_presented = 1;
      if (item_kind[0] >= 0 && !burst_offered.exists(item_kind[0])) begin
        burst_offered[item_kind[0]] = core_cycle + 1;
        burst_room[item_kind[0]] = BUFFER_LINES - lagged_lines();
      end
    end else begin
      sn_valid = 0;
      sn_addr = model.base[0] + 42'($urandom_range(0, 15));
    end
  endfunction

  always @(negedge clk_core) begin
    if (sn_presented && item_kind.size() > 0 && (sn_fired || item_kind[0] == ITEM_WITHDRAW))
      pop_item();
    sn_presented = 0;
    if (!capture_window)
      present_item();
  end

  always @(posedge clk_core) begin
    int range_region;
    int commit_region;

    core_cycle++;
    if (rst_core_n !== 1'b1)
      core_since_release = 0;
    else if (core_since_release < 1000000)
      core_since_release++;

    // snoop transfer
    sn_fired = sn_valid === 1'b1 && sn_ready === 1'b1 && !capture_window;
    if (sn_fired) begin
      model.snoop(sn_addr, sn_data, range_region, commit_region);
`ifndef VERILATOR
      snoop_captures.push_back(range_region >= 0);
`endif
      snoop_accepted++;
      last_accept_time = $realtime;
      if (item_kind.size() > 0 && item_kind[0] >= 0) begin
        if (burst_lines.exists(item_kind[0]))
          burst_lines[item_kind[0]]++;
        else
          burst_lines[item_kind[0]] = 1;
        burst_done[item_kind[0]] = core_cycle;
      end
      if (first_snoop_pending) begin
        first_snoop_pending = 0;
        first_snoop_index = core_since_release;
      end
    end

    // commit transfer
    commit_monitor();

    while (model.errors.size() > 0)
      error(model.errors.pop_front());

    // no transfer while the core domain is in reset
    if (checks_on && (rst_core_n !== 1'b1 || core_since_release <= 65)) begin
      if (sn_ready !== 1'b0)
        error($sformatf("sn_ready is %b while the core domain is in reset", sn_ready));
      if (cm_valid !== 1'b0)
        error($sformatf("cm_valid is %b while the core domain is in reset", cm_valid));
    end
    if (checks_on && rst_core_n === 1'b1 && core_since_release > 70 && $isunknown({sn_ready, cm_valid}))
      error("sn_ready or cm_valid unknown");

    // sn_ready may drop for single cycles only, unless the buffer or the commit queue is nearly full
    freed_history[core_cycle & 255] = model.lines_captured - model.lines.size();
    if (ready_rule_holdoff > 0)
      ready_rule_holdoff--;
    if (checks_on && ready_rule_on && ready_rule_holdoff == 0 && rst_core_n === 1'b1
        && core_since_release > 70 && sn_ready === 1'b0) begin
      ready_low_run++;
      if (ready_low_run == 2 && lagged_lines() <= BUFFER_LINES - 8 && model.commits.size() <= COMMIT_ENTRIES - 8)
        error($sformatf("sn_ready low for two cycles with %0d lines (%0d counted %0d cycles late) and %0d commits held",
                        model.lines.size(), lagged_lines(), FREE_LAG, model.commits.size()));
    end else begin
      ready_low_run = 0;
    end
  end

  // ------------------------------------------------------------------
  // Commit channel

  int   cm_mode = 0;
  int   cm_low_percent = 50;
  bit   cm_stalled = 0;
  logic [3:0]  cm_region_held;
  logic [63:0] cm_data_held;
  int   cm_released = 0;
  realtime cm_last_release = 0;

  always @(negedge clk_core) begin
    case (cm_mode)
      0: cm_ready = 1;
      1: cm_ready = $urandom_range(0, 99) >= cm_low_percent;
      default: cm_ready = 0;
    endcase
  end

  function automatic void commit_monitor();
    string message;
    if (rst_core_n !== 1'b1) begin
      cm_stalled = 0;
      return;
    end
    if (cm_stalled) begin
      if (cm_valid !== 1'b1)
        error("cm_valid dropped before cm_ready");
      else if (cm_region !== cm_region_held || cm_data !== cm_data_held)
        error("cm_region or cm_data changed while cm_ready was low");
    end
    if (cm_valid === 1'b1 && cm_ready === 1'b1) begin
      message = model.commit_release(cm_region, cm_data);
      if (message != "")
        error(message);
      cm_released++;
      cm_last_release = $realtime;
    end
    cm_stalled = cm_valid === 1'b1 && cm_ready !== 1'b1;
    cm_region_held = cm_region;
    cm_data_held = cm_data;
  endfunction

  // ------------------------------------------------------------------
  // Capture and commit latency

  // Both figures are timed on the design's own core clock, at the order
  // table's port and inside the commit gate. Verilator builds leave the probes
  // out, because the same bench also runs on flattened netlists there and
  // may not reach inside the design.
  int order_table_limit = 4;
  int commit_check_limit = 1;
  int order_table_worst = -1;
  int order_table_lines = 0;
  int commit_check_worst = -1;
  int commit_check_releases = 0;

`ifndef VERILATOR
  typedef struct {
    logic [41:0] addr;
    int          accepted;
    bit          decided;
  } handshake_rec;

  typedef struct {
    int          region;
    logic [15:0] need;
    int          queued;
    int          reached;
    bit          released;
  } gate_rec;

  handshake_rec handshakes [$];
  gate_rec      gate_entries [$];
  int           design_cycle = 0;
  int           channel_free = 0;
  bit           cm_valid_before = 0;

  // Transfers taken while the core runs on capture pulses never reach the
  // model at the port, so they are not decided. Such a transfer counts as
  // captured when the next write carries its line.
  function automatic void order_table_check();
    handshake_rec entry;
    logic [41:0] written;
    bit captured;
    int latency;

    if (dut.u_order_table.ce === 1'b1 && dut.u_order_table.we === 1'b1) begin
      written = dut.u_order_table.wdata[41:0];
      captured = 0;
      while (!captured && handshakes.size() > 0) begin
        entry = handshakes.pop_front();
        if (!entry.decided)
          captured = entry.addr == written;
        else if (snoop_captures.size() > 0)
          captured = snoop_captures.pop_front();
        else
          break;
      end

      if (!captured) begin
        error($sformatf("order table written with line 0x%h, and no accepted write waits for it", written));
      end else if (entry.addr !== written) begin
        error($sformatf("order table written with line 0x%h, the oldest captured line is 0x%h",
                        written, entry.addr));
      end else begin
        latency = design_cycle - entry.accepted;
        order_table_lines++;
        if (latency > order_table_worst)
          order_table_worst = latency;
        if (latency > order_table_limit)
          error($sformatf("line 0x%h reached the order table %0d core cycles after its transfer, limit %0d",
                          written, latency, order_table_limit));
      end
    end

    // The write of a transfer taken at this edge comes later, so it is
    // queued after the check.
    if (sn_valid === 1'b1 && sn_ready === 1'b1)
      handshakes.push_back('{sn_addr, design_cycle, !capture_window});
  endfunction

  // The compare in the design uses the counts as they stood after the
  // previous edge. So does the mirror here, and a release seen now happened
  // at the previous edge. Start of the check is the latest of three edges:
  // the count reaching the need, the entry entering the gate, and the
  // previous commit's handshake freeing the channel.
  function automatic void commit_gate_check();
    logic [15:0] acked;
    int start;
    int latency;

    if (cm_valid === 1'b1 && !cm_valid_before) begin
      if (gate_entries.size() == 0) begin
        error("cm_valid rose with no commit in the gate");
      end else if (gate_entries[0].reached < 0) begin
        error($sformatf("cm_valid rose before region %0d's count reached %0d",
                        gate_entries[0].region, gate_entries[0].need));
        gate_entries[0].released = 1;
      end else begin
        start = gate_entries[0].reached;
        if (gate_entries[0].queued > start)
          start = gate_entries[0].queued;
        if (channel_free > start)
          start = channel_free;
        latency = design_cycle - 1 - start;
        gate_entries[0].released = 1;
        commit_check_releases++;
        if (latency > commit_check_worst)
          commit_check_worst = latency;
        if (latency > commit_check_limit)
          error($sformatf("commit of region %0d released %0d core cycles after its condition, limit %0d",
                          gate_entries[0].region, latency, commit_check_limit));
      end
    end

    foreach (gate_entries[i]) begin
      if (gate_entries[i].reached < 0) begin
        acked = dut.u_commit.acked[gate_entries[i].region];
        if (16'(acked - gate_entries[i].need) < 16'h8000)
          gate_entries[i].reached = design_cycle - 1;
      end
    end

    if (cm_valid === 1'b1 && cm_ready === 1'b1) begin
      if (gate_entries.size() > 0 && gate_entries[0].released)
        void'(gate_entries.pop_front());
      channel_free = design_cycle;
    end
    cm_valid_before = cm_valid === 1'b1;

    if (dut.u_commit.push_valid === 1'b1)
      gate_entries.push_back('{int'(dut.u_commit.push_region), dut.u_commit.push_need, design_cycle, -1, 0});
  endfunction

`endif

  function automatic void report_latency();
`ifdef VERILATOR
    info("capture and commit latency not measured: this build does not probe the design");
`else
    int decision;

    // captured lines still waiting for the order table
    decision = 0;
    foreach (handshakes[i]) begin
      if (handshakes[i].decided) begin
        if (decision < snoop_captures.size() && snoop_captures[decision]
            && design_cycle - handshakes[i].accepted > order_table_limit)
          error($sformatf("line 0x%h accepted %0d core cycles ago never reached the order table",
                          handshakes[i].addr, design_cycle - handshakes[i].accepted));
        decision++;
      end
    end

    if (order_table_lines > 0) begin
      info($sformatf("order table: %0d lines timed, worst %0d core cycles, limit %0d",
                     order_table_lines, order_table_worst, order_table_limit));
      $display("FIGURE snoop_to_order_table_cycles %0d", order_table_worst);
    end else begin
      info("order table: no line captured, nothing measured");
    end
    if (commit_check_releases > 0) begin
      info($sformatf("commit check: %0d releases timed, worst %0d core cycles, limit %0d",
                     commit_check_releases, commit_check_worst, commit_check_limit));
      $display("FIGURE commit_check_cycles %0d", commit_check_worst);
    end else begin
      info("commit check: no commit released, nothing measured");
    end
`endif
  endfunction

  // ------------------------------------------------------------------
  // Replica and its ACK and NAK frames

  logic [15:0] replica_session = '0;
  logic [15:0] replica_expected = '0;
  bit          replica_synced = 0;
  real         replica_latency_min = 100.0;
  real         replica_latency_max = 150.0;
  bit          replica_nak = 0;
  bit          replica_deaf = 0;
  bit          replica_hold = 0;
  bit          replica_drop_armed = 0;
  logic [15:0] replica_drop_seq = '0;
  int          replica_drop_every = 0;
  int          replica_corrupt_every = 0;
  int          replica_lost = 0;
  int          replica_naks = 0;
  int          replica_packets = 0;
  realtime     replica_last_due = 0;

  realtime     response_due [$];
  bit          response_nak [$];
  logic [15:0] response_session [$];
  logic [15:0] response_n [$];
  int          response_form [$];
  bit          response_force [$];

  function automatic void respond(bit nak, logic [15:0] n);
    realtime due;
    int form;
    if (replica_deaf)
      return;
    due = $realtime + replica_latency_min
          + (replica_latency_max - replica_latency_min) * real'($urandom_range(0, 1000)) / 1000.0;
    if (due < replica_last_due)
      due = replica_last_due;
    replica_last_due = due;
    form = FORM_GOOD;
    if (replica_corrupt_every > 0 && $urandom_range(1, replica_corrupt_every) == 1)
      form = FORM_BAD_CRC;
    response_due.push_back(due);
    response_nak.push_back(nak);
    response_session.push_back(replica_session);
    response_n.push_back(n);
    response_form.push_back(form);
    response_force.push_back(0);
  endfunction

  // A frame that goes out now, ahead of held responses
  function automatic void inject(bit nak, logic [15:0] session, logic [15:0] n, int form);
    response_due.push_front(0);
    response_nak.push_front(nak);
    response_session.push_front(session);
    response_n.push_front(n);
    response_form.push_front(form);
    response_force.push_front(1);
  endfunction

  function automatic void replica_receive(packet_rec packet);
    if (!replica_synced || packet.session != replica_session) begin
      replica_session = packet.session;
      replica_expected = packet.seq;
      replica_synced = 1;
    end
    replica_packets++;
    if (replica_drop_armed && packet.seq == replica_drop_seq) begin
      replica_drop_armed = 0;
      replica_lost++;
      return;
    end
    if (replica_drop_every > 0 && packet.seq == replica_expected
        && $urandom_range(1, replica_drop_every) == 1) begin
      replica_lost++;
      return;
    end
    if (packet.seq == replica_expected) begin
      replica_expected++;
      respond(0, packet.seq);
    end else if (16'(packet.seq - replica_expected) < 16'h8000) begin
      if (replica_nak) begin
        replica_naks++;
        respond(1, replica_expected);
      end
    end else begin
      respond(0, 16'(replica_expected - 1));
    end
  endfunction

  logic [63:0] rx_beat_data [$];
  logic [7:0]  rx_beat_keep [$];
  bit          rx_beat_last [$];
  bit          rx_frame_nak = 0;
  logic [15:0] rx_frame_session = '0;
  logic [15:0] rx_frame_n = '0;
  bit          rx_frame_good = 0;
  bit          rx_frame_broken = 0;
  bit          rx_frame_started = 0;
  bit          rx_fired = 0;
  int          rx_frames_sent = 0;
  int          rx_frames_accepted = 0;
  bit          first_rx_pending = 0;
  int          first_rx_index = -1;

  function automatic void load_response();
    logic [63:0] beat0;
    logic [31:0] crc;
    int form;
    beat0 = {31'd0, response_nak[0], response_n[0], response_session[0]};
    crc = crc32_ack(beat0);
    form = response_form[0];
    rx_frame_nak = response_nak[0];
    rx_frame_session = response_session[0];
    rx_frame_n = response_n[0];
    // A frame that meets a full ack queue is sent intact, but the model never sees it
    rx_frame_good = form == FORM_GOOD;
    rx_frame_started = 0;
    void'(response_due.pop_front());
    void'(response_nak.pop_front());
    void'(response_session.pop_front());
    void'(response_n.pop_front());
    void'(response_form.pop_front());
    void'(response_force.pop_front());

    if (form == FORM_BAD_CRC)
      crc = crc ^ 32'h0000_0100;
    rx_beat_data.push_back(beat0);
    rx_beat_keep.push_back(form == FORM_KEEP0 ? 8'h0F : 8'hFF);
    rx_beat_last.push_back(form == FORM_ONE_BEAT);
    if (form == FORM_ONE_BEAT)
      return;
    for (int i = 0; i < (form == FORM_THREE_BEAT ? 1 : form == FORM_FOUR_BEAT ? 2 : 0); i++) begin
      rx_beat_data.push_back({32'd0, crc});
      rx_beat_keep.push_back(i == 0 ? 8'hFF : 8'h0F);
      rx_beat_last.push_back(0);
    end
    rx_beat_data.push_back({32'd0, crc});
    rx_beat_keep.push_back(form == FORM_KEEP1 ? 8'hFF : 8'h0F);
    rx_beat_last.push_back(1);
  endfunction

  always @(negedge clk_net) begin
    if (rx_tvalid === 1'b1 && rx_fired) begin
      void'(rx_beat_data.pop_front());
      void'(rx_beat_keep.pop_front());
      void'(rx_beat_last.pop_front());
    end
    if (rx_beat_data.size() == 0 && response_due.size() > 0
        && (response_force[0] || !replica_hold) && response_due[0] <= $realtime)
      load_response();
    if (rx_beat_data.size() > 0) begin
      rx_tvalid = 1;
      rx_tdata = rx_beat_data[0];
      rx_tkeep = rx_beat_keep[0];
      rx_tlast = rx_beat_last[0];
    end else begin
      rx_tvalid = 0;
      rx_tdata = {$urandom, $urandom};
      rx_tkeep = 8'($urandom);
      rx_tlast = 1'($urandom);
    end
  end

  always @(posedge clk_net) begin
    rx_fired = rx_tvalid === 1'b1 && rx_tready === 1'b1;
    if (rst_net_n !== 1'b1 && rx_frame_started)
      rx_frame_broken = 1;
    if (rx_fired) begin
      if (!rx_frame_started) begin
        rx_frame_started = 1;
        rx_frame_broken = 0;
        if (first_rx_pending) begin
          first_rx_pending = 0;
          first_rx_index = net_since_release;
        end
      end
      if (rx_beat_data.size() == 1) begin
        rx_frames_sent++;
        if (rx_frame_good && !rx_frame_broken
            && model.ack_event(rx_frame_nak, rx_frame_session, rx_frame_n))
          rx_frames_accepted++;
      end
    end
  end

  // ------------------------------------------------------------------
  // MAC TX

  int       tx_ready_mode = 0;
  int       tx_low_percent = 20;
  logic [255:0] frame_data [$];
  logic [31:0]  frame_keep [$];
  bit       tx_in_frame = 0;
  bit       tx_stalled = 0;
  logic [255:0] tx_data_held;
  logic [31:0]  tx_keep_held;
  logic     tx_last_held;
  bit       tx_valid_held = 0;
  bit       tx_ready_held = 0;
  int       capture_beats = 0;
  bit       tx_frame_flush = 0;
  bit       tx_flush_armed = 0;
  int       tx_flush_until = 0;
  int       ready_since_reset = 0;
  int       frames_flushed = 0;
  int       frames_inverted = 0;
  bit       flush_overdue = 0;
  int       flush_beats = 0;
  int       flush_close_edge = 0;
  int       tx_beats_taken = 0;
  int       tx_hold_after = 0;

  // Net edge and ready count of the reset that the open cut packet answers
  // to. A second core reset keeps them, because the first one's deadline
  // still holds for the packet it closed.
  int       frame_flush_until = 0;
  int       frame_ready = 0;
  bit       cut_header_held = 0;

  // Net edge at which the beat now on tx_tdata appeared, and whether the
  // core reset still bars a new packet. The specification times the close
  // of a packet cut by a core reset from the edges where beats go onto the
  // bus, not from the transfers, because the MAC may hold a beat for long.
  int       bus_placed = 0;
  bit       tx_quiet = 0;
  int       tx_quiet_lines = 0;

  // What the model held when rst_core_n fell, for the packets it closes
  logic [15:0] closed_session = '0;
  logic [15:0] closed_next = '0;
  bit          closed_replay_first = 0;
  line_rec     closed_unsent [$];
  packet_rec   closed_packets [int];

  int       packet_start_cycle = 0;
  realtime  packet_start_time = 0;
  int       packet_cycle [$];
  int       packet_lines [$];
  realtime  packet_time [$];
  realtime  last_header_time [int];
  int       frames_seen = 0;
  bit       scheduler_stopped = 0;
  bit       first_tx_pending = 0;
  bit       first_tx_replay = 0;
  logic [15:0] first_tx_seq = '0;
  bit       timeout_check_on = 0;
  bit       short_packet_check = 1;
  int       short_check_resume = 0;
  int       timeout_units = 32;
  int       replay_gap_min = 1 << 30;
  int       replay_gap_max = 0;

  always @(negedge clk_net) begin
    short_packet_check = tx_ready_mode == 0 && net_since_release > 2000 && net_cycle > short_check_resume;
    case (tx_ready_mode)
      0: tx_tready = 1;
      1: tx_tready = tx_tready ? $urandom_range(0, 99) >= tx_low_percent : $urandom_range(0, 99) < 50;
      3: tx_tready = tx_beats_taken < tx_hold_after;
      default: tx_tready = 0;
    endcase
  end

  function automatic void tx_frame_done();
    int beats;
    logic [255:0] header;
    logic [255:0] trailer;
    logic [31:0] crc;
    packet_rec packet;
    line_rec waiting;
    string message;
    int count;

    beats = frame_data.size();
    header = frame_data[0];
    trailer = frame_data[beats - 1];
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < beats - 1; i++)
      crc = crc32_word(crc, frame_data[i], 32);
    crc = ~crc;
    frames_seen++;

    for (int i = 0; i < beats - 1; i++)
      if (frame_keep[i] !== 32'hFFFF_FFFF)
        error($sformatf("tx_tkeep 0x%h on beat %0d of a packet", frame_keep[i], i));
    if (frame_keep[beats - 1] !== 32'h0000_000F)
      error($sformatf("tx_tkeep 0x%h on the trailer beat", frame_keep[beats - 1]));
    if (trailer[255:32] !== '0)
      error("trailer beat carries data above the CRC");

    // Packet met by a core reset. Its trailer carries the good CRC if it
    // was on the bus when rst_core_n fell, the inverse if it went onto the
    // bus more than 4 net cycles later, and either in between.
    if (tx_frame_flush) begin
      check_closed_frame(beats);
      frames_flushed++;
      flush_beats = beats;
      flush_close_edge = frame_ready;
      if (trailer[31:0] === ~crc)
        frames_inverted++;
      if (bus_placed > frame_flush_until && trailer[31:0] !== ~crc)
        error($sformatf("packet cut by a core reset ends %0d net cycles after it with CRC 0x%h, inverse of the CRC is 0x%h",
                        bus_placed - (frame_flush_until - 4), trailer[31:0], ~crc));
      else if (bus_placed <= frame_flush_until - 4 && trailer[31:0] !== crc)
        error($sformatf("trailer on the bus at a core reset changed its CRC to 0x%h, the CRC is 0x%h",
                        trailer[31:0], crc));
      else if (trailer[31:0] !== crc && trailer[31:0] !== ~crc)
        error($sformatf("packet cut by a core reset ends with CRC 0x%h, inverse of the CRC is 0x%h",
                        trailer[31:0], ~crc));
      tx_frame_flush = 0;
      return;
    end

    if (trailer[31:0] !== crc) begin
      error($sformatf("packet CRC 0x%h, computed 0x%h (%0d beats)", trailer[31:0], crc, beats));
      return;
    end
    if (scheduler_stopped)
      error("packet sent after the scheduler stopped");

    packet = new;
    packet.session = header[15:0];
    packet.seq = header[31:16];
    count = int'(header[34:32]);
    packet.count = count;
    packet.replay = header[39];
    if (header[38:35] !== '0 || header[63:40] !== '0)
      error($sformatf("header reserved bits set: byte 4 0x%h, bytes 5-7 0x%h", header[39:32], header[63:40]));
    if (beats != 2 + 2 * count) begin
      error($sformatf("packet %0d has %0d beats for %0d lines", packet.seq, beats, count));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      logic [47:0] descriptor;
      descriptor = header[64 + 48 * k +: 48];
      if (k >= count) begin
        if (descriptor !== '0)
          error($sformatf("packet %0d descriptor %0d of an absent line is 0x%h", packet.seq, k, descriptor));
        continue;
      end
      if (descriptor[47:46] !== '0)
        error($sformatf("packet %0d descriptor %0d has bits 47:46 set", packet.seq, k));
      packet.addr[k] = descriptor[41:0];
      packet.region[k] = descriptor[45:42];
      packet.data[k] = {frame_data[2 + 2 * k], frame_data[1 + 2 * k]};
    end

    if (first_tx_pending) begin
      first_tx_pending = 0;
      first_tx_replay = packet.replay;
      first_tx_seq = packet.seq;
    end

    // replay spacing after a timeout
    if (packet.replay && timeout_check_on && last_header_time.exists(int'(packet.seq))) begin
      int gap;
      gap = $rtoi((packet_start_time - last_header_time[int'(packet.seq)]) / core_period);
      if (gap < replay_gap_min)
        replay_gap_min = gap;
      if (gap > replay_gap_max)
        replay_gap_max = gap;
      if (gap < (timeout_units - 1) * 64 - 8 || gap > (timeout_units + 2) * 64 + 16)
        error($sformatf("replay of packet %0d follows its previous header by %0d core cycles, TIMEOUT is %0d",
                        packet.seq, gap, timeout_units));
    end
    last_header_time[int'(packet.seq)] = packet_start_time;

    message = model.tx_packet(packet);
    if (message != "") begin
      error(message);
      return;
    end

    // A short packet is legal only if no other line could have joined it.
    // With the MAC always ready a packet waits at most three packets behind
    // the crossing, so a line captured 150 ns before the header was visible
    // when the packet was formed.
    waiting = model.first_unsent();
    if (short_packet_check && !packet.replay && count < 4 && waiting != null
        && packet_start_time - waiting.accepted_at > 150.0)
      error($sformatf("packet %0d carries %0d lines while line 0x%h, captured %0.1f ns earlier, was waiting",
                      packet.seq, count, waiting.addr, packet_start_time - waiting.accepted_at));
    packet_cycle.push_back(packet_start_cycle);
    packet_lines.push_back(packet.replay && packet.sends == 0 ? 0 : (packet.sends == 1 ? count : 0));
    packet_time.push_back(packet_start_time);
    replica_receive(packet);
  endfunction

  // A packet met by a core reset still starts with a header of the session
  // held before the reset, and the beats before its trailer are those of the
  // lines the header names, in order
  function automatic void check_closed_frame(int beats);
    logic [255:0] header;
    logic [15:0]  seq;
    logic [47:0]  descriptor;
    logic [511:0] data [4];
    packet_rec    old;
    bit           replay;
    int           count;

    if (beats < 2) begin
      error($sformatf("frame cut by a core reset is %0d beat with tx_tlast and no header, tx_tdata[31:0] 0x%h",
                      beats, frame_data[0][31:0]));
      return;
    end
    header = frame_data[0];
    seq = header[31:16];
    count = int'(header[34:32]);
    replay = header[39];
    if (header[15:0] !== closed_session)
      error($sformatf("packet %0d cut by a core reset carries session 0x%h, CTRL held 0x%h",
                      seq, header[15:0], closed_session));
    if (header[38:35] !== '0 || header[63:40] !== '0)
      error($sformatf("packet %0d cut by a core reset has reserved header bits set: byte 4 0x%h, bytes 5-7 0x%h",
                      seq, header[39:32], header[63:40]));
    if (count < 1 || count > 4 || beats > 2 + 2 * count) begin
      error($sformatf("packet %0d cut by a core reset has %0d beats and line count %0d", seq, beats, count));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      descriptor = header[64 + 48 * k +: 48];
      if (k >= count && descriptor !== '0)
        error($sformatf("packet %0d cut by a core reset: descriptor %0d of an absent line is 0x%h",
                        seq, k, descriptor));
      if (k < count && descriptor[47:46] !== '0)
        error($sformatf("packet %0d cut by a core reset: descriptor %0d has bits 47:46 set", seq, k));
    end

    // the lines it names
    if (seq == closed_next && (!replay || closed_replay_first)) begin
      if (count > closed_unsent.size()) begin
        error($sformatf("packet %0d cut by a core reset carries %0d lines, %0d were unsent at the reset",
                        seq, count, closed_unsent.size()));
        return;
      end
      for (int k = 0; k < count; k++) begin
        descriptor = header[64 + 48 * k +: 48];
        if (descriptor[41:0] !== closed_unsent[0].addr || descriptor[45:42] !== closed_unsent[0].region)
          error($sformatf("packet %0d cut by a core reset: line %0d is 0x%h of region %0d, expected 0x%h of region %0d",
                          seq, k, descriptor[41:0], descriptor[45:42], closed_unsent[0].addr,
                          closed_unsent[0].region));
        data[k] = closed_unsent.pop_front().data;
      end
      closed_next++;
    end else if (replay && closed_packets.exists(int'(seq))) begin
      old = closed_packets[int'(seq)];
      if (old.count != count) begin
        error($sformatf("replay of packet %0d cut by a core reset has %0d lines, first sent with %0d",
                        seq, count, old.count));
        return;
      end
      for (int k = 0; k < count; k++) begin
        descriptor = header[64 + 48 * k +: 48];
        if (descriptor[41:0] !== old.addr[k] || descriptor[45:42] !== old.region[k])
          error($sformatf("replay of packet %0d cut by a core reset differs from the first send in line %0d",
                          seq, k));
        data[k] = old.data[k];
      end
    end else begin
      error($sformatf("packet %0d (replay flag %0d) cut by a core reset is neither the next new packet (%0d) nor one sent before",
                      seq, replay, closed_next));
      return;
    end
    for (int i = 1; i < beats - 1; i++)
      if (frame_data[i] !== data[(i - 1) / 2][256 * ((i - 1) % 2) +: 256])
        error($sformatf("beat %0d of packet %0d cut by a core reset differs from its line", i, seq));
  endfunction

  function automatic void take_beat(logic [255:0] data, logic [31:0] keep, logic last);
    if (!tx_in_frame) begin
      packet_start_cycle = net_cycle;
      packet_start_time = $realtime;
      tx_frame_flush = tx_flush_armed && bus_placed <= tx_flush_until;
      if (!cut_header_held) begin
        frame_flush_until = tx_flush_until;
        frame_ready = ready_since_reset;
      end
      cut_header_held = 0;
      flush_overdue = 0;
    end
    frame_data.push_back(data);
    frame_keep.push_back(keep);
    tx_in_frame = 1;
    if (last === 1'b1) begin
      tx_in_frame = 0;
      tx_frame_done();
      frame_data.delete();
      frame_keep.delete();
    end
  endfunction

  // net cycles with no beat while lines wait, and how many were waiting
  int       idle_cycle [$];
  int       idle_unsent [$];

  always @(posedge clk_net) begin
    net_cycle++;
    if (rst_net_n !== 1'b1)
      net_since_release = 0;
    else if (net_since_release < 1000000)
      net_since_release++;

    // no transfer while the net domain is in reset
    if (checks_on && (rst_net_n !== 1'b1 || net_since_release <= 1)) begin
      if (tx_tvalid !== 1'b0)
        error($sformatf("tx_tvalid is %b while the net domain is in reset", tx_tvalid));
      if (rx_tready !== 1'b0)
        error($sformatf("rx_tready is %b while the net domain is in reset", rx_tready));
    end
    if (checks_on && rst_net_n === 1'b1 && net_since_release >= 4 && rx_tready !== 1'b1)
      error($sformatf("rx_tready is %b with the net domain out of reset", rx_tready));

    if (rst_net_n !== 1'b1) begin
      frame_data.delete();
      frame_keep.delete();
      tx_in_frame = 0;
      tx_stalled = 0;
      tx_valid_held = 0;
      tx_frame_flush = 0;
      cut_header_held = 0;
    end else if (checks_on) begin
      if (tx_stalled && (tx_tvalid !== 1'b1 || tx_tdata !== tx_data_held || tx_tkeep !== tx_keep_held
                         || tx_tlast !== tx_last_held))
        error("TX beat changed or withdrawn while tx_tready was low");
      if (tx_in_frame && tx_tvalid !== 1'b1 && !capture_window)
        error("tx_tvalid low inside a packet");
      if (tx_tvalid === 1'b1 && $isunknown({tx_tdata, tx_tkeep, tx_tlast}))
        error("TX beat has unknown bits");
      if (tx_tvalid !== 1'b0 && tx_tvalid !== 1'b1 && net_since_release > 4)
        error("tx_tvalid is unknown");

      // Beats placed after the first 4 net cycles of a core reset may only
      // finish a packet already started, until new lines are captured
      if (tx_quiet && model.lines_captured != tx_quiet_lines)
        tx_quiet = 0;
      if (tx_tvalid === 1'b1 && (!tx_valid_held || tx_ready_held) && !capture_window) begin
        bus_placed = net_cycle - 1;
        if (!tx_in_frame && tx_quiet && bus_placed > tx_flush_until) begin
          error($sformatf("packet starts %0d net cycles after a core reset, before new lines were captured",
                          bus_placed - (tx_flush_until - 4)));
          tx_quiet = 0;
        end
      end
      if (tx_tready === 1'b1) begin
        ready_since_reset++;
        frame_ready++;
      end

      // In a capture window the outputs move only on the pulses that the OCC
      // lets through, so a change marks the beat before it as taken.
      if (capture_window) begin
        if (tx_valid_held && tx_ready_held
            && {tx_tvalid, tx_tdata, tx_tkeep, tx_tlast} !== {1'b1, tx_data_held, tx_keep_held, tx_last_held}) begin
          capture_beats++;
          take_beat(tx_data_held, tx_keep_held, tx_last_held);
        end
      end else if (tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
        tx_beats_taken++;
        take_beat(tx_tdata, tx_tkeep, tx_tlast);
      end
      if (tx_in_frame && tx_frame_flush && !flush_overdue && frame_ready >= 8) begin
        error($sformatf("packet cut by a core reset still open after %0d net cycles with tx_tready high",
                        frame_ready));
        flush_overdue = 1;
      end
      if (!capture_window && !tx_in_frame && tx_tvalid !== 1'b1) begin
        idle_cycle.push_back(net_cycle);
        idle_unsent.push_back(model.unsent);
      end
      tx_stalled = tx_tvalid === 1'b1 && tx_tready !== 1'b1 && !capture_window;
      tx_valid_held = tx_tvalid === 1'b1;
      tx_ready_held = tx_tready === 1'b1;
      tx_data_held = tx_tdata;
      tx_keep_held = tx_tkeep;
      tx_last_held = tx_tlast;
    end
  end

  // ------------------------------------------------------------------
  // Resets

  // Reset edges fall inside the clock period, away from the edges
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period * 0.37);
    drop_core_reset();
  endtask

  // A packet still open from an earlier core reset keeps that reset's record
  // and deadline. So does its header while the MAC still holds it.
  task automatic drop_core_reset();
    rst_core_n = 0;
    if (!tx_in_frame && tx_valid_held && tx_flush_armed && bus_placed <= tx_flush_until)
      cut_header_held = 1;
    if (!(tx_in_frame && tx_frame_flush) && !cut_header_held) begin
      closed_session = model.session();
      closed_next = model.next_packet;
      closed_replay_first = model.replay_first_allowed;
      closed_unsent.delete();
      for (int i = model.lines.size() - model.unsent; i < model.lines.size(); i++)
        closed_unsent.push_back(model.lines[i]);
      closed_packets = model.packets;
      frame_flush_until = net_cycle + 4;
      frame_ready = 0;
      flush_overdue = 0;
    end
    model.core_reset();
    restart_freed_history();
    ready_rule_holdoff = 300;
    producer_on = 0;
    tx_flush_armed = 1;
    tx_flush_until = net_cycle + 4;
    ready_since_reset = 0;
    tx_quiet = 1;
    tx_quiet_lines = model.lines_captured;
    if (tx_in_frame)
      tx_frame_flush = 1;
    #0.01;
    if (sn_ready !== 1'b0 || cm_valid !== 1'b0)
      error("sn_ready or cm_valid did not fall with rst_core_n");
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(core_period * 0.61);
    rst_core_n = 1;
  endtask

  task automatic assert_net_reset();
    @(posedge clk_net);
    #(NET_PERIOD * 0.42);
    rst_net_n = 0;
    model.net_reset();
    #0.01;
    if (tx_tvalid !== 1'b0 || rx_tready !== 1'b0)
      error("tx_tvalid or rx_tready did not fall with rst_net_n");
  endtask

  task automatic release_net_reset();
    @(posedge clk_net);
    #(NET_PERIOD * 0.55);
    model.replay_first_allowed = 1;
    rst_net_n = 1;
  endtask

  task automatic assert_cfg_reset();
    @(posedge clk_cfg);
    #(CFG_PERIOD * 0.3);
    rst_cfg_n = 0;
    #0.01;
    if (ring_out_valid !== 1'b0)
      error("ring_out_valid did not fall with rst_cfg_n");
  endtask

  task automatic release_cfg_reset();
    @(posedge clk_cfg);
    #(CFG_PERIOD * 0.6);
    rst_cfg_n = 1;
  endtask

  // ------------------------------------------------------------------
  // Register access through the ring

  // One process serves every register access, so the ring access is expanded
  // once. Tasks that wait are expanded at each call, and a bench that called
  // the access directly from every test became too large to compile.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ  = 1;
  localparam int ACCESS_PEEK  = 2;
  localparam int ACCESS_RAW_READ  = 3;
  localparam int ACCESS_RAW_WRITE = 4;

  int          access_mode [$];
  logic [15:0] access_addr [$];
  logic [31:0] access_data [$];
  int          accesses_posted = 0;
  int          accesses_done = 0;
  logic [1:0]  access_result = '0;
  logic [31:0] access_value = '0;

  initial begin : register_server
    int mode;
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0] result;
    logic [1:0] expected_result;
    logic [31:0] value;
    logic [31:0] expected;
    string       message;
    forever begin
      @(posedge clk_cfg);
      while (access_mode.size() > 0) begin
        mode = access_mode.pop_front();
        addr = access_addr.pop_front();
        data = access_data.pop_front();
        u_ring.access(mode == ACCESS_WRITE || mode == ACCESS_RAW_WRITE, addr, data, result, value);
        if (result != 2'd3 && mode == ACCESS_WRITE) begin
          expected_result = model.reg_write(addr, data);
          if (result !== expected_result)
            error($sformatf("write 0x%h to register 0x%h: result %0d, expected %0d",
                            data, addr, result, expected_result));
        end
        if (result != 2'd3 && mode == ACCESS_READ) begin
          expected_result = model.reg_read(addr, expected);
          if (addr == {8'd0, ADDR_REPLAYS} && result === RESULT_OK && expected_result == RESULT_OK) begin
            message = model.replays_check(value);
            if (message != "")
              error(message);
          end else if (result !== expected_result || value !== expected) begin
            error($sformatf("read of register 0x%h: 0x%h result %0d, expected 0x%h result %0d",
                            addr, value, result, expected, expected_result));
          end
        end
        access_result = result;
        access_value = value;
        accesses_done++;
      end
    end
  end

  task automatic post_access(input int mode, input logic [15:0] addr, input logic [31:0] data);
    int ticket;
    ticket = accesses_posted;
    accesses_posted++;
    access_mode.push_back(mode);
    access_addr.push_back(addr);
    access_data.push_back(data);
    while (accesses_done <= ticket)
      @(posedge clk_cfg);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    post_access(ACCESS_WRITE, addr, data);
  endtask

  // A write whose result the test states, as a check of the test itself
  task automatic reg_write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] result);
    if (model.predict_write(addr, data) !== result)
      error($sformatf("test expects result %0d from writing 0x%h to 0x%h, the model disagrees",
                      result, data, addr));
    post_access(ACCESS_WRITE, addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    post_access(ACCESS_PEEK, addr, 32'd0);
    value = access_value;
  endtask

  task automatic reg_check(input logic [15:0] addr);
    post_access(ACCESS_READ, addr, 32'd0);
  endtask

  task automatic set_region(input int region, input logic [41:0] base, input logic [41:0] limit,
                            input logic [44:0] commit);
    reg_write(region_addr(region, FIELD_BASE_LO), base[31:0]);
    if (model.base[region][41:32] != base[41:32])
      reg_write(region_addr(region, FIELD_BASE_HI), {22'd0, base[41:32]});
    reg_write(region_addr(region, FIELD_LIMIT_LO), limit[31:0]);
    if (model.limit[region][41:32] != limit[41:32])
      reg_write(region_addr(region, FIELD_LIMIT_HI), {22'd0, limit[41:32]});
    reg_write(region_addr(region, FIELD_COMMIT_LO), commit[31:0]);
    if (model.commit_word[region][44:32] != commit[44:32])
      reg_write(region_addr(region, FIELD_COMMIT_HI), {19'd0, commit[44:32]});
  endtask

  task automatic enable_region(input int region);
    reg_write_expect(region_addr(region, FIELD_RCTRL), 32'd1, RESULT_OK);
  endtask

  task automatic enable_engine(input logic [15:0] session);
    reg_write({8'd0, ADDR_CTRL}, {session, 16'd1});
  endtask

  // Regions used by most runs: a low one, one above 2^32 lines, and one
  // whose commit line lies in its own range
  task automatic standard_regions(input int count);
    set_region(0, 42'h000_0001_0000, 42'h000_0001_4000, {42'h000_0000_F000, 3'd3});
    enable_region(0);
    if (count > 1) begin
      set_region(1, 42'h155_0000_0000, 42'h155_0000_4000, {42'h155_0000_8000, 3'd6});
      enable_region(1);
    end
    if (count > 2) begin
      set_region(2, 42'h000_0040_0000, 42'h000_0040_1000, {42'h000_0040_0800, 3'd0});
      enable_region(2);
    end
    for (int r = 0; r < count; r++)
      log_next[r] = model.base[r];
  endtask

  // ------------------------------------------------------------------
  // Traffic

  function automatic logic [511:0] line_data(logic [41:0] addr);
    if (producer_cheap_data)
      return {16{addr[31:0] ^ 32'h5EED_0000}};
    return random_line();
  endfunction

  function automatic logic [41:0] advance_log(int region);
    logic [41:0] addr;
    addr = log_next[region];
    log_next[region] = addr + 1;
    if (log_next[region] >= model.limit[region])
      log_next[region] = model.base[region];
    return addr;
  endfunction

  function automatic void push_lines(int region, int count, int burst);
    for (int i = 0; i < count; i++) begin
      logic [41:0] addr;
      addr = advance_log(region);
      push_item(addr, line_data(addr), burst);
    end
  endfunction

  function automatic void push_commit(int region);
    push_item(model.commit_word[region][44:3], random_line(), ITEM_SINGLE);
  endfunction

  function automatic void push_noise();
    push_item(NOISE_BASE | 42'($urandom), random_line(), ITEM_SINGLE);
  endfunction

  task automatic producer();
    forever begin
      int region;
      int count;
      @(posedge clk_core);
      if (!producer_on || producer_lines_left <= 0 || producer_regions.size() == 0)
        continue;
      if (item_kind.size() > 2)
        continue;
      if (model.lines.size() + queued_lines + producer_burst_max > producer_admit)
        continue;

      region = producer_regions[$urandom_range(0, producer_regions.size() - 1)];
      count = $urandom_range(producer_burst_min, producer_burst_max);
      if (count > producer_lines_left)
        count = producer_lines_left;
      push_lines(region, count, bursts_issued);
      bursts_issued++;
      producer_lines_left -= count;
      region_bursts[region]++;
      if (producer_commit_every > 0 && region_bursts[region] % producer_commit_every == 0)
        push_commit(region);
      if ($urandom_range(0, 99) < producer_noise)
        push_noise();
      if ($urandom_range(0, 99) < producer_withdraw)
        push_item(log_next[region], random_line(), ITEM_WITHDRAW);
      push_idle($urandom_range(producer_gap_min, producer_gap_max));
    end
  endtask

  task automatic run_traffic(input int lines);
    real limit_ns;
    realtime give_up;
    limit_ns = 10_000.0 + 20.0 * lines;
    give_up = $realtime + limit_ns;
    producer_lines_left = lines;
    producer_on = 1;
    while (producer_lines_left > 0 || item_kind.size() > 0) begin
      @(posedge clk_core);
      if ($realtime > give_up) begin
        error($sformatf("traffic of %0d lines: %0d not yet offered and %0d queued after %0.0f ns, %0d lines buffered, packets %0d to %0d unacknowledged",
                        lines, producer_lines_left, queued_lines, limit_ns,
                        model.lines.size(), model.base_packet, model.next_packet));
        producer_lines_left = 0;
        break;
      end
    end
    producer_on = 0;
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  function automatic real core_ns(real cycles);
    return cycles * core_period;
  endfunction

  // A replay's header reaches the MAC about 6 core and 4 net cycles after
  // the scheduler counts it
  function automatic real replay_lag_ns();
    return core_ns(6.0) + 4.0 * NET_PERIOD;
  endfunction

  // Longest wait for a timeout replay from any point after the packet's last
  // send: the send's tick, TIMEOUT + 1 ticks of 64 core cycles, and the
  // replay's way to the MAC
  function automatic real timeout_wait_ns();
    return core_ns(real'((timeout_units + 2) * 64)) + replay_lag_ns();
  endfunction

  task automatic wait_snoop_idle();
    wait (item_kind.size() == 0);
    wait_core(8);
  endtask

  // Wait until every line is acknowledged and every commit released
  task automatic drain(input real limit_ns);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (item_kind.size() > 0 || !model.idle() || response_due.size() > 0 || rx_beat_data.size() > 0) begin
      @(posedge clk_core);
      if ($realtime > give_up) begin
        error($sformatf("not drained after %0.0f ns: %0d lines buffered (%0d unsent), %0d commits held, packets %0d to %0d unacknowledged",
                        limit_ns, model.lines.size(), model.unsent, model.commits.size(),
                        model.base_packet, model.next_packet));
        return;
      end
    end
    wait_ns(200);
  endtask

  task automatic check_quiet_registers();
    reg_check({8'd0, ADDR_LEVEL});
    reg_check({8'd0, ADDR_STATUS});
    reg_check({8'd0, ADDR_CTRL});
    reg_check({8'd0, ADDR_REPLAYS});
    for (int r = 0; r < model.n_regions; r++)
      if (model.region_on[r] || model.next_seq[r] != 0)
        reg_check(region_addr(r, FIELD_RSTAT));
  endtask

  // ------------------------------------------------------------------
  // Figures

  function automatic real tx_figure(int first, int last);
    int lines;
    lines = 0;
    if (last <= first || last >= packet_cycle.size())
      return 0.0;
    for (int i = first; i < last; i++)
      lines += packet_lines[i];
    return 10.0 * real'(lines) / real'(packet_cycle[last] - packet_cycle[first]);
  endfunction

  // Idle beats and short packets in a window, with the lines that were waiting
  function automatic void report_idle(int from_cycle, int to_cycle, int first_packet, int last_packet);
    int idle;
    int idle_waiting;
    int short_packets;
    int histogram [5];
    idle = 0;
    idle_waiting = 0;
    short_packets = 0;
    for (int i = 0; i < 5; i++)
      histogram[i] = 0;
    foreach (idle_cycle[i]) begin
      if (idle_cycle[i] < from_cycle || idle_cycle[i] >= to_cycle)
        continue;
      idle++;
      if (idle_unsent[i] >= 24)
        idle_waiting++;
    end
    for (int i = first_packet; i < last_packet; i++) begin
      histogram[packet_lines[i]]++;
      if (packet_lines[i] < 4)
        short_packets++;
    end
    info($sformatf("window: %0d idle net cycles, %0d of them with 24 or more captured lines unsent; packets of 0 to 4 lines: %0d %0d %0d %0d %0d",
                   idle, idle_waiting, histogram[0], histogram[1], histogram[2], histogram[3], histogram[4]));
  endfunction

  // Bursts offered with fewer free slots than their lines plus 8 may meet flow
  // control, and are left out.
  int bursts_counted = 0;

  function automatic real capture_figure(int first, int last);
    int lines;
    int cycles;
    lines = 0;
    cycles = 0;
    bursts_counted = 0;
    for (int b = first; b < last; b++) begin
      if (!burst_done.exists(b) || !burst_offered.exists(b) || burst_room[b] < burst_lines[b] + 8)
        continue;
      bursts_counted++;
      lines += burst_lines[b];
      cycles += burst_done[b] - burst_offered[b] + 1;
    end
    return cycles == 0 ? 0.0 : real'(lines) / real'(cycles);
  endfunction

  // ------------------------------------------------------------------
  // Start of every run

  // The bench's own encoders against the worked examples of the interface specification
  task automatic self_test();
    logic [255:0] header;
    logic [31:0] crc;
    string digits;
    digits = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++)
      crc = crc32_byte(crc, digits[i]);
    if (~crc !== 32'hCBF4_3926)
      error($sformatf("bench CRC of \"123456789\" is 0x%h", ~crc));

    header = '0;
    header[63:0] = {24'd0, 8'h01, 16'd7, 16'h1234};
    header[64 +: 48] = {2'b00, 4'd3, 42'h12_3456};
    crc = crc32_word(32'hFFFF_FFFF, header, 32);
    for (int i = 0; i < 64; i++)
      crc = crc32_byte(crc, 8'(i));
    if (~crc !== 32'h4771_EDE6)
      error($sformatf("bench CRC of the one-line example packet is 0x%h", ~crc));
    if (crc32_ack(64'h0000_0000_0005_1234) !== 32'hC429_9EBA)
      error("bench CRC of the ACK(5) example is wrong");
  endtask

  task automatic start_bench();
    logic [31:0] id;
    self_test();
    model.core_period = core_period;
    rst_core_n = 0;
    rst_net_n = 0;
    rst_cfg_n = 0;
    tx_tready = 1;
    wait_ns(40);
    checks_on = 1;
    u_ring.checks_on = 1;
    release_cfg_reset();
    release_net_reset();
    model.replay_first_allowed = 0;
    release_core_reset();
    while (core_since_release < 70)
      @(posedge clk_core);
    wait_cfg(2);

    reg_read({8'd0, ADDR_ID}, id);
    if (id[31:8] !== {16'h4C52, ID_VERSION} || id[7:0] < 4 || id[7:0] > 16)
      error($sformatf("ID reads 0x%h", id));
    else
      model.n_regions = int'(id[7:0]);
    info($sformatf("ID 0x%h, %0d regions", id, model.n_regions));
    reg_check({8'd0, ADDR_ID});
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Waits with a limit; each reports what it waited for
  task automatic wait_packets(input int target, input real limit_ns, input string what);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (model.packets_new < target) begin
      @(posedge clk_net);
      if ($realtime > give_up) begin
        error($sformatf("%s: %0d new packets after %0.0f ns, expected %0d", what, model.packets_new,
                        limit_ns, target));
        return;
      end
    end
  endtask

  task automatic wait_releases(input int target, input real limit_ns, input string what);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (cm_released < target) begin
      @(posedge clk_core);
      if ($realtime > give_up) begin
        error($sformatf("%s: %0d commits released after %0.0f ns, expected %0d", what, cm_released,
                        limit_ns, target));
        return;
      end
    end
  endtask

  task automatic wait_items();
    while (item_kind.size() > 0)
      @(posedge clk_core);
    wait_core(8);
  endtask

  task automatic wait_tx_inside_packet();
    while (!(tx_in_frame && frame_data.size() >= 2))
      @(posedge clk_net);
  endtask

  // ------------------------------------------------------------------
  // workload and ack1000: sustained traffic and the throughput figures

  task automatic test_workload(input real latency_min, input real latency_max, input string suffix);
    int first_packet;
    int last_packet;
    real tx_rate;
    real capture_rate;

    standard_regions(3);
    enable_engine(16'h5A17);
    replica_latency_min = latency_min;
    replica_latency_max = latency_max;
    producer_regions = '{0, 1, 2};
    producer_burst_min = 16;
    producer_burst_max = 16;
    producer_gap_min = 16;
    producer_gap_max = 28;
    producer_commit_every = 4;
    producer_noise = 30;
    producer_admit = BUFFER_LINES;
    ready_rule_on = 1;
    fork
      run_traffic(2560);
      refuse_timeouts_in_traffic();
    join
    drain(20_000);
    check_quiet_registers();
    if (model.packets_replayed != 0)
      error($sformatf("%0d packets replayed with no loss", model.packets_replayed));

    // Window: from the 48th packet on the port to the 48th before the last,
    // where the producer keeps the stream busy. Bursts: all but the first
    // and last four.
    first_packet = 48;
    last_packet = packet_cycle.size() - 48;
    tx_rate = tx_figure(first_packet, last_packet);
    capture_rate = capture_figure(4, bursts_issued - 4);
    info($sformatf("TX window packets %0d to %0d (%0.1f to %0.1f ns), capture over %0d of bursts 4 to %0d",
                   first_packet, last_packet, packet_time[first_packet], packet_time[last_packet],
                   bursts_counted, bursts_issued - 4));
    report_idle(packet_cycle[first_packet], packet_cycle[last_packet], first_packet, last_packet);
    refusals_in_window(packet_time[first_packet], packet_time[last_packet]);
    $display("FIGURE tx_lines_per_10_cycles%s %0.3f", suffix, tx_rate);
    $display("FIGURE capture_lines_per_cycle%s %0.3f", suffix, capture_rate);
    if (suffix == "") begin
      $display("FIGURE workload_window_start_ns %0.1f", packet_time[first_packet]);
      $display("FIGURE workload_window_end_ns %0.1f", packet_time[last_packet]);
      if (tx_rate < 4.0)
        error($sformatf("TX rate %0.3f lines per 10 net cycles, below 4.0", tx_rate));
      if (capture_rate < 1.0)
        error($sformatf("capture rate %0.3f lines per core cycle in 16-line bursts, below 1.0", capture_rate));
    end
  endtask

  // Refused TIMEOUT writes while the stream is busy. Each must get ERROR
  // and leave TIMEOUT as it was, and the run still has to meet its figures
  // with no replay.
  realtime refusal_time [$];

  task automatic refuse_timeouts_in_traffic();
    logic [31:0] data;
    while (model.packets_new < 48 && producer_lines_left > 0)
      @(posedge clk_net);
    while (producer_lines_left > 0) begin
      data = {12'($urandom), 4'($urandom), 16'd0};
      reg_write_expect({8'd0, ADDR_TIMEOUT}, data, RESULT_ERROR);
      refusal_time.push_back($realtime);
      reg_check({8'd0, ADDR_TIMEOUT});
      reg_check({8'd0, ADDR_STATUS});
      if (refusal_time.size() % 3 == 0) begin
        reg_write({8'd0, ADDR_STATUS}, 32'h0000_0008);
        reg_check({8'd0, ADDR_STATUS});
      end
      wait_ns(200);
    end
  endtask

  function automatic void refusals_in_window(realtime from_time, realtime to_time);
    int count;
    count = 0;
    foreach (refusal_time[i])
      if (refusal_time[i] >= from_time && refusal_time[i] <= to_time)
        count++;
    info($sformatf("refused TIMEOUT writes: %0d, %0d of them inside the TX window", refusal_time.size(), count));
    if (count < 4)
      error($sformatf("only %0d refused TIMEOUT writes inside the TX window, expected at least 4", count));
  endfunction

  // ------------------------------------------------------------------
  // oneline: a single line after idle, and commit lines in their own range

  task automatic test_oneline();
    int packets_before;
    int released_before;
    realtime accepted_at;

    standard_regions(3);
    enable_engine(16'h0001);
    ready_rule_on = 1;
    replica_latency_min = 80;
    replica_latency_max = 120;

    // one line after idle, into each region in turn, with the ACK latency
    // and the idle time swept so the ACK meets the scheduler at every phase
    for (int i = 0; i < 24; i++) begin
      replica_latency_min = 60.0 + 7.3 * i;
      replica_latency_max = replica_latency_min;
      wait_ns(150.0 + 11.1 * i);
      packets_before = model.packets_new;
      push_lines(i % 3, 1, bursts_issued);
      bursts_issued++;
      wait_items();
      accepted_at = last_accept_time;
      wait_packets(packets_before + 1, 400, "one line after idle");
      if (packet_lines[packet_lines.size() - 1] != 1)
        error($sformatf("one line after idle went out in a packet of %0d lines",
                        packet_lines[packet_lines.size() - 1]));
      if (i < 3)
        info($sformatf("one line after idle: header %0.1f ns after the snoop transfer",
                       packet_time[packet_time.size() - 1] - accepted_at));
      drain(2000);
    end
    replica_latency_min = 80;
    replica_latency_max = 120;

    // two and three lines after idle
    for (int count = 2; count <= 4; count++) begin
      push_lines(0, count, bursts_issued);
      bursts_issued++;
      drain(2000);
      wait_ns(300);
    end

    // the commit line of region 2 lies in its range and waits only for earlier lines
    push_lines(2, 3, bursts_issued);
    bursts_issued++;
    drain(2000);
    replica_hold = 1;
    released_before = cm_released;
    push_commit(2);
    wait_releases(released_before + 1, 300, "commit line inside its own range, earlier lines acknowledged");

    push_lines(2, 1, bursts_issued);
    bursts_issued++;
    push_commit(2);
    wait_ns(1000);
    if (cm_released != released_before + 1)
      error("commit released before its region's earlier line was acknowledged");
    replica_hold = 0;
    wait_releases(released_before + 2, 2000, "commit after its line was acknowledged");
    drain(2000);
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // regions: range ends, commit lines, refused enables and refused writes

  task automatic refuse_enable(input int region, input logic [41:0] base, input logic [41:0] limit,
                               input logic [44:0] commit);
    set_region(region, base, limit, commit);
    reg_write_expect(region_addr(region, FIELD_RCTRL), 32'd1, RESULT_ERROR);
    reg_check(region_addr(region, FIELD_RCTRL));
    reg_check({8'd0, ADDR_STATUS});
    reg_write({8'd0, ADDR_STATUS}, 32'd1);
  endtask

  task automatic read_back_regions();
    for (int r = 0; r < model.n_regions; r++)
      for (int field = 0; field < 8; field++)
        reg_check(region_addr(r, field));
  endtask

  task automatic test_regions();
    int released_before;

    enable_engine(16'h0002);
    ready_rule_on = 1;
    replica_latency_min = 80;
    replica_latency_max = 120;

    set_region(0, 42'h1000, 42'h1100, {42'h5000, 3'd2});
    enable_region(0);

    // overlapping, empty and reversed ranges, and a shared commit line
    refuse_enable(1, 42'h10FF, 42'h1200, {42'h6000, 3'd0});
    refuse_enable(1, 42'h0F00, 42'h1001, {42'h6000, 3'd0});
    refuse_enable(1, 42'h0F00, 42'h1200, {42'h6000, 3'd0});
    refuse_enable(1, 42'h1010, 42'h1020, {42'h6000, 3'd0});
    refuse_enable(1, 42'h2000, 42'h2000, {42'h6000, 3'd0});
    refuse_enable(1, 42'h2001, 42'h2000, {42'h6000, 3'd0});
    refuse_enable(1, 42'h2000, 42'h2100, {42'h5000, 3'd5});

    // an adjacent range whose commit line lies in region 0's range
    set_region(1, 42'h1100, 42'h1200, {42'h1080, 3'd7});
    enable_region(1);

    // above 2^32 lines, commit line in its own range
    set_region(2, 42'h002_0000_1000, 42'h002_0000_1040, {42'h002_0000_1020, 3'd1});
    enable_region(2);
    for (int r = 0; r < 3; r++)
      log_next[r] = model.base[r];

    // writes to enabled regions
    reg_write_expect(region_addr(0, FIELD_BASE_LO), 32'h0000_0800, RESULT_ERROR);
    reg_write_expect(region_addr(1, FIELD_LIMIT_HI), 32'h0000_0001, RESULT_ERROR);
    reg_write_expect(region_addr(2, FIELD_COMMIT_HI), 32'h0000_0000, RESULT_ERROR);
    reg_write_expect(region_addr(2, FIELD_COMMIT_LO), 32'h0000_0000, RESULT_ERROR);
    reg_check({8'd0, ADDR_STATUS});
    reg_write({8'd0, ADDR_STATUS}, 32'h0000_0004);
    reg_check({8'd0, ADDR_STATUS});
    reg_write_expect(region_addr(0, FIELD_RCTRL), 32'd1, RESULT_OK);
    read_back_regions();

    // range ends
    push_item(42'h1000, random_line(), ITEM_SINGLE);
    push_item(42'h10FF, random_line(), ITEM_SINGLE);
    push_item(42'h0FFF, random_line(), ITEM_SINGLE);
    push_item(42'h1100, random_line(), ITEM_SINGLE);
    push_item(42'h11FF, random_line(), ITEM_SINGLE);
    push_item(42'h1200, random_line(), ITEM_SINGLE);
    push_item(42'h002_0000_0FFF, random_line(), ITEM_SINGLE);
    push_item(42'h002_0000_1000, random_line(), ITEM_SINGLE);
    push_item(42'h002_0000_103F, random_line(), ITEM_SINGLE);
    push_item(42'h002_0000_1040, random_line(), ITEM_SINGLE);
    push_item(42'h000_0000_1000, random_line(), ITEM_SINGLE);
    drain(3000);
    check_quiet_registers();

    // region 1's commit line lies in region 0's range: captured there, held for region 1
    push_lines(1, 4, bursts_issued);
    bursts_issued++;
    drain(3000);
    replica_hold = 1;
    released_before = cm_released;
    push_commit(1);
    wait_releases(released_before + 1, 300, "commit of region 1 inside region 0, region 1 acknowledged");
    wait_ns(200);
    reg_check({8'd0, ADDR_LEVEL});

    push_lines(1, 1, bursts_issued);
    bursts_issued++;
    push_commit(1);
    wait_ns(1000);
    if (cm_released != released_before + 1)
      error("commit of region 1 released before region 1's line was acknowledged");
    replica_hold = 0;
    drain(3000);

    // region 2's commit line in its own range
    push_lines(2, 2, bursts_issued);
    bursts_issued++;
    drain(3000);
    replica_hold = 1;
    released_before = cm_released;
    push_commit(2);
    wait_releases(released_before + 1, 300, "commit line of region 2 inside its own range");
    replica_hold = 0;
    drain(3000);

    // mixed traffic over all three
    producer_regions = '{0, 1, 2};
    producer_burst_min = 1;
    producer_burst_max = 12;
    producer_gap_min = 0;
    producer_gap_max = 30;
    producer_commit_every = 2;
    run_traffic(600);
    drain(10_000);
    check_quiet_registers();
    read_back_regions();

    // enables over the whole line address
    disable_regions();
    enables_directed();
    enables_random(96);
    disable_regions();
    read_back_regions();
  endtask

  // Enables over the whole line address. The model applies the enable rule
  // of the interface specification to every RCTRL write, so the access
  // result, STATUS and RCTRL are all compared with that rule.
  int enables_tried = 0;
  int enables_refused = 0;

  task automatic try_enable(input int region);
    bit refused;
    refused = model.predict_write(region_addr(region, FIELD_RCTRL), 32'd1) == RESULT_ERROR;
    enables_tried++;
    enables_refused += refused;
    reg_write(region_addr(region, FIELD_RCTRL), 32'd1);
    reg_check({8'd0, ADDR_STATUS});
    reg_check(region_addr(region, FIELD_RCTRL));
    if (refused)
      reg_write({8'd0, ADDR_STATUS}, 32'd1);
  endtask

  task automatic disable_regions();
    for (int r = 0; r < model.n_regions; r++)
      if (model.region_on[r])
        reg_write(region_addr(r, FIELD_RCTRL), 32'd0);
  endtask

  typedef struct {
    int          region;
    logic [41:0] base;
    logic [41:0] limit;
    logic [44:0] commit;
    bit          enable;
  } enable_case_t;

  // Ranges just above 2^39 differ only below bit 39, inside the upper
  // groups of the compare. Then region 2 keeps bits 22 to 32 of its base
  // set while the other regions are compared with each other. A case with
  // region -1 disables every region.
  task automatic enables_directed();
    logic [41:0] high;
    enable_case_t cases [$];

    high = 42'd1 << 39;
    cases.push_back('{0, high, high + (42'd1 << 22), 45'h100, 1});
    cases.push_back('{1, high + (42'd1 << 21), high + (42'd1 << 23), 45'h200, 1});
    cases.push_back('{1, high - (42'd1 << 21), high + 42'd1, 45'h200, 1});
    cases.push_back('{1, high + (42'd1 << 22), high + (42'd1 << 22) + 42'd8, 45'h200, 1});
    cases.push_back('{-1, '0, '0, '0, 0});
    cases.push_back('{2, 42'h1_FFC0_0000, 42'h1_FFC0_0040, 45'h300, 0});
    cases.push_back('{3, 42'h100, 42'h200, 45'h400, 1});
    cases.push_back('{1, 42'h180, 42'h300, 45'h500, 1});
    cases.push_back('{0, 42'h0, 42'h101, 45'h600, 1});
    cases.push_back('{0, 42'h0, 42'h100, 45'h600, 1});
    cases.push_back('{2, 42'h1_FFC0_0000, 42'h1_FFC0_0040, 45'h300, 1});
    cases.push_back('{-1, '0, '0, '0, 0});

    foreach (cases[i]) begin
      if (cases[i].region < 0) begin
        disable_regions();
        continue;
      end
      set_region(cases[i].region, cases[i].base, cases[i].limit, cases[i].commit);
      if (cases[i].enable)
        try_enable(cases[i].region);
    end
  endtask

  function automatic logic [41:0] random_address();
    return {10'($urandom), $urandom};
  endfunction

  // The anchor's bits from bit `split` up, random bits below
  function automatic logic [41:0] anchored(logic [41:0] anchor, int split);
    logic [41:0] low;
    low = (split >= 42) ? '1 : ((42'd1 << split) - 42'd1);
    return (anchor & ~low) | (random_address() & low);
  endfunction

  // Settings drawn around one anchor, so that two regions first differ at
  // any bit and every group of the compare is decided both ways. Some
  // ranges are empty or reversed, and some commit words share a line with
  // another region's.
  task automatic draw_region(input int region, input logic [41:0] anchor);
    logic [41:0] base;
    logic [41:0] limit;
    logic [44:0] commit;
    int split;
    int span;
    int pick;

    split = $urandom_range(0, 42);
    base = anchored(anchor, split);
    span = (split < 3) ? split : $urandom_range(split - 3, split + 1);
    pick = $urandom_range(0, 19);
    if (pick == 0)
      limit = base;
    else if (pick == 1)
      limit = base - 42'($urandom_range(1, 4));
    else if (pick == 2)
      limit = base + 42'd1;
    else
      limit = base + (random_address() & ((span >= 42) ? '1 : ((42'd1 << span) - 42'd1))) + 42'd1;

    pick = $urandom_range(0, 9);
    if (pick == 0)
      commit = {model.commit_word[$urandom_range(0, model.n_regions - 1)][44:3], 3'($urandom)};
    else if (pick == 1)
      commit = {anchored(anchor, $urandom_range(0, 42)), 3'($urandom)};
    else
      commit = {3'($urandom), random_address(), 3'($urandom)};
    set_region(region, base, limit, commit);
  endtask

  // A refused write to an enabled region leaves the register as it was
  task automatic write_enabled_region(input int region);
    int field;
    field = $urandom_range(FIELD_BASE_LO, FIELD_COMMIT_HI);
    reg_write_expect(region_addr(region, field), $urandom, RESULT_ERROR);
    reg_check({8'd0, ADDR_STATUS});
    reg_write({8'd0, ADDR_STATUS}, 32'd4);
    reg_check(region_addr(region, field));
  endtask

  task automatic enables_random(input int trials);
    logic [41:0] anchor;
    int order [$];

    for (int trial = 0; trial < trials; trial++) begin
      anchor = random_address();
      for (int r = 0; r < model.n_regions; r++)
        if (model.region_on[r] && $urandom_range(0, 1) == 0)
          reg_write(region_addr(r, FIELD_RCTRL), 32'd0);
      for (int r = 0; r < model.n_regions; r++)
        if (!model.region_on[r] && $urandom_range(0, 2) != 0)
          draw_region(r, anchor);

      order.delete();
      for (int r = 0; r < model.n_regions; r++)
        order.push_back(r);
      order.shuffle();
      foreach (order[i])
        try_enable(order[i]);

      if ($urandom_range(0, 3) == 0) begin
        foreach (order[i]) begin
          if (model.region_on[order[i]]) begin
            write_enabled_region(order[i]);
            break;
          end
        end
      end
    end
    info($sformatf("region enables: %0d tried, %0d refused", enables_tried, enables_refused));
    if (enables_refused == 0 || enables_refused == enables_tried)
      error("the enable checks never reached both outcomes");
  endtask

  // ------------------------------------------------------------------
  // ring: every register, forwarding, a request while one is pending

  task automatic expect_burst(input logic [63:0] words, input int length, input int sent_cycle,
                              input int most_cycles, input string what);
    logic [63:0] got;
    int got_length;
    int start;
    bit timed_out;
    u_ring.next_burst(got, got_length, start, most_cycles + 20, timed_out);
    if (timed_out) begin
      error($sformatf("%s: nothing on ring_out", what));
      return;
    end
    if (got !== words || got_length != length)
      error($sformatf("%s: ring_out carries 0x%h (%0d words), expected 0x%h (%0d words)",
                      what, got, got_length, words, length));
    else if (start - sent_cycle > most_cycles || start - sent_cycle < 2)
      error($sformatf("%s: forwarded after %0d cycles", what, start - sent_cycle));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [63:0] frame;
    logic [63:0] second;
    logic [63:0] words;
    logic [1:0] result;
    int length;
    int start;
    int first_start;
    int sent;
    bit timed_out;
    bit forwarded;

    // engine and status registers
    reg_check({8'd0, ADDR_CTRL});
    reg_check({8'd0, ADDR_TIMEOUT});
    reg_check({8'd0, ADDR_LEVEL});
    reg_write({8'd0, ADDR_CTRL}, 32'hABCD_FFFE);
    reg_check({8'd0, ADDR_CTRL});
    reg_write({8'd0, ADDR_CTRL}, 32'h0000_0000);
    reg_write({8'd0, ADDR_TIMEOUT}, 32'hFFFF_FFFF);
    reg_check({8'd0, ADDR_TIMEOUT});
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
    reg_check({8'd0, ADDR_TIMEOUT});
    reg_write({8'd0, ADDR_STATUS}, 32'hFFFF_FFFF);
    reg_check({8'd0, ADDR_STATUS});
    reg_write_expect({8'd0, ADDR_ID}, 32'h0000_0000, RESULT_ERROR);
    reg_write_expect({8'd0, ADDR_LEVEL}, 32'h0000_0001, RESULT_ERROR);
    reg_check({8'd0, ADDR_ID});
    reg_check({8'd0, ADDR_REPLAYS});
    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'hFFFF_FFFF, RESULT_OK);
    reg_check({8'd0, ADDR_REPLAYS});

    // every register of every present region
    for (int r = 0; r < model.n_regions; r++) begin
      for (int field = 0; field <= FIELD_COMMIT_HI; field++)
        reg_write(region_addr(r, field), (r == 0) ? 32'hFFFF_FFFF : $urandom);
      reg_write(region_addr(r, FIELD_RCTRL), 32'hFFFF_FFFE);
      reg_write_expect(region_addr(r, FIELD_RSTAT), 32'h1234_5678, RESULT_ERROR);
      for (int field = 0; field < 8; field++)
        reg_check(region_addr(r, field));
    end
    for (int field = 0; field <= FIELD_COMMIT_HI; field++) begin
      reg_write(region_addr(0, field), 32'h0000_0000);
      reg_check(region_addr(0, field));
    end

    // absent regions, unused addresses, high address bits
    for (int r = model.n_regions; r < 16; r += 3) begin
      reg_check(region_addr(r, FIELD_BASE_LO));
      reg_check(region_addr(r, FIELD_RSTAT));
      reg_write_expect(region_addr(r, FIELD_LIMIT_LO), 32'h0000_1000, RESULT_ERROR);
    end
    reg_check(16'h0006);
    reg_check(16'h000F);
    reg_check(16'h0090);
    reg_check(16'h00FF);
    reg_write_expect(16'h0006, 32'h1, RESULT_ERROR);
    reg_write_expect(16'h00FF, 32'h1, RESULT_ERROR);
    reg_check(16'h0101);
    reg_check(16'hFF00);
    reg_write_expect(16'h0101, 32'h1, RESULT_ERROR);
    reg_write_expect(16'h8003, 32'h1, RESULT_ERROR);
    reg_check({8'd0, ADDR_TIMEOUT});

    // frames for other nodes and responses go round unchanged, two cycles late
    for (int i = 0; i < 6; i++) begin
      logic [3:0] destination;
      logic [1:0] op;
      destination = (i < 4) ? ring_node_id + 4'(1 + i) : ring_node_id;
      op = (i < 4) ? 2'(i) : 2'(2 + i - 4);
      frame = {destination, 4'($urandom), op, 2'($urandom), 4'($urandom), 16'($urandom), 32'($urandom)};
      u_ring.word0_cycle.delete();
      u_ring.send_frame(frame);
      u_ring.wait_sent();
      expect_burst(frame, 4, u_ring.word0_cycle[0], 2, "frame not for this node");
      wait_cfg(4);
    end

    // a short burst for another node is passed on as it came, one for this node is dropped
    frame = {ring_node_id + 4'd3, 4'h2, 2'd0, 2'd0, 4'h9, 16'h0001, 32'd0};
    u_ring.word0_cycle.delete();
    u_ring.send_burst(frame, 2);
    u_ring.wait_sent();
    expect_burst({frame[63:32], 32'd0}, 2, u_ring.word0_cycle[0], 2, "short burst for another node");
    frame = u_ring.request(1, 4'hE, {8'd0, ADDR_CTRL}, 32'h7777_0001);
    u_ring.send_burst(frame, 3, 8);
    u_ring.wait_sent();
    wait_cfg(40);
    if (u_ring.burst_words.size() != 0)
      error("a three-word request was answered or forwarded");
    u_ring.burst_words.delete();
    u_ring.burst_length.delete();
    u_ring.burst_start.delete();
    reg_check({8'd0, ADDR_CTRL});

    // a request while the node's earlier request is pending
    frame = u_ring.request(0, 4'h3, {8'd0, ADDR_TIMEOUT}, 32'd0);
    second = u_ring.request(0, 4'h4, {8'd0, ADDR_ID}, 32'd0);
    u_ring.word0_cycle.delete();
    u_ring.send_frame(frame);
    u_ring.send_frame(second);
    u_ring.wait_sent();
    forwarded = 0;
    first_start = 0;
    for (int i = 0; i < 2; i++) begin
      u_ring.next_burst(words, length, start, 60, timed_out);
      if (timed_out) begin
        error("two requests in a row: fewer than two frames came back");
        break;
      end
      if (words == second) begin
        forwarded = 1;
      end else if (words[51:48] == 4'h3) begin
        first_start = start;
        if (words[63:48] !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'h3} || words[31:0] !== 32'h0004_0020)
          error($sformatf("response to the first of two requests is 0x%h", words));
      end else if (words[51:48] == 4'h4) begin
        if (words[63:48] !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'h4} || words[31:0] !== {16'h4C52, ID_VERSION, 8'(model.n_regions)})
          error($sformatf("response to the second of two requests is 0x%h", words));
      end else begin
        error($sformatf("two requests in a row: unexpected frame 0x%h", words));
      end
    end
    if (!forwarded && first_start != 0 && u_ring.word0_cycle[1] + 2 < first_start)
      error("a request arriving while the first was pending was served, not forwarded");
    if (forwarded)
      info("second request while one pending: forwarded");
    else
      info("second request while one pending: served");

    // a frame for another node while the node answers
    frame = u_ring.request(0, 4'h5, {8'd0, ADDR_ID}, 32'd0);
    second = {ring_node_id + 4'd7, 4'h2, 2'd1, 2'd0, 4'h6, 16'h0042, 32'hDEAD_BEEF};
    u_ring.word0_cycle.delete();
    u_ring.send_frame(frame, 12);
    u_ring.wait_sent();
    u_ring.next_burst(words, length, start, 40, timed_out);
    sent = start;
    u_ring.word0_cycle.delete();
    u_ring.send_frame(second, 4);
    u_ring.wait_sent();
    expect_burst(second, 4, u_ring.word0_cycle[0], 10, "frame for another node after a response");
    for (int i = 0; i < 4; i++) begin
      u_ring.send_frame(u_ring.request(0, 4'(8 + i), {8'd0, ADDR_CTRL}, 32'd0), 4);
      u_ring.send_frame({ring_node_id + 4'd1, 4'h2, 2'd0, 2'd0, 4'(i), 16'(i), 32'(i)}, 4);
    end
    u_ring.wait_sent();
    for (int i = 0; i < 8; i++) begin
      u_ring.next_burst(words, length, start, 80, timed_out);
      if (timed_out) begin
        error($sformatf("requests mixed with frames for other nodes: only %0d frames came back", i));
        break;
      end
      if (length != 4)
        error($sformatf("requests mixed with frames for other nodes: burst of %0d words", length));
    end

    // a frame for another node that arrives at each point of the node's
    // response: it waits in the node and leaves at most 8 cycles late
    for (int offset = 0; offset < 24; offset++) begin
      int response_seen;
      int forward_seen;
      frame = u_ring.request(0, 4'(offset), {8'd0, ADDR_TIMEOUT}, 32'd0);
      second = {ring_node_id + 4'(1 + offset % 3), 4'h2, 2'd1, 2'd0, 4'(offset), 16'(offset), 32'($urandom)};
      u_ring.word0_cycle.delete();
      u_ring.send_frame(frame, 4 + offset);
      u_ring.send_frame(second, 4);
      u_ring.wait_sent();
      response_seen = 0;
      forward_seen = 0;
      for (int i = 0; i < 2; i++) begin
        u_ring.next_burst(words, length, start, 60, timed_out);
        if (timed_out) begin
          error($sformatf("response and forwarded frame %0d cycles apart: fewer than two frames came back",
                          offset + 4));
          break;
        end
        if (words == second && length == 4) begin
          forward_seen++;
          if (start - u_ring.word0_cycle[1] > 10)
            error($sformatf("frame following a request by %0d cycles forwarded %0d cycles after it came",
                            offset + 4, start - u_ring.word0_cycle[1]));
        end else if (words[63:48] == {4'h1, ring_node_id, 2'd2, 2'd0, 4'(offset)}) begin
          response_seen++;
          if (words[47:0] !== {16'(ADDR_TIMEOUT), 12'd0, model.timeout})
            error($sformatf("response with a frame %0d cycles behind its request is 0x%h", offset + 4, words));
        end else begin
          error($sformatf("frame 0x%h on ring_out, expected the response or 0x%h", words, second));
        end
      end
      if (response_seen != 1 || forward_seen != 1)
        error($sformatf("frame %0d cycles behind a request: %0d responses and %0d forwarded frames",
                        offset + 4, response_seen, forward_seen));
      wait_cfg(8);
    end

    // the status field of a request is ignored
    frame = u_ring.request(0, 4'hA, {8'd0, ADDR_ID}, 32'd0);
    frame[53:52] = 2'd3;
    u_ring.send_frame(frame);
    u_ring.wait_sent();
    u_ring.next_burst(words, length, start, 40, timed_out);
    if (timed_out || words[63:48] !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'hA})
      error($sformatf("request with status bits set answered with 0x%h", words));

    // a cfg reset cuts a frame on ring_out; frames during the reset vanish
    frame = {ring_node_id + 4'd2, 4'h3, 2'd1, 2'd0, 4'h1, 16'h0003, 32'h0BAD_CAFE};
    u_ring.send_frame(frame, 0);
    while (ring_out_valid !== 1'b1)
      @(posedge clk_cfg);
    assert_cfg_reset();
    u_ring.send_frame({ring_node_id + 4'd1, 4'h3, 2'd0, 2'd0, 4'h2, 16'h0004, 32'd0}, 4);
    u_ring.send_frame(u_ring.request(0, 4'h3, {8'd0, ADDR_ID}, 32'd0), 4);
    u_ring.wait_sent();
    release_cfg_reset();
    wait_cfg(12);
    if (u_ring.burst_words.size() != 0)
      error($sformatf("%0d frames on ring_out from before or during a cfg reset", u_ring.burst_words.size()));
    u_ring.burst_words.delete();
    u_ring.burst_length.delete();
    u_ring.burst_start.delete();
    reg_check({8'd0, ADDR_ID});

    // BUSY while the core is in reset, and nothing performed
    assert_core_reset();
    wait_ns(30);
    post_access(ACCESS_RAW_READ, {8'd0, ADDR_ID}, 32'd0);
    if (access_result !== RESULT_BUSY || access_value !== 0)
      error($sformatf("read during core reset: result %0d value 0x%h", access_result, access_value));
    post_access(ACCESS_RAW_WRITE, {8'd0, ADDR_TIMEOUT}, 32'h0001_0010);
    if (access_result !== RESULT_BUSY)
      error($sformatf("write during core reset: result %0d", result));
    release_core_reset();
    while (core_since_release < 68)
      @(posedge clk_core);
    wait_cfg(4);
    reg_check({8'd0, ADDR_TIMEOUT});
    read_back_regions();

    // a second write 4 to 28 cycles after the first
    for (int gap = 0; gap <= 24; gap++)
      second_write(gap);
    info($sformatf("second write to a busy node: served %0d times of 25", second_writes_served));
    if (second_writes_served == 0 || second_writes_served == 25)
      error("the second write was never both forwarded and served");

    // a write cut by a cfg reset or a core reset
    for (int delay = 0; delay <= 120; delay += 7)
      reset_during_write(0, delay);
    for (int delay = 0; delay <= 120; delay += 11)
      reset_during_write(1, delay);
    info($sformatf("write cut by a reset: %0d of 18 performed at the cfg reset, %0d responses at the core reset",
                   cut_writes_performed, cut_writes_answered));
    reg_check({8'd0, ADDR_ID});
    read_back_regions();
  endtask

  // Write A and then write B to the same register of this node, B's first
  // word a swept number of cycles after A's last. B is forwarded unchanged
  // while A is open and served once A is answered, and the register holds
  // the last write served.
  int second_writes_served = 0;

  task automatic second_write(input int gap);
    logic [15:0] addr;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] words;
    int length;
    int start;
    int first_start;
    int arrival;
    bit timed_out;
    bit served;
    bit forwarded;

    addr = region_addr(gap % model.n_regions, gap % 6);
    first_value = $urandom;
    second_value = ~first_value ^ 32'(gap << 8);
    first = u_ring.request(1, 4'(2 * gap), addr, first_value);
    second = u_ring.request(1, 4'(2 * gap + 1), addr, second_value);
    u_ring.word0_cycle.delete();
    u_ring.send_frame(first, 4 + gap);
    u_ring.send_frame(second);
    u_ring.wait_sent();
    arrival = u_ring.word0_cycle[1];

    served = 0;
    forwarded = 0;
    first_start = 0;
    for (int i = 0; i < 2; i++) begin
      u_ring.next_burst(words, length, start, 60, timed_out);
      if (timed_out) begin
        error($sformatf("second write %0d cycles behind the first: %0d of 2 frames came back", gap + 4, i));
        break;
      end
      if (words == second && length == 4)
        forwarded = 1;
      else if (words == {4'h1, ring_node_id, 2'd3, 2'd0, first[51:0]} && length == 4)
        first_start = start;
      else if (words == {4'h1, ring_node_id, 2'd3, 2'd0, second[51:0]} && length == 4)
        served = 1;
      else
        error($sformatf("second write %0d cycles behind the first: frame 0x%h (%0d words) on ring_out",
                        gap + 4, words, length));
    end
    wait_cfg(8);
    if (u_ring.burst_words.size() != 0)
      error($sformatf("second write %0d cycles behind the first: %0d more frames on ring_out",
                      gap + 4, u_ring.burst_words.size()));
    u_ring.burst_words.delete();
    u_ring.burst_length.delete();
    u_ring.burst_start.delete();

    if (first_start == 0)
      error($sformatf("second write %0d cycles behind the first: no OK response to the first", gap + 4));
    else if (served && arrival + 2 < first_start)
      error($sformatf("a write arriving at cycle %0d was served before the response to the earlier one at %0d",
                      arrival, first_start));
    else if (forwarded && arrival > first_start + 6)
      error($sformatf("a write arriving at cycle %0d was forwarded after the response to the earlier one at %0d",
                      arrival, first_start));

    void'(model.reg_write(addr, first_value));
    if (served)
      void'(model.reg_write(addr, second_value));
    reg_check(addr);
    second_writes_served += served;
  endtask

  int cut_writes_performed = 0;
  int cut_writes_answered = 0;

  // A write to this node cut by a cfg reset or a core reset a swept time
  // after its first word. After the cfg reset the register holds the old or
  // the new value, and no frame leaves after the reset. After the core reset
  // the register is cleared, and at most one response comes, with OK or
  // BUSY.
  task automatic reset_during_write(input bit core, input int delay);
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [63:0] frame;
    int reset_cycle;
    int responses;

    addr = region_addr(model.n_regions - 1, FIELD_BASE_LO);
    old_value = $urandom;
    new_value = ~old_value;
    reg_write(addr, old_value);
    frame = u_ring.request(1, 4'(delay), addr, new_value);
    u_ring.burst_words.delete();
    u_ring.burst_length.delete();
    u_ring.burst_start.delete();
    u_ring.word0_cycle.delete();
    u_ring.send_frame(frame, 0);
    wait (u_ring.word0_cycle.size() > 0);

    // The wait ends a quarter nanosecond off the whole ns, so a cfg reset
    // falls at any point of the cfg period but never on a cfg edge.
    wait_ns(real'(delay) + 0.25);
    reset_cycle = cfg_cycle;
    if (core) begin
      assert_core_reset();
      wait_ns(15);
      release_core_reset();
      while (core_since_release < 68)
        @(posedge clk_core);
      wait_cfg(4);
    end else begin
      rst_cfg_n = 0;
      #0.01;
      if (ring_out_valid !== 1'b0)
        error("ring_out_valid did not fall with rst_cfg_n");
      wait_ns(15);
      release_cfg_reset();
      while (cfg_since_release < 7)
        @(posedge clk_cfg);
    end
    u_ring.wait_sent();
    wait_cfg(40);

    responses = 0;
    while (u_ring.burst_words.size() > 0) begin
      logic [63:0] words;
      int start;
      words = u_ring.burst_words.pop_front();
      start = u_ring.burst_start.pop_front();
      void'(u_ring.burst_length.pop_front());
      if (!core && start > reset_cycle)
        error($sformatf("cfg reset %0d ns into a write: frame 0x%h on ring_out after it", delay, words));
      else if (words[63:54] !== {4'h1, ring_node_id, 2'd3} || words[51:0] !== frame[51:0]
               || (words[53:52] !== RESULT_OK && !(core && words[53:52] === RESULT_BUSY)))
        error($sformatf("%s reset %0d ns into a write: frame 0x%h on ring_out", core ? "core" : "cfg", delay, words));
      responses++;
    end
    if (responses > 1)
      error($sformatf("%s reset %0d ns into a write: %0d responses", core ? "core" : "cfg", delay, responses));

    if (core) begin
      cut_writes_answered += responses;
      reg_check(addr);
    end else begin
      reg_read(addr, value);
      if (value === new_value) begin
        void'(model.reg_write(addr, new_value));
        cut_writes_performed++;
      end else if (value !== old_value)
        error($sformatf("cfg reset %0d ns into a write: register reads 0x%h, written 0x%h then 0x%h",
                        delay, value, old_value, new_value));
    end
  endtask

  // ------------------------------------------------------------------
  // backpressure: MAC stalls, commit channel stalls, full buffer

  task automatic test_backpressure();
    logic [31:0] value;
    int stalled;

    standard_regions(3);
    enable_engine(16'h0B0B);
    ready_rule_on = 1;
    replica_latency_min = 200;
    replica_latency_max = 400;
    producer_regions = '{0, 1, 2};
    producer_gap_min = 8;
    producer_gap_max = 30;
    producer_commit_every = 3;

    // MAC drops tx_tready in and between packets
    tx_ready_mode = 1;
    tx_low_percent = 25;
    run_traffic(1200);
    drain(20_000);

    // commits pile up behind a low cm_ready
    tx_ready_mode = 0;
    cm_mode = 2;
    producer_commit_every = 1;
    producer_burst_min = 1;
    producer_burst_max = 4;
    producer_lines_left = 200;
    producer_on = 1;
    stalled = 0;
    while (stalled < 300) begin
      @(posedge clk_core);
      stalled = (sn_valid === 1'b1 && sn_ready === 1'b0) ? stalled + 1 : 0;
      if (model.commits.size() > COMMIT_ENTRIES)
        break;
    end
    producer_on = 0;
    if (model.commits.size() != COMMIT_ENTRIES)
      error($sformatf("snoop stalled with %0d commits held", model.commits.size()));
    reg_read({8'd0, ADDR_LEVEL}, value);
    if (value[20:16] != COMMIT_ENTRIES)
      error($sformatf("LEVEL shows %0d held commits with the queue full", value[20:16]));
    cm_mode = 1;
    cm_low_percent = 60;
    producer_on = 1;
    while (producer_lines_left > 0)
      @(posedge clk_core);
    producer_on = 0;
    wait_items();
    drain(20_000);
    cm_mode = 0;

    // buffer full while the replica holds its ACKs
    replica_hold = 1;
    producer_commit_every = 0;
    producer_noise = 0;
    producer_burst_min = 64;
    producer_burst_max = 64;
    producer_gap_min = 0;
    producer_gap_max = 0;
    producer_admit = 100_000;
    producer_lines_left = 320;
    producer_on = 1;
    stalled = 0;
    while (stalled < 400) begin
      @(posedge clk_core);
      stalled = (sn_valid === 1'b1 && sn_ready === 1'b0) ? stalled + 1 : 0;
    end
    if (model.lines.size() != BUFFER_LINES)
      error($sformatf("snoop stalled with %0d lines buffered", model.lines.size()));
    reg_read({8'd0, ADDR_LEVEL}, value);
    if (value[8:0] != 9'(model.lines.size()))
      error($sformatf("LEVEL shows %0d buffered lines, %0d accepted", value[8:0], model.lines.size()));
    replica_hold = 0;
    while (producer_lines_left > 0)
      @(posedge clk_core);
    producer_on = 0;
    wait_items();
    drain(20_000);
    info($sformatf("capture rate in 64-line bursts %0.3f lines per cycle", capture_figure(0, bursts_issued)));
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // loss: NAK, bad frames, timeouts, repeated NAKs, retry limit

  task automatic timeout_round(input int form, input bit nak, input logic [15:0] session_xor,
                               input int n_offset, input string what);
    int target;
    logic [15:0] seq;
    target = model.packets_new + 1;
    push_lines(0, 4, bursts_issued);
    bursts_issued++;
    wait_packets(target, 500, what);
    seq = 16'(model.next_packet - 1);
    wait_ns(30);
    inject(nak, model.session() ^ session_xor, 16'(seq + n_offset), form);
    wait_ns(real'((timeout_units + 4) * 64) * core_period);
    if (model.replays(seq) != 1)
      error($sformatf("%s: packet %0d replayed %0d times after one timeout", what, seq, model.replays(seq)));
    inject(0, model.session(), seq, FORM_GOOD);
    drain(2000);
  endtask

  task automatic test_loss();
    logic [31:0] value;
    logic [15:0] lost;
    int target;
    int released_before;
    logic [15:0] first_line;
    int nak_seq;
    int held_seq;
    int lost_seq;
    realtime give_up;

    standard_regions(3);
    enable_engine(16'h7E57);
    replica_latency_min = 100;
    replica_latency_max = 150;
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0008);
    timeout_units = 8;
    producer_regions = '{0, 1, 2};
    producer_gap_min = 10;
    producer_gap_max = 40;

    // a lost packet, answered with NAK
    replica_nak = 1;
    replica_drop_seq = 16'(model.next_packet + 6);
    replica_drop_armed = 1;
    lost = replica_drop_seq;
    run_traffic(400);
    drain(10_000);
    if (replica_drop_armed || model.replays(lost) != 1)
      error($sformatf("lost packet %0d replayed %0d times", lost, model.replays(lost)));
    reg_check({8'd0, ADDR_REPLAYS});

    // frames that must be dropped, each followed by a timeout replay
    replica_deaf = 1;
    timeout_check_on = 1;
    timeout_round(FORM_BAD_CRC, 0, 16'h0000, 0, "ACK with a bad CRC");
    timeout_round(FORM_KEEP0, 0, 16'h0000, 0, "ACK with tkeep 0x0F on beat 0");
    timeout_round(FORM_KEEP1, 0, 16'h0000, 0, "ACK with tkeep 0xFF on beat 1");
    timeout_round(FORM_ONE_BEAT, 0, 16'h0000, 0, "ACK of one beat");
    timeout_round(FORM_THREE_BEAT, 0, 16'h0000, 0, "ACK of three beats");
    timeout_round(FORM_FOUR_BEAT, 0, 16'h0000, 0, "ACK of four beats");
    timeout_round(FORM_GOOD, 0, 16'h0100, 0, "ACK of another session");
    timeout_round(FORM_GOOD, 0, 16'h0000, 5, "ACK beyond the newest packet");
    timeout_round(FORM_GOOD, 1, 16'h0000, 3, "NAK beyond the newest packet");
    timeout_check_on = 0;
    info($sformatf("timeout replays followed their packet by %0d to %0d core cycles at TIMEOUT %0d",
                   replay_gap_min, replay_gap_max, timeout_units));
    reg_check({8'd0, ADDR_REPLAYS});

    // NAK in the middle of the window
    target = model.packets_new + 3;
    push_lines(1, 12, bursts_issued);
    bursts_issued++;
    wait_packets(target, 500, "three packets for a NAK");
    lost = 16'(model.next_packet - 2);
    inject(1, model.session(), lost, FORM_GOOD);
    wait_ns(150);
    if (model.replays(lost) != 1 || model.replays(16'(lost + 1)) != 1 || model.replays(16'(lost - 1)) != 0)
      error($sformatf("NAK(%0d): replays %0d %0d %0d of packets %0d to %0d", lost, model.replays(16'(lost - 1)),
                      model.replays(lost), model.replays(16'(lost + 1)), lost - 1, lost + 1));
    inject(0, model.session(), 16'(lost + 1), FORM_GOOD);
    drain(2000);
    reg_check({8'd0, ADDR_REPLAYS});
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
    timeout_units = 32;

    // an ACK that overtakes a replay still under way
    target = model.packets_new + 8;
    push_lines(2, 32, bursts_issued);
    bursts_issued++;
    wait_packets(target, 1000, "eight packets for a replay");
    lost = 16'(model.next_packet - 8);
    info($sformatf("NAK(%0d) with packets %0d to %0d unacknowledged", lost, model.base_packet, model.next_packet - 1));
    inject(1, model.session(), lost, FORM_GOOD);
    while (!(tx_in_frame && frame_data[0][39]))
      @(posedge clk_net);
    inject(0, model.session(), 16'(lost + 5), FORM_GOOD);
    wait_ns(300);
    if (model.replays(lost) != 1)
      error($sformatf("NAK(%0d) overtaken by ACK(%0d): packet %0d replayed %0d times",
                      lost, lost + 5, lost, model.replays(lost)));
    inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
    drain(2000);
    reg_check({8'd0, ADDR_REPLAYS});
    replica_deaf = 0;

    // NAK(n) from every packet after a lost one; the replay runs once
    replica_latency_min = 650;
    replica_latency_max = 700;
    producer_gap_min = 16;
    producer_gap_max = 28;
    replica_naks = 0;
    replica_drop_seq = 16'(model.next_packet + 40);
    replica_drop_armed = 1;
    lost = replica_drop_seq;
    run_traffic(1000);
    drain(20_000);
    info($sformatf("packet %0d lost, %0d NAKs sent for it, replayed %0d times", lost, replica_naks,
                   model.replays(lost)));
    if (model.replays(lost) != 1)
      error($sformatf("packet %0d replayed %0d times after %0d NAKs", lost, model.replays(lost), replica_naks));
    if (replica_naks < 30)
      error($sformatf("only %0d NAKs drawn by one lost packet, the case needs about 54", replica_naks));
    reg_check({8'd0, ADDR_STATUS});
    reg_check({8'd0, ADDR_REPLAYS});
    replica_nak = 0;

    // ACK frames back to back, faster than the core may take them
    replica_hold = 1;
    target = model.packets_new + 8;
    push_lines(0, 32, bursts_issued);
    bursts_issued++;
    wait_packets(target, 1000, "packets for an ACK burst");
    for (int i = 7; i >= 0; i--)
      inject(0, model.session(), 16'(model.next_packet - 1 - i), FORM_GOOD);
    for (int i = 0; i < 8; i++)
      inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
    replica_hold = 0;
    drain(5000);

    // four frames wait behind a NAK's walk, and a fifth is lost
    replica_deaf = 1;
    first_line = model.next_seq[1];
    push_lines(0, 160, bursts_issued);
    push_lines(1, 8, bursts_issued + 1);
    push_commit(1);
    push_lines(0, 8, bursts_issued + 2);
    push_commit(0);
    push_lines(2, 8, bursts_issued + 3);
    bursts_issued += 4;
    wait_items();
    give_up = $realtime + 3000;
    while ((model.unsent > 0 || tx_in_frame) && $realtime < give_up)
      @(posedge clk_net);
    wait_ns(100);
    nak_seq = model.packet_of_line(1, first_line);
    held_seq = model.packet_of_line(1, 16'(first_line + 7));
    lost_seq = model.packet_of_line(0, 16'(model.next_seq[0] - 1));
    if (model.unsent > 0 || nak_seq < 0 || held_seq < 0 || lost_seq < 0) begin
      error($sformatf("walk case: %0d lines unsent, packets %0d %0d %0d", model.unsent, nak_seq, held_seq, lost_seq));
    end else begin
      info($sformatf("NAK(%0d) walks %0d packets, ACK(%0d) fourth behind it, ACK(%0d) fifth",
                     nak_seq, nak_seq - model.base_packet, held_seq, lost_seq));
      released_before = cm_released;

      // Each frame goes in ahead of the others, so the last one comes first
      inject(0, model.session(), 16'(lost_seq), FORM_OVERFLOW);
      inject(0, model.session(), 16'(held_seq), FORM_GOOD);
      inject(1, model.session(), 16'(nak_seq), FORM_GOOD);
      inject(0, model.session() ^ 16'h0100, 16'(lost_seq), FORM_GOOD);
      inject(0, model.session(), 16'(nak_seq - 1), FORM_GOOD);
      inject(1, model.session(), 16'(nak_seq), FORM_GOOD);
      wait_releases(released_before + 1, 400, "commit released by the fourth frame behind a NAK");
      wait_ns(300);
      if (cm_released != released_before + 1)
        error($sformatf("%0d commits released after the frames behind a NAK, expected 1",
                        cm_released - released_before));
      if (model.replays(16'(nak_seq)) != 1)
        error($sformatf("NAK(%0d) twice behind a walk: packet %0d replayed %0d times",
                        nak_seq, nak_seq, model.replays(16'(nak_seq))));
    end
    inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
    replica_deaf = 0;
    drain(5000);
    reg_check({8'd0, ADDR_REPLAYS});

    // retry limit 1: after one timeout replay, the replay after a net reset
    // must not count, or the scheduler would stop instead
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0001_0004);
    timeout_units = 4;
    replica_latency_min = 100;
    replica_latency_max = 150;
    replica_deaf = 1;
    target = model.packets_new + 1;
    push_lines(2, 4, bursts_issued);
    bursts_issued++;
    wait_packets(target, 500, "packet for the net reset replay");
    lost = 16'(model.next_packet - 1);
    while (model.replays(lost) < 1)
      @(posedge clk_net);
    wait_ns(20);
    assert_net_reset();
    repeat (4) @(posedge clk_net);
    release_net_reset();
    wait_ns(150);
    if (model.replays(lost) != 2)
      error($sformatf("packet %0d: %0d replays after a timeout and a net reset at retry limit 1",
                      lost, model.replays(lost)));
    inject(0, model.session(), lost, FORM_GOOD);
    drain(2000);
    reg_check({8'd0, ADDR_STATUS});
    reg_check({8'd0, ADDR_REPLAYS});

    // retry limit 2: one send and two replays, then the scheduler stops
    replica_latency_min = 100;
    replica_latency_max = 150;
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0002_0004);
    timeout_units = 4;
    replica_deaf = 1;
    timeout_check_on = 1;
    target = model.packets_new + 1;
    push_lines(0, 4, bursts_issued);
    bursts_issued++;
    push_commit(0);
    wait_packets(target, 500, "packet for the retry limit");
    lost = 16'(model.next_packet - 1);
    wait_ns(real'(5 * 6 * 64) * core_period);
    timeout_check_on = 0;
    if (model.replays(lost) != 2)
      error($sformatf("packet %0d replayed %0d times with retry limit 2", lost, model.replays(lost)));
    scheduler_stopped = 1;
    model.retry_limit_passed();
    reg_check({8'd0, ADDR_STATUS});
    reg_check({8'd0, ADDR_REPLAYS});
    push_lines(1, 8, bursts_issued);
    bursts_issued++;
    wait_ns(1500);
    reg_check({8'd0, ADDR_LEVEL});

    // a NAK to a stopped engine starts no replay
    inject(1, model.session(), lost, FORM_GOOD);
    wait_ns(500);
    if (model.replays(lost) != 2)
      error($sformatf("NAK(%0d) to a stopped scheduler started a replay", lost));
    reg_check({8'd0, ADDR_REPLAYS});

    // a stopped engine still takes ACKs
    released_before = cm_released;
    inject(0, model.session(), lost, FORM_GOOD);
    wait_releases(released_before + 1, 500, "commit after an ACK with the scheduler stopped");
    wait_ns(200);
    reg_check({8'd0, ADDR_LEVEL});

    // only a core reset restarts it
    assert_core_reset();
    wait_ns(20);
    release_core_reset();
    scheduler_stopped = 0;
    while (core_since_release < 68)
      @(posedge clk_core);
    wait_cfg(4);
    reg_check({8'd0, ADDR_STATUS});
    reg_check({8'd0, ADDR_TIMEOUT});
    replica_deaf = 0;
    standard_regions(2);
    enable_engine(16'h7E58);
    producer_regions = '{0, 1};
    run_traffic(200);
    drain(10_000);
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // commitwrap: a commit held behind a stalled head while its region's
  // acknowledged count moves more than 2^15 past it

  task automatic test_commitwrap();
    logic [31:0] value;
    int released_before;

    set_region(0, 42'h0000_1000, 42'h0000_2000, {42'h0000_0800, 3'd1});
    enable_region(0);
    set_region(1, 42'h0010_0000, 42'h0011_0000, {42'h0000_0900, 3'd4});
    enable_region(1);
    log_next[0] = model.base[0];
    log_next[1] = model.base[1];
    enable_engine(16'hC0DE);
    ready_rule_on = 1;
    replica_latency_min = 20;
    replica_latency_max = 30;
    producer_cheap_data = 1;
    producer_regions = '{1};
    producer_burst_min = 16;
    producer_burst_max = 16;
    producer_gap_min = 4;
    producer_gap_max = 8;
    producer_commit_every = 0;
    producer_noise = 0;
    producer_admit = 128;
    cm_mode = 2;

    // region 0's commit is the head and stays there; region 1's waits for 16 lines
    push_commit(0);
    push_lines(1, 16, bursts_issued);
    bursts_issued++;
    push_commit(1);
    wait_items();
    run_traffic(32_784);
    drain_lines(150_000);
    reg_check(region_addr(1, FIELD_RSTAT));
    if (cm_valid !== 1'b1 || cm_region !== 4'd0)
      error("region 0's commit is not waiting at the head of the commit channel");
    info($sformatf("region 1: %0d lines acknowledged past its held commit", 16'(model.acked[1] - 16'd16)));

    released_before = cm_released;
    cm_mode = 0;
    wait_releases(released_before + 2, 300, "held commits after cm_ready rises");
    push_commit(1);
    wait_releases(released_before + 3, 300, "a new commit of region 1");
    drain(2000);
    check_quiet_registers();
  endtask

  task automatic drain_lines(input real limit_ns);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (item_kind.size() > 0 || model.lines.size() > 0) begin
      @(posedge clk_core);
      if ($realtime > give_up) begin
        error($sformatf("lines not drained after %0.0f ns: %0d buffered", limit_ns, model.lines.size()));
        return;
      end
    end
    wait_ns(200);
  endtask

  // ------------------------------------------------------------------
  // control: engine and region enables during traffic, session change

  task automatic test_control();
    logic [31:0] value;
    logic [15:0] old_session;
    logic [15:0] held_need;
    int last_needed;
    int released_before;
    int target;

    standard_regions(3);
    enable_engine(16'h3333);
    ready_rule_on = 1;
    replica_latency_min = 300;
    replica_latency_max = 400;
    producer_regions = '{0, 1, 2};
    run_traffic(400);

    // region 1 disabled and enabled again while a commit of it is held;
    // the ACKs come from the bench alone, so the release point is known
    drain(5000);
    info("region 1 disabled and enabled again with a commit held");
    replica_deaf = 1;
    released_before = cm_released;
    push_lines(1, 8, bursts_issued);
    bursts_issued++;
    push_commit(1);
    wait_items();
    held_need = model.commits[model.commits.size() - 1].need;
    wait_ns(100);
    reg_write_expect(region_addr(1, FIELD_RCTRL), 32'd0, RESULT_OK);
    push_lines(1, 4, ITEM_SINGLE);
    push_commit(1);
    push_lines(0, 4, bursts_issued);
    bursts_issued++;
    wait_items();
    wait_ns(100);
    reg_check({8'd0, ADDR_LEVEL});
    reg_check(region_addr(1, FIELD_RSTAT));

    // the counts carry on, so new lines do not hold back the old commit
    enable_region(1);
    reg_check(region_addr(1, FIELD_RSTAT));
    push_lines(1, 6, bursts_issued);
    bursts_issued++;
    push_commit(1);
    wait_items();
    while (model.unsent > 0)
      @(posedge clk_net);
    wait_ns(100);
    reg_check(region_addr(1, FIELD_RSTAT));
    if (model.commits.size() != 2)
      error($sformatf("%0d commits held, the test expects the two of region 1", model.commits.size()));

    last_needed = model.packet_of_line(1, 16'(held_need - 1));
    if (last_needed < 0) begin
      error($sformatf("no packet carries line %0d of region 1", held_need - 1));
    end else begin
      if (16'(last_needed) != model.base_packet)
        inject(0, model.session(), 16'(last_needed - 1), FORM_GOOD);
      wait_ns(400);
      if (cm_released != released_before)
        error("commit held across a disable and a new enable released before its last line was acknowledged");
      reg_check(region_addr(1, FIELD_RSTAT));
      inject(0, model.session(), 16'(last_needed), FORM_GOOD);
      wait_releases(released_before + 1, 400, "commit held across a disable and a new enable");
      wait_ns(300);
      if (cm_released > released_before + 1)
        error("commit of region 1 released before the lines of the new enable were acknowledged");
    end
    reg_check(region_addr(1, FIELD_RSTAT));
    replica_deaf = 0;
    inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
    wait_releases(released_before + 2, 400, "commit after the lines of the new enable");
    drain(5000);
    check_quiet_registers();

    log_next[1] = model.base[1];
    run_traffic(200);
    drain(5000);
    check_quiet_registers();

    // engine disabled with lines in flight: they are still sent and retired
    info("engine disabled with lines in flight");
    replica_hold = 1;
    push_lines(2, 12, bursts_issued);
    bursts_issued++;
    push_commit(2);
    wait_items();
    wait_ns(100);
    reg_write({8'd0, ADDR_CTRL}, {16'h3333, 16'd0});
    push_lines(0, 4, ITEM_SINGLE);
    push_commit(0);
    wait_items();
    wait_ns(100);
    reg_check({8'd0, ADDR_LEVEL});
    replica_hold = 0;
    drain(5000);
    check_quiet_registers();

    // enabled again with the same session, packet numbers go on
    info("engine enabled again");
    target = model.packets_new;
    enable_engine(16'h3333);
    run_traffic(120);
    drain(5000);

    // a new session while idle; an ACK of the old session is dropped
    info("new session");
    old_session = model.session();
    enable_engine(16'h4444);
    replica_hold = 1;
    push_lines(0, 8, bursts_issued);
    bursts_issued++;
    push_commit(0);
    wait_items();
    wait_packets(model.packets_new + 2, 500, "packets of the new session");
    inject(0, old_session, 16'(model.next_packet - 1), FORM_GOOD);
    wait_ns(200);
    reg_check(region_addr(0, FIELD_RSTAT));
    reg_check({8'd0, ADDR_LEVEL});
    replica_hold = 0;
    drain(5000);

    // timeout register
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0003_0100);
    reg_check({8'd0, ADDR_TIMEOUT});
    run_traffic(200);
    drain(5000);
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // resets: each domain alone in mid-traffic, first access after each

  task automatic test_resets();
    int replayed;
    logic [31:0] value;
    logic [1:0] result;
    logic [15:0] stale_session;
    int unacked;
    int reset_cycle;
    int flushed;

    standard_regions(2);
    enable_engine(16'h1111);
    replica_latency_min = 200;
    replica_latency_max = 300;
    producer_regions = '{0, 1};
    producer_gap_min = 16;
    producer_gap_max = 40;
    producer_lines_left = 1_000_000;
    producer_on = 1;
    wait_ns(1500);

    // net reset inside a packet; an ACK waits through it
    wait_tx_inside_packet();
    unacked = model.unacked_packets();
    assert_net_reset();
    inject(0, replica_session, 16'(replica_expected - 1), FORM_GOOD);
    first_rx_pending = 1;
    first_tx_pending = 1;
    repeat (5) @(posedge clk_net);
    release_net_reset();
    wait_ns(1500);
    if (first_rx_index < 2 || first_rx_index > 4)
      error($sformatf("first RX beat after the net reset taken at net edge %0d after the release", first_rx_index));
    if (unacked > 0 && (first_tx_pending || !first_tx_replay))
      error("first packet after the net reset is not a replay");
    info($sformatf("net reset: %0d packets unacknowledged, first packet after it %0d (replay %0d), first RX beat at edge %0d",
                   unacked, first_tx_seq, first_tx_replay, first_rx_index));

    // cfg reset after two words of a frame; the first frame after it is served
    u_ring.send_burst(u_ring.request(1, 4'h1, {8'd0, ADDR_TIMEOUT}, 32'h0003_0044), 2, 0);
    u_ring.wait_sent();
    assert_cfg_reset();
    wait_cfg(3);
    release_cfg_reset();
    first_access_after_cfg_reset();

    // a write pending in the bridge when the cfg reset comes
    u_ring.send_frame(u_ring.request(1, 4'h2, {8'd0, ADDR_TIMEOUT}, 32'h0003_0044), 0);
    u_ring.wait_sent();
    wait_cfg(1);
    reset_cycle = cfg_cycle;
    assert_cfg_reset();
    wait_cfg(4);
    release_cfg_reset();
    while (cfg_since_release < 7)
      @(posedge clk_cfg);
    while (u_ring.burst_words.size() > 0) begin
      if (u_ring.burst_start[0] > reset_cycle)
        error($sformatf("frame 0x%h on ring_out after the cfg reset", u_ring.burst_words[0]));
      void'(u_ring.burst_words.pop_front());
      void'(u_ring.burst_length.pop_front());
      void'(u_ring.burst_start.pop_front());
    end
    reg_read({8'd0, ADDR_TIMEOUT}, value);
    if (value === 32'h0003_0044)
      void'(model.reg_write({8'd0, ADDR_TIMEOUT}, value));
    else if (value !== {12'd0, model.timeout})
      error($sformatf("TIMEOUT reads 0x%h after a write cut by the cfg reset", value));
    if (value === 32'h0003_0044)
      info("write pending at the cfg reset: performed");
    else
      info("write pending at the cfg reset: not performed");
    if (u_ring.burst_words.size() > 0)
      error("a response came for the write cut by the cfg reset");
    wait_ns(1000);

    // core reset inside a packet with a commit waiting on the commit
    // channel; an ACK of the old session comes after it
    cm_mode = 2;
    while (cm_valid !== 1'b1)
      @(posedge clk_core);
    wait_tx_inside_packet();
    stale_session = model.session();
    assert_core_reset();
    push_noise();
    first_snoop_pending = 1;
    post_access(ACCESS_RAW_READ, {8'd0, ADDR_CTRL}, 32'd0);
    if (access_result !== RESULT_BUSY || access_value !== 0)
      error($sformatf("read during the core reset: result %0d, 0x%h", access_result, access_value));
    post_access(ACCESS_RAW_WRITE, region_addr(1, FIELD_BASE_LO), 32'h0000_7000);
    if (access_result !== RESULT_BUSY)
      error($sformatf("write during the core reset: result %0d", access_result));
    cm_mode = 0;
    release_core_reset();
    while (core_since_release < 70)
      @(posedge clk_core);
    if (first_snoop_index < 66 || first_snoop_index > 68)
      error($sformatf("first snoop write after the core reset taken at core edge %0d after the release",
                      first_snoop_index));
    if (frames_flushed == 0)
      error("no packet was closed by the core reset");
    info($sformatf("core reset: %0d packets closed early, %0d with an inverted CRC, first write at edge %0d",
                   frames_flushed, frames_inverted, first_snoop_index));
    wait_cfg(4);
    reg_check({8'd0, ADDR_CTRL});
    reg_check({8'd0, ADDR_TIMEOUT});
    reg_check({8'd0, ADDR_STATUS});
    reg_check({8'd0, ADDR_LEVEL});
    read_back_regions();

    replica_hold = 1;
    standard_regions(2);
    enable_engine(16'h2222);
    push_lines(0, 8, bursts_issued);
    bursts_issued++;
    push_commit(0);
    wait_items();
    wait_packets(2, 500, "packets of the new session");
    inject(0, stale_session, 16'd1, FORM_GOOD);
    inject(1, stale_session, 16'd1, FORM_GOOD);
    wait_ns(300);
    reg_check(region_addr(0, FIELD_RSTAT));
    reg_check({8'd0, ADDR_LEVEL});
    if (cm_released != 0 && cm_last_release > 0 && model.commits.size() == 0)
      error("commit released on an ACK of the old session");
    replica_hold = 0;
    producer_regions = '{0, 1};
    run_traffic(300);
    drain(10_000);
    check_quiet_registers();

    // a second core reset, one beat later in a packet
    producer_lines_left = 1_000_000;
    producer_on = 1;
    wait_ns(1000);
    while (!(tx_in_frame && frame_data.size() >= 3))
      @(posedge clk_net);
    flushed = frames_flushed;
    assert_core_reset();
    wait_ns(20);
    release_core_reset();
    while (core_since_release < 70)
      @(posedge clk_core);
    if (frames_flushed == flushed)
      error("no packet was closed by a core reset three beats into a packet");
    wait_cfg(4);
    standard_regions(2);
    enable_engine(16'h2223);
    run_traffic(300);
    drain(10_000);
    check_quiet_registers();

    // frames from the first net cycle after a net reset
    replica_deaf = 1;
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_FFFF);
    replayed = model.packets_replayed;
    for (int round = 0; round < 24; round++)
      net_reset_round(round);
    info($sformatf("24 net reset rounds: %0d packets replayed", model.packets_replayed - replayed));
    reg_write({8'd0, ADDR_TIMEOUT}, {12'd0, TIMEOUT_RESET});
    replica_deaf = 0;
    check_quiet_registers();
    test_capture_pulses();
    resets_under_held_beats();
    resets_across_header();
    resets_twice_in_stall();
  endtask

  task automatic wait_tx_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_net);
      quiet = (tx_tvalid === 1'b1 || tx_in_frame) ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_rx_idle();
    while (rx_beat_data.size() > 0 || response_due.size() > 0)
      @(posedge clk_net);
  endtask

  // Lines of region 0 and a commit go out while the replica stays silent.
  // A net reset comes between packets, and 1 to 7 ACK or NAK frames wait
  // for its end, so the first is taken in the first net cycle after it.
  // Frames after the fourth may find the queue full, so they repeat the
  // fourth one's number and change nothing whether they are taken or not.
  task automatic net_reset_round(input int round);
    int lines;
    int frames;
    int span;
    int released;
    int new_packets;
    bit nak_first;
    logic [15:0] first;
    logic [15:0] last;
    logic [15:0] number [$];
    realtime give_up;

    lines = 1 + (round * 5) % 12;
    frames = 1 + round % 7;
    nak_first = round % 3 == 2;
    released = cm_released;
    first = model.next_packet;
    push_lines(0, lines, bursts_issued);
    bursts_issued++;
    push_commit(0);
    wait_items();
    give_up = $realtime + 2000.0;
    while (model.unsent > 0 && $realtime < give_up)
      @(posedge clk_net);
    if (model.unsent > 0)
      error($sformatf("net reset round %0d: %0d lines not sent after 2000 ns", round, model.unsent));
    last = 16'(model.next_packet - 1);
    span = int'(16'(last - first)) + 1;
    for (int i = 0; i < frames; i++)
      number.push_back(16'(first + 16'(((i < 4 ? i : 3) * span) / frames)));
    if (nak_first)
      number[0] = last;

    // net reset between packets
    wait_tx_quiet(4);
    new_packets = model.packets_new;
    assert_net_reset();
    for (int i = frames - 1; i >= 0; i--)
      inject(nak_first && i == 0, model.session(), number[i], FORM_GOOD);
    first_rx_pending = 1;
    repeat (1 + round % 4) @(posedge clk_net);
    release_net_reset();

    // then ACKs of the last packet, spaced, until the commit leaves
    for (int i = 0; i < 3 && cm_released == released; i++) begin
      wait_rx_idle();
      repeat (40) @(posedge clk_net);
      inject(0, model.session(), last, FORM_GOOD);
      wait_rx_idle();
      give_up = $realtime + core_ns(400);
      while (cm_released == released && $realtime < give_up)
        @(posedge clk_core);
    end
    if (cm_released != released + 1)
      error($sformatf("net reset round %0d: %0d commits released, expected 1", round, cm_released - released));
    if (first_rx_index < 2 || first_rx_index > 4)
      error($sformatf("net reset round %0d: first RX beat taken at net edge %0d after the release",
                      round, first_rx_index));

    wait_tx_quiet(64);
    if (model.packets_new != new_packets)
      error($sformatf("net reset round %0d: %0d new packets after the net reset, with no line to send",
                      round, model.packets_new - new_packets));
    reg_check({8'd0, ADDR_LEVEL});
  endtask

  // ------------------------------------------------------------------
  // Capture pulses: one request lets exactly two edges of the selected
  // domain's clock through, counted at its own ports

  // In test mode the cfg domain runs on scan_clk, so ring_out may move only
  // at a rising edge of scan_clk
  realtime scan_rise_time = 0;

  always @(posedge scan_clk)
    scan_rise_time = $realtime;

  always @(ring_out_valid or ring_out_data)
    if (checks_on && test_mode && $realtime != scan_rise_time)
      error($sformatf("ring_out moved %0.3f ns after a rising edge of scan_clk in test mode",
                      $realtime - scan_rise_time));

  task automatic capture_request();
    @(negedge scan_clk);
    occ_capture = 1;
    repeat (3) @(negedge scan_clk);
    occ_capture = 0;
    repeat (2) @(negedge scan_clk);
  endtask

  task automatic enter_capture_mode(input bit core, input bit net);
    ready_rule_holdoff = 1_000_000;
    @(negedge scan_clk);
    test_mode = 1;
    occ_core_en = core;
    occ_net_en = net;
    capture_window = 1;
    repeat (2) @(negedge scan_clk);
  endtask

  task automatic leave_capture_mode();
    @(negedge scan_clk);
    test_mode = 0;
    occ_core_en = 0;
    occ_net_en = 0;
    repeat (4) @(posedge clk_net);
    repeat (4) @(posedge clk_core);
    capture_window = 0;
    ready_rule_holdoff = 300;
    short_check_resume = net_cycle + 400;
  endtask

  task automatic test_capture_pulses();
    logic [63:0] frame;
    logic [41:0] addr;
    logic [511:0] data;
    int range_region;
    int commit_region;

    // net: a packet held by the MAC after its second beat
    producer_lines_left = 1_000_000;
    producer_on = 1;
    while (!(tx_in_frame && frame_data.size() == 2))
      @(posedge clk_net);
    tx_ready_mode = 2;
    producer_on = 0;
    replica_hold = 1;
    cm_mode = 2;
    wait_items();
    while (rx_beat_data.size() > 0)
      @(posedge clk_net);
    wait_core(20);
    enter_capture_mode(0, 1);
    frame = {ring_node_id + 4'd1, 4'h2, 2'd1, 2'd0, 4'h9, 16'h0011, 32'h600D_F00D};
    u_ring.word0_cycle.delete();
    u_ring.send_frame(frame);
    tx_ready_mode = 0;
    capture_beats = 0;
    repeat (2) @(negedge scan_clk);
    capture_request();
    tx_ready_mode = 2;
    repeat (2) @(negedge scan_clk);
    leave_capture_mode();
    expect_burst(frame, 4, u_ring.word0_cycle[0], 4, "frame for another node in test mode");
    if (capture_beats != 2)
      error($sformatf("one capture request let %0d TX beats through, expected 2", capture_beats));
    else
      info("capture request: two TX beats taken");
    tx_ready_mode = 0;
    replica_hold = 0;
    cm_mode = 0;
    drain(10_000);

    // core: one write held on the snoop channel
    addr = advance_log(0);
    data = random_line();
    enter_capture_mode(1, 0);
    @(negedge clk_core);
    sn_valid = 1;
    sn_addr = addr;
    sn_data = data;
    capture_request();
    @(negedge clk_core);
    sn_valid = 0;
    leave_capture_mode();
    for (int i = 0; i < 2; i++)
      model.snoop(addr, data, range_region, commit_region);
    reg_check(region_addr(0, FIELD_RSTAT));
    drain(10_000);
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // Core resets while the MAC holds a beat

  // The MAC lets `held` beats of the first packet through and then holds
  // tx_tready low, so the held beat is the header for 0, a line beat up to
  // twice the line count, and the trailer after that. Eight lines make two
  // packets of four, and one line a packet whose trailer queues behind its
  // last line beat. rst_core_n is low for exactly `low_cycles` core cycles,
  // and tx_tready stays low for `stall` net cycles after it rises. With
  // `refill` the stall lasts instead until the engine is enabled again and
  // four new lines wait in the block, which must then follow the closed
  // packet as whole packets.
  task automatic reset_at_held_beat(input int round, input int lines, input int held, input int low_cycles,
                                    input int stall, input bit refill);
    int flushed;
    int inverted;
    int packets;
    string crc_kind;
    string stall_kind;
    realtime give_up;
    realtime released;

    if (model.region_on[0]) begin
      assert_core_reset();
      wait_ns(20);
      release_core_reset();
    end
    while (core_since_release < 70)
      @(posedge clk_core);
    wait_cfg(4);
    standard_regions(1);
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h000F_0400);
    enable_engine(16'h5100 + 16'(round));
    tx_beats_taken = 0;
    tx_hold_after = held;
    tx_ready_mode = 3;
    push_lines(0, lines, bursts_issued);
    bursts_issued++;
    wait_items();

    give_up = $realtime + 1000.0;
    while (!(tx_tvalid === 1'b1 && tx_tready === 1'b0) && $realtime < give_up)
      @(posedge clk_net);
    if (tx_tvalid !== 1'b1 || tx_beats_taken != held) begin
      error($sformatf("held beat round %0d: %0d beats taken and tx_tvalid %b, expected beat %0d held",
                      round, tx_beats_taken, tx_tvalid, held));
      tx_ready_mode = 0;
      return;
    end

    // lines queue behind the held beat
    wait_ns(100);
    flushed = frames_flushed;
    inverted = frames_inverted;
    assert_core_reset();
    wait_ns(core_ns(real'(low_cycles)) - 0.01);
    rst_core_n = 1;
    released = $realtime;
    if (refill) begin
      while (core_since_release < 70)
        @(posedge clk_core);
      wait_cfg(4);
      standard_regions(1);
      enable_engine(16'h5180 + 16'(round));
      packets = model.packets_new;
      push_lines(0, 4, bursts_issued);
      bursts_issued++;
      wait_items();
      wait_ns(300);
      stall = $rtoi(($realtime - released) / NET_PERIOD);
    end else begin
      repeat (stall) @(posedge clk_net);
    end
    tx_ready_mode = 0;

    // The close and the silence after it are checked by the TX monitor
    repeat (200) @(posedge clk_net);
    if (tx_in_frame || tx_tvalid !== 1'b0)
      error($sformatf("held beat round %0d: TX port still busy 200 net cycles after tx_tready rose", round));
    if (refill && model.unsent != 0)
      error($sformatf("held beat round %0d: %0d lines captured during the stall not sent after it",
                      round, model.unsent));
    stall_kind = refill ? $sformatf(", engine enabled and 4 lines captured meanwhile, %0d new packets after it",
                                    model.packets_new - packets) : "";
    if (frames_flushed != flushed + 1) begin
      error($sformatf("held beat round %0d: %0d packets closed by the core reset, expected 1",
                      round, frames_flushed - flushed));
    end else begin
      crc_kind = frames_inverted != inverted ? "inverted" : "good";
      info($sformatf("core reset of %0d core cycles at beat %0d of %0d lines, tx_tready low %0d net cycles after it%s: closed after %0d beats at ready edge %0d, CRC %s",
                     low_cycles, held, lines, stall, stall_kind, flush_beats, flush_close_edge, crc_kind));
    end
    if (refill)
      drain(3000);
  endtask

  task automatic resets_under_held_beats();
    int stalls [10] = '{0, 2, 5, 12, 30, 46, 90, 200, 400, 600};
    int round;

    assert_core_reset();
    wait_ns(20);
    release_core_reset();
    round = 0;

    // the shortest core reset, with the MAC stalled past the core's own reset
    for (int held = 0; held < 10; held++) begin
      reset_at_held_beat(round, 8, held, 1, 47 + 61 * held, 0);
      round++;
    end

    // longer resets and stalls from none to 600 net cycles
    for (int held = 0; held < 10; held++) begin
      reset_at_held_beat(round, 8, held, 1 + held % 5, stalls[(3 * held) % 10], 0);
      round++;
    end

    // one-line packets: the trailer queued behind the last line beat
    for (int held = 0; held < 4; held++) begin
      reset_at_held_beat(round, 1, held, 1, 600, 0);
      round++;
    end
    reset_at_held_beat(round, 1, 2, 1, 47, 0);
    reset_at_held_beat(round + 1, 1, 2, 5, 0, 0);
    reset_at_held_beat(round + 2, 1, 1, 3, 20, 0);
    round += 3;

    // traffic resumes as before
    while (core_since_release < 70)
      @(posedge clk_core);
    wait_cfg(4);
    standard_regions(2);
    enable_engine(16'h2224);
    producer_regions = '{0, 1};
    run_traffic(200);
    drain(10_000);
    check_quiet_registers();

    // new lines wait behind the held packet of the old session
    reset_at_held_beat(round, 8, 0, 1, 0, 1);
    reset_at_held_beat(round + 1, 8, 5, 1, 0, 1);
    reset_at_held_beat(round + 2, 1, 2, 1, 0, 1);
    reset_at_held_beat(round + 3, 8, 9, 1, 0, 1);
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // Core resets swept across the start of a packet

  // Latest net edge, and the net edge after which tx_tvalid last rose. The
  // rise is taken from samples at net edges, because an event control on
  // tx_tvalid woke at every beat in Verilator.
  realtime net_rise_time = 0;
  realtime tx_rise_time = 0;
  bit      tx_valid_before = 0;

  always @(posedge clk_net) begin
    if (tx_tvalid === 1'b1 && !tx_valid_before)
      tx_rise_time = net_rise_time;
    tx_valid_before = tx_tvalid === 1'b1;
    net_rise_time = $realtime;
  end

  // A core edge 200 to 230 ps after a net edge. Stimulus started there meets
  // both clocks at the same phases in every trial, so the header of a packet
  // rises at the same time after it.
  task automatic align_core_to_net(output realtime start);
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk_core);
      if ($realtime - net_rise_time >= 0.200 && $realtime - net_rise_time < 0.230) begin
        start = $realtime;
        return;
      end
    end
    error("bench: no core edge 200 to 230 ps after a net edge in 2000 core cycles");
    start = $realtime;
  endtask

  // Each trial enables the engine and captures one line at an aligned core
  // edge, with tx_tready high. The first trial measures when the header
  // rises. In the others rst_core_n falls at a point swept in fifths of a
  // net cycle from 8 net cycles before that time to 4 after it, so every
  // net edge at which the header is due after the fall gets five trials.
  // The TX monitor checks each closed packet and the silence after it.
  // Region 0 is [0, 16) with its commit word 0 in its own range, which
  // takes the fewest register writes.
  task automatic resets_across_header();
    localparam int TRIALS = 60;
    realtime start;
    realtime fall;
    real header_at;
    real lead;
    real late;
    int core_ps;
    int phase_ps;
    int due;
    int flushed;
    int inverted;
    int errors_before;
    int outcome;
    int tally [int][4];
    string names [4] = '{"sent nothing", "closed with the inverted CRC", "ended with the good CRC",
                         "sent a frame in error"};

    replica_deaf = 1;
    tx_ready_mode = 0;
    core_ps = $rtoi(core_period * 1000.0 + 0.5);
    header_at = 0;
    assert_core_reset();
    wait_ns(20);
    release_core_reset();

    for (int trial = -1; trial < TRIALS; trial++) begin
      while (core_since_release < 70)
        @(posedge clk_core);
      wait_cfg(4);
      reg_write(region_addr(0, FIELD_LIMIT_LO), 32'h0000_0010);
      enable_region(0);
      enable_engine(16'h5300 + 16'(trial + 1));
      wait_core(4);
      align_core_to_net(start);
      push_item(42'h5, random_line(), bursts_issued);
      bursts_issued++;

      // measuring trial: the packet goes out whole
      if (trial < 0) begin
        while (tx_rise_time <= start && $realtime < start + 1000.0)
          @(posedge clk_net);
        if (tx_rise_time <= start) begin
          error("reset sweep: no header 1000 ns after the line was captured");
          return;
        end
        header_at = tx_rise_time - start;
        wait_packets(model.packets_new + 1, 1000, "packet of the measuring trial");
        info($sformatf("reset sweep: header of a line captured at an aligned core edge rises %0.3f ns after it",
                       header_at));
        assert_core_reset();
        wait_ns(20);
        release_core_reset();
        continue;
      end

      // The fall keeps clear of core edges, where the order of events
      // would be the simulator's choice.
      lead = -8.0 * NET_PERIOD + (real'(trial) + 0.5) * NET_PERIOD / 5.0;
      fall = start + header_at + lead;
      phase_ps = $rtoi((fall - start) * 1000.0 + 0.5) % core_ps;
      if (phase_ps < 5 || phase_ps > core_ps - 5)
        fall += 0.010;
      flushed = frames_flushed;
      inverted = frames_inverted;
      errors_before = error_count;
      wait_ns(fall - $realtime);
      drop_core_reset();
      wait_ns(20);
      release_core_reset();
      while ($realtime < fall + 40.0 * NET_PERIOD)
        @(posedge clk_net);
      if (tx_in_frame || tx_tvalid !== 1'b0)
        error($sformatf("reset sweep trial %0d: TX port still busy 40 net cycles after the core reset", trial));

      // net edge after the fall at which the header was due, 0 or less if before it
      due = $rtoi((start + header_at - fall) / NET_PERIOD);
      if (real'(due) < (start + header_at - fall) / NET_PERIOD)
        due++;
      late = tx_rise_time - start - header_at;
      if (tx_rise_time > start && (late > 0.1 || late < -0.1))
        error($sformatf("bench: reset sweep trial %0d: header rose %0.3f ns after the aligned edge, measured %0.3f",
                        trial, tx_rise_time - start, header_at));
      if (due <= 0 && tx_rise_time <= start)
        error($sformatf("bench: reset sweep trial %0d: no header before the core reset", trial));

      if (error_count != errors_before)
        outcome = 3;
      else if (frames_flushed == flushed)
        outcome = 0;
      else if (frames_inverted != inverted)
        outcome = 1;
      else
        outcome = 2;
      if (frames_flushed > flushed + 1)
        error($sformatf("reset sweep trial %0d: %0d packets closed by one core reset", trial, frames_flushed - flushed));
      if (!tally.exists(due))
        tally[due] = '{0, 0, 0, 0};
      tally[due][outcome]++;
    end

    for (int due_edge = -6; due_edge <= 10; due_edge++) begin
      string line;
      if (!tally.exists(due_edge))
        continue;
      line = "";
      for (int k = 0; k < 4; k++)
        if (tally[due_edge][k] > 0)
          line = {line, line == "" ? "" : ", ", $sformatf("%0d %s", tally[due_edge][k], names[k])};
      info($sformatf("reset sweep: header due at net edge %0d after the fall: %s", due_edge, line));
    end
    for (int due_edge = 1; due_edge <= 4; due_edge++)
      if (!tally.exists(due_edge) || tally[due_edge].sum() < 2)
        error($sformatf("bench: reset sweep has fewer than 2 trials with the header due at net edge %0d", due_edge));
    replica_deaf = 0;
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // Two core resets within one MAC stall

  // A point in the core period away from its edges, like assert_core_reset,
  // moved 10 ps later where it would meet a net edge
  task automatic wait_core_reset_point();
    real phase;
    @(posedge clk_core);
    #(core_period * 0.37);
    phase = $realtime - net_rise_time;
    if (phase < 0.005 || phase > NET_PERIOD - 0.005)
      #0.010;
  endtask

  // The MAC holds beat `held` of a packet of `lines` lines when rst_core_n
  // falls for 3 core cycles. It takes `between` more beats, 16 net cycles
  // after the fall when `early` is set and 4 net cycles before the second
  // reset otherwise. The second reset falls `delay` net cycles after the core
  // has left the first one (its 66th edge after the release) and lasts 5 core
  // cycles. tx_tready stays low for `stall` net cycles after that. The TX
  // monitor checks the closed packet against the first reset, so its trailer
  // must carry the inverted CRC by the 8th ready edge after the first fall.
  // Then a new session must send whole packets. The outcome is 1 for the
  // inverted CRC, 2 for the good one and 0 for anything else.
  task automatic reset_twice_in_stall(input int round, input int lines, input int held, input int between,
                                      input bit early, input int delay, input int stall, output int outcome);
    int flushed;
    int inverted;
    int fall_cycle;
    int after;
    int packets;
    logic [255:0] header;
    realtime give_up;

    outcome = 0;
    if (!model.engine_on()) begin
      while (core_since_release < 70)
        @(posedge clk_core);
      wait_cfg(4);
      standard_regions(1);
      reg_write({8'd0, ADDR_TIMEOUT}, 32'h000F_0400);
      enable_engine(16'h5400 + 16'(round));
    end

    // packet held at beat `held`
    tx_beats_taken = 0;
    tx_hold_after = held;
    tx_ready_mode = 3;
    push_lines(0, lines, bursts_issued);
    bursts_issued++;
    wait_items();
    give_up = $realtime + 1000.0;
    while (!(tx_tvalid === 1'b1 && tx_tready === 1'b0) && $realtime < give_up)
      @(posedge clk_net);
    header = held == 0 ? tx_tdata : frame_data[0];
    if (tx_tvalid !== 1'b1 || tx_beats_taken != held || int'(header[34:32]) != lines) begin
      error($sformatf("bench: second reset round %0d: %0d beats taken, tx_tvalid %b, header of %0d lines, expected beat %0d of %0d lines held",
                      round, tx_beats_taken, tx_tvalid, header[34:32], held, lines));
      tx_ready_mode = 0;
      drain(3000);
      return;
    end
    wait_ns(100);

    // first reset
    flushed = frames_flushed;
    inverted = frames_inverted;
    assert_core_reset();
    fall_cycle = net_cycle;
    wait_ns(core_ns(3.0) - 0.01);
    rst_core_n = 1;

    // beats taken between the resets, then the second fall
    after = -1;
    while (after < delay) begin
      @(posedge clk_net);
      if (after >= 0 || core_since_release >= 66)
        after++;
      if (early ? net_cycle - fall_cycle == 16 : after == delay - 4)
        tx_hold_after = held + between;
    end
    wait_core_reset_point();
    if (tx_beats_taken != held + between)
      error($sformatf("bench: second reset round %0d: the MAC took %0d beats between the resets, expected %0d",
                      round, tx_beats_taken - held, between));
    drop_core_reset();
    wait_ns(core_ns(5.0) - 0.01);
    rst_core_n = 1;
    repeat (stall) @(posedge clk_net);
    tx_ready_mode = 0;

    // closed once, then quiet
    repeat (200) @(posedge clk_net);
    if (tx_in_frame || tx_tvalid !== 1'b0)
      error($sformatf("second reset round %0d: TX port still busy 200 net cycles after tx_tready rose", round));
    if (frames_flushed != flushed + 1)
      error($sformatf("second reset round %0d: %0d packets closed by the two core resets, expected 1",
                      round, frames_flushed - flushed));
    else if (frames_inverted != inverted + 1)
      error($sformatf("second reset round %0d: the packet held at beat %0d of %0d lines ended with the good CRC after two core resets",
                      round, held, lines));
    else
      outcome = 1;
    if (outcome == 0 && frames_flushed == flushed + 1)
      outcome = 2;
    info($sformatf("second reset round %0d: beat %0d of %0d lines held, %0d taken between, second fall %0d net cycles after the core left reset, stall %0d: closed after %0d beats at ready edge %0d, CRC %s",
                   round, held, lines, between, delay, stall, flush_beats, flush_close_edge,
                   outcome == 1 ? "inverted" : outcome == 2 ? "good" : "not closed once"));

    // a new session sends whole packets
    while (core_since_release < 70)
      @(posedge clk_core);
    wait_cfg(4);
    standard_regions(1);
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h000F_0400);
    enable_engine(16'h5480 + 16'(round));
    packets = model.packets_new;
    push_lines(0, 1 + round % 4, bursts_issued);
    bursts_issued++;
    wait_items();
    wait_packets(packets + 1, 1000, $sformatf("second reset round %0d: packets of the new session", round));
    drain(3000);
  endtask

  // One line with its last line beat held, the second reset swept over 64
  // net cycles, and four lines with the last line beat held every 4 net
  // cycles. Then the header or a line beat held, with one beat taken
  // between the resets. Last a few stalls that end at once, a second reset
  // long after the core has left the first, two beats between them or none
  // after a held header, and the trailer on the bus at the second fall.
  task automatic resets_twice_in_stall();
    int outcome;
    int round;
    int tally [4][3];
    string groups [4] = '{"one line, last line beat held", "four lines, last line beat held",
                          "header or line beat held, one beat taken between", "other stalls"};

    for (int group = 0; group < 4; group++)
      tally[group] = '{0, 0, 0};
    replica_deaf = 0;
    assert_core_reset();
    wait_ns(20);
    release_core_reset();
    round = 0;

    for (int delay = 0; delay < 64; delay++) begin
      reset_twice_in_stall(round, 1, 2, 0, 1, delay, 57, outcome);
      tally[0][outcome]++;
      round++;
    end
    for (int delay = 0; delay < 64; delay += 4) begin
      reset_twice_in_stall(round, 4, 8, 0, 1, delay, 57, outcome);
      tally[1][outcome]++;
      round++;
    end
    for (int i = 0; i < 20; i++) begin
      int lines;
      int held;
      lines = i % 10 < 2 ? 1 : 4;
      held = i % 10 < 2 ? i % 10 : i % 10 - 2;
      reset_twice_in_stall(round, lines, held, 1, i < 10, 4 + (7 * i) % 60, 57, outcome);
      tally[2][outcome]++;
      round++;
    end
    reset_twice_in_stall(round, 1, 2, 0, 1, 20, 0, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 1, 4, 8, 0, 1, 40, 0, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 2, 1, 2, 0, 1, 150, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 3, 4, 5, 0, 1, 150, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 4, 1, 0, 2, 0, 30, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 5, 4, 3, 2, 1, 10, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 6, 1, 2, 1, 1, 30, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 7, 4, 8, 1, 0, 30, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 8, 1, 0, 0, 1, 30, 57, outcome);
    tally[3][outcome]++;
    reset_twice_in_stall(round + 9, 4, 0, 0, 1, 50, 57, outcome);
    tally[3][outcome]++;

    for (int group = 0; group < 4; group++)
      info($sformatf("second core reset in the stall, %s: %0d closed with the inverted CRC, %0d with the good CRC, %0d otherwise",
                     groups[group], tally[group][1], tally[group][2], tally[group][0]));
    check_quiet_registers();
  endtask

  // A read of TIMEOUT whose first word reaches the node at the eighth cfg edge
  // after the release, the latest first cycle the specification allows
  task automatic first_access_after_cfg_reset();
    logic [63:0] frame;
    logic [63:0] words;
    int length;
    int start;
    bit timed_out;
    frame = u_ring.request(0, 4'h7, {8'd0, ADDR_TIMEOUT}, 32'd0);
    do begin
      @(posedge clk_cfg);
      #1;
    end while (cfg_since_release < 7);
    u_ring.word0_cycle.delete();
    u_ring.send_frame(frame);
    u_ring.wait_sent();
    if (u_ring.word0_cycle[0] - (cfg_cycle - cfg_since_release) != 8)
      error($sformatf("bench: first request after the cfg reset went in at edge %0d",
                      u_ring.word0_cycle[0] - (cfg_cycle - cfg_since_release)));
    u_ring.next_burst(words, length, start, 40, timed_out);
    if (timed_out)
      error("no response to a request in the first cycle after the cfg reset");
    else if (words !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'h7, 16'(ADDR_TIMEOUT), 12'd0, model.timeout})
      error($sformatf("request in the first cycle after the cfg reset answered with 0x%h", words));
  endtask

  // ------------------------------------------------------------------
  // bridge: cfg and core resets after odd and even numbers of accesses

  task automatic test_bridge();
    int spare;
    int other;

    // the last accesses go to regions that stay disabled
    spare = model.n_regions - 1;
    other = model.n_regions - 2;
    standard_regions(2);
    enable_engine(16'hB1D6);
    for (int domain = 0; domain < 2; domain++) begin
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 3 + round; i++)
          reg_write(region_addr(spare, FIELD_LIMIT_LO), $urandom);
        reg_write(region_addr(spare, FIELD_BASE_LO), 32'hA5A5_0000 + round);

        if (domain == 0) begin
          assert_cfg_reset();
          wait_cfg(2);
          release_cfg_reset();
          while (cfg_since_release < 7)
            @(posedge clk_cfg);
        end else begin
          // shortest core reset: one core cycle low
          @(posedge clk_core);
          #(core_period * 0.4);
          rst_core_n = 0;
          model.core_reset();
          restart_freed_history();
          #(core_period);
          rst_core_n = 1;
          while (core_since_release < 68)
            @(posedge clk_core);
          wait_cfg(4);
        end

        read_back_regions();
        reg_check({8'd0, ADDR_CTRL});
        reg_check({8'd0, ADDR_STATUS});
        reg_write(region_addr(other, FIELD_BASE_LO), 32'h0000_6000 + 16 * domain + round);
        reg_check(region_addr(other, FIELD_BASE_LO));
        if (domain == 1) begin
          standard_regions(2);
          enable_engine(16'hB1D6);
        end
      end
    end

    // a write pending when the core reset comes is cleared by it
    fork
      post_access(ACCESS_RAW_WRITE, region_addr(spare, FIELD_BASE_LO), 32'h5555_0001);
      begin
        wait_cfg(6);
        assert_core_reset();
        wait_ns(core_ns(2.25));
        release_core_reset();
      end
    join
    if (access_result !== RESULT_OK && access_result !== RESULT_BUSY)
      error($sformatf("write pending at the core reset answered with result %0d", access_result));
    while (core_since_release < 68)
      @(posedge clk_core);
    wait_cfg(4);
    reg_check(region_addr(spare, FIELD_BASE_LO));
    reg_check({8'd0, ADDR_CTRL});

    standard_regions(2);
    enable_engine(16'hB1D7);
    producer_regions = '{0, 1};
    run_traffic(200);
    drain(10_000);
    check_quiet_registers();

    timeout_refusals();
  endtask

  // ------------------------------------------------------------------
  // Refused TIMEOUT writes, at the end of bridge

  // Compares the register with the model, and the model with the value
  // that the interface specification gives
  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    void'(model.reg_read(addr, value));
    if (value !== expected)
      error($sformatf("model: register 0x%h holds 0x%h, expected 0x%h", addr, value, expected));
    reg_check(addr);
  endtask

  // STATUS bits 0, 2 and 3 from a refused enable, a refused region write
  // and a refused TIMEOUT write. Region 0 is enabled, region 2 is not.
  task automatic refuse_into_status(input logic [3:0] bits);
    if (bits[0]) begin
      set_region(2, 42'h000_0200_0000, 42'h000_0200_0000, {42'h000_0300_0000, 3'd0});
      reg_write_expect(region_addr(2, FIELD_RCTRL), 32'd1, RESULT_ERROR);
    end
    if (bits[2])
      reg_write_expect(region_addr(0, FIELD_LIMIT_LO), 32'h0000_5000, RESULT_ERROR);
    if (bits[3])
      reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0005_0000, RESULT_ERROR);
  endtask

  int after_reset_busy [2];
  int after_reset_served [2];
  int core_edges_after_reset = 0;
  int timeout_decode_edges [$];

  // A TIMEOUT write whose first word comes at cfg edge 2 to 4 after the
  // release of a core reset, with STATUS[3] set before the reset. The
  // release moves by whole core cycles, so the internal reset ends at
  // every point of a cfg period. BUSY performs nothing, and a served write
  // is refused or taken as at any other time.
  task automatic timeout_write_after_core_reset(input int word0_edge, input int delay, input bit zero);
    logic [31:0] data;
    logic [1:0] expected_result;
    int released;

    refuse_into_status(4'b1000);
    assert_core_reset();
    wait_ns(20);
    wait_core(delay);
    release_core_reset();
    released = cfg_cycle;
    repeat (word0_edge - 2) begin
      @(posedge clk_cfg);
      #1;
    end
    data = zero ? {12'($urandom), 4'h9, 16'd0} : {12'($urandom), 4'h9, 16'($urandom_range(1, 16'hFFFF))};
    expected_result = zero ? RESULT_ERROR : RESULT_OK;
    post_access(ACCESS_RAW_WRITE, {8'd0, ADDR_TIMEOUT}, data);
    if (u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released != word0_edge)
      error($sformatf("bench: write after a core reset went in at cfg edge %0d, not %0d",
                      u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released, word0_edge));
    if (access_result === RESULT_BUSY) begin
      after_reset_busy[zero]++;
    end else if (access_result === expected_result) begin
      after_reset_served[zero]++;
      void'(model.reg_write({8'd0, ADDR_TIMEOUT}, data));
    end else begin
      error($sformatf("write 0x%h to TIMEOUT at cfg edge %0d after a core reset: result %0d, expected %0d or BUSY",
                      data, u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released,
                      access_result, expected_result));
    end
    reg_check({8'd0, ADDR_TIMEOUT});
    reg_check({8'd0, ADDR_STATUS});
    while (core_since_release < 70)
      @(posedge clk_core);
  endtask

  task automatic timeout_refusals();
    logic [31:0] value;

    post_access(ACCESS_RAW_READ, {8'd0, ADDR_ID}, 32'd0);
    if (access_result !== RESULT_OK || access_value !== 32'h4C52_0304)
      error($sformatf("ID reads 0x%h with result %0d, expected 0x4c520304", access_value, access_result));
    expect_register({8'd0, ADDR_ID}, 32'h4C52_0304);

    // the example of the interface specification
    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0004_0020, RESULT_OK);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'hFFFF_FFFF, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0007_0000, RESULT_ERROR);
    expect_register({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0007_0020, RESULT_OK);
    expect_register({8'd0, ADDR_TIMEOUT}, 32'h0007_0020);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0008, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);

    // the retry limit stays, whatever bits 19:16 of the refused write hold
    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h000B_1234, RESULT_OK);
    for (int limit = 0; limit < 16; limit++) begin
      reg_write_expect({8'd0, ADDR_TIMEOUT}, {12'($urandom), 4'(limit), 16'd0}, RESULT_ERROR);
      expect_register({8'd0, ADDR_TIMEOUT}, 32'h000B_1234);
    end
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);

    // a single bit anywhere in 15:0 is a timeout that is taken
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      value = {12'($urandom), 4'(15 - bit_index), 16'(1 << bit_index)};
      reg_write_expect({8'd0, ADDR_TIMEOUT}, value, RESULT_OK);
      expect_register({8'd0, ADDR_TIMEOUT}, value & 32'h000F_FFFF);
    end
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);

    // zero written to other registers and reads of TIMEOUT refuse nothing
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0008, RESULT_OK);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0000, RESULT_OK);
    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'h0000_0000, RESULT_OK);
    reg_write_expect({8'd0, ADDR_LEVEL}, 32'h0000_0000, RESULT_ERROR);
    reg_write_expect(region_addr(2, FIELD_LIMIT_HI), 32'h0000_0000, RESULT_OK);
    reg_write_expect(region_addr(model.n_regions, FIELD_LIMIT_HI), 32'h0000_0000, RESULT_ERROR);
    reg_write_expect(16'h0103, 32'h0000_0000, RESULT_ERROR);
    reg_write_expect(16'h0013, 32'h0000_0000, RESULT_ERROR);
    for (int i = 0; i < 4; i++)
      reg_check({8'd0, ADDR_TIMEOUT});
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0004);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0004, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);

    // W1C of bit 3 alone and with bits 0 and 2
    refuse_into_status(4'b1101);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_000D);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0008, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0005);
    refuse_into_status(4'b1000);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_000D);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0005, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'hFFFF_FFF7, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
    refuse_into_status(4'b0101);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_000D);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_000D, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
    refuse_into_status(4'b1101);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0009, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0004);
    reg_write_expect({8'd0, ADDR_STATUS}, 32'hFFFF_FFFF, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);

    // a core reset clears bit 3 and puts TIMEOUT back
    refuse_into_status(4'b1000);
    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0003_0100, RESULT_OK);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
    assert_core_reset();
    wait_ns(20);
    release_core_reset();
    while (core_since_release < 70)
      @(posedge clk_core);
    wait_cfg(4);
    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
    expect_register({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);

    // a TIMEOUT write in the first cycles after a core reset
    timeout_decode_edges.delete();
    for (int delay = 0; delay < 12; delay++)
      for (int word0_edge = 2; word0_edge <= 4; word0_edge++) begin
        timeout_write_after_core_reset(word0_edge, delay, 1);
        if (delay % 4 == 0)
          timeout_write_after_core_reset(word0_edge, delay, 0);
      end
`ifndef VERILATOR
    timeout_decode_edges.sort();
    if (timeout_decode_edges.size() > 0)
      info($sformatf("earliest TIMEOUT access after a core reset: core edge %0d after the internal reset",
                     timeout_decode_edges[0]));
`endif
    info($sformatf("TIMEOUT writes after a core reset: %0d and %0d BUSY, %0d and %0d served (with and without zero)",
                   after_reset_busy[1], after_reset_busy[0], after_reset_served[1], after_reset_served[0]));
    if (after_reset_busy[0] == 0 || after_reset_busy[1] == 0 || after_reset_served[0] == 0 || after_reset_served[1] == 0)
      error("the TIMEOUT writes after a core reset never met both BUSY and a served write");

    // a refused write pending when a short core reset comes: the reset
    // clears whatever it set
    for (int delay = 3; delay <= 9; delay++) begin
      fork
        post_access(ACCESS_RAW_WRITE, {8'd0, ADDR_TIMEOUT}, 32'h0006_0000);
        begin
          wait_cfg(delay);
          assert_core_reset();
          wait_ns(core_ns(2.25));
          release_core_reset();
        end
      join
      if (access_result !== RESULT_ERROR && access_result !== RESULT_BUSY)
        error($sformatf("refused TIMEOUT write pending at a core reset %0d cfg cycles in: result %0d",
                        delay, access_result));
      while (core_since_release < 68)
        @(posedge clk_core);
      wait_cfg(4);
      expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
      expect_register({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
    end
  endtask

  // ------------------------------------------------------------------
  // random: everything at once

  task automatic test_random();
    int high;
    int low;
    int middle;

    // the top regions, so the region field uses its upper bits
    high = model.n_regions - 1;
    low = model.n_regions - 3;
    middle = model.n_regions - 2;
    set_region(high, 42'h000_0002_0000, 42'h000_0002_0800, {42'h000_0007_0000, 3'($urandom)});
    enable_region(high);
    set_region(low, 42'h0AB_0000_0000, 42'h0AB_0000_0400, {42'h000_0002_0100, 3'($urandom)});
    enable_region(low);
    set_region(middle, 42'h000_0300_0000, 42'h000_0300_0100, {42'h000_0300_0080, 3'($urandom)});
    enable_region(middle);
    foreach (log_next[r])
      log_next[r] = model.base[r];
    enable_engine(16'($urandom));
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0010);
    replica_latency_min = 50;
    replica_latency_max = 600;
    replica_nak = 1;
    replica_drop_every = 60;
    replica_corrupt_every = 40;
    producer_regions = '{high, low, middle};
    producer_burst_min = 1;
    producer_burst_max = 24;
    producer_gap_min = 0;
    producer_gap_max = 40;
    producer_commit_every = 2;
    producer_noise = 30;
    producer_withdraw = 20;
    tx_ready_mode = 1;
    tx_low_percent = 15;
    cm_mode = 1;
    cm_low_percent = 40;
    run_traffic(1500);
    replica_drop_every = 0;
    replica_corrupt_every = 0;
    cm_mode = 0;
    drain(30_000);
    tx_ready_mode = 0;
    check_quiet_registers();
    read_back_regions();
  endtask

  // ------------------------------------------------------------------
  // replays: the REPLAYS register

  // Packets of one line each, so that packet numbers follow the calls
  task automatic single_line_packets(input int count);
    int target;
    for (int i = 0; i < count; i++) begin
      target = model.packets_new + 1;
      push_lines(0, 1, bursts_issued);
      bursts_issued++;
      wait_packets(target, 1000, "packet of one line");
    end
  endtask

  task automatic wait_replay(input logic [15:0] seq, input int earlier, input real limit_ns, input string what);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (model.replays(seq) <= earlier) begin
      @(posedge clk_net);
      if ($realtime > give_up) begin
        error($sformatf("%s: packet %0d not replayed within %0.0f ns", what, seq, limit_ns));
        return;
      end
    end
  endtask

  task automatic nak_replay(input logic [15:0] n, input string what);
    int earlier;
    earlier = model.replays(n);
    inject(1, model.session(), n, FORM_GOOD);
    wait_replay(n, earlier, 600, what);
  endtask

  // A read of REPLAYS whose value the test states, as a check of the test itself
  task automatic expect_replays(input logic [31:0] value, input string what);
    logic [31:0] expected;
    void'(model.reg_read({8'd0, ADDR_REPLAYS}, expected));
    if (!model.replays_fixed() || expected !== value)
      error($sformatf("%s: test expects REPLAYS 0x%h, the model disagrees", what, value));
    reg_check({8'd0, ADDR_REPLAYS});
  endtask

  task automatic acknowledge_all();
    if (model.base_packet != model.next_packet)
      inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
    drain(3000);
  endtask

  task automatic wait_ring_word0();
    do
      @(posedge clk_cfg);
    while (ring_in_valid !== 1'b1);
  endtask

  // Meets of an access to REPLAYS with a count, sorted by the edge of the
  // register file at which each takes effect
  int meets_early = 0;
  int meets_late = 0;
  int meets_timed = 0;
  int meets_close = 0;

`ifndef VERILATOR
  int replays_edge = 0;
  int replays_decode_edge [$];
  int replays_count_edge [$];
`endif

  // Edges from the access being decoded to the count arriving, where the
  // build can see them
  function automatic bit meet_offset(output int offset);
`ifdef VERILATOR
    offset = 0;
    return 0;
`else
    if (replays_decode_edge.size() != 1 || replays_count_edge.size() != 1) begin
      offset = 0;
      return 0;
    end
    offset = replays_count_edge[0] - replays_decode_edge[0];
    return 1;
`endif
  endfunction

  function automatic void meet_start();
`ifndef VERILATOR
    replays_decode_edge.delete();
    replays_count_edge.delete();
`endif
  endfunction

  // A write clears in the edge that ends its decode cycle, and a count that
  // the register file takes at that edge or later is added after the clear.
  // A read takes the value before a count taken at its own edge. Where the
  // build cannot see the edges, either order is allowed.
  function automatic void meet_check(input bit write, input int kind, input logic [31:0] prior,
                                     input logic [31:0] value, input bit timed, input int offset,
                                     input string what);
    logic [31:0] one;
    logic [31:0] counted;
    bit early;

    one = kind == REPLAY_NAK ? 32'h0000_0001 : 32'h0001_0000;
    counted = prior + one;
    if (write && value !== one && value !== 32'd0) begin
      error($sformatf("%s: clear of REPLAYS 0x%h meeting a count leaves 0x%h, expected 0x%h or 0",
                      what, prior, value, one));
      return;
    end
    if (!write && value !== prior && value !== counted) begin
      error($sformatf("%s: read of REPLAYS 0x%h meeting a count returns 0x%h, expected 0x%h or 0x%h",
                      what, prior, value, prior, counted));
      return;
    end
    early = write ? value === 32'd0 : value === counted;
    if (early)
      meets_early++;
    else
      meets_late++;

    if (timed) begin
      meets_timed++;
      if (offset == 0 || offset == 1)
        meets_close++;
      if (early != (offset < 0))
        error($sformatf("%s: count taken %0d edges after the access is decoded, REPLAYS 0x%h -> 0x%h",
                        what, offset, prior, value));
    end
  endfunction

  // A clear or a read whose first ring word leads a NAK by a swept time. The
  // NAK's replay is counted when packet first + 1 is set up again, so the
  // count moves across the access as the time grows.
  task automatic meet_nak(input bit write, input real lead_ns);
    logic [15:0] first;
    logic [31:0] prior;
    logic [31:0] value;
    bit          timed;
    int          offset;

    single_line_packets(2);
    first = 16'(model.next_packet - 2);
    nak_replay(first, "NAK ahead of a meeting access");
    if (!model.replays_fixed())
      error("REPLAYS not settled before a meeting access");
    void'(model.reg_read({8'd0, ADDR_REPLAYS}, prior));

    meet_start();
    fork
      post_access(write ? ACCESS_RAW_WRITE : ACCESS_PEEK, {8'd0, ADDR_REPLAYS}, 32'($urandom));
      begin
        wait_ring_word0();
        wait_ns(lead_ns);
        inject(1, model.session(), 16'(first + 1), FORM_GOOD);
      end
    join
    if (access_result !== RESULT_OK)
      error($sformatf("access to REPLAYS meeting a NAK: result %0d", access_result));
    value = access_value;
    wait_replay(16'(first + 1), 1, 600, "NAK meeting an access");
    timed = meet_offset(offset);
    if (write)
      reg_read({8'd0, ADDR_REPLAYS}, value);
    meet_check(write, REPLAY_NAK, prior, value, timed, offset,
               $sformatf("NAK %0.1f ns after the first ring word", lead_ns));
    model.replays_assume(write ? value : prior + 32'h0000_0001);
    acknowledge_all();
  endtask

  // Lead of the NAK over the access's first ring word, for step 0 to 39. The
  // access is decoded 5 cfg and 3 to 4 core cycles after that word, and a
  // NAK is counted 4 net and about 16 core cycles after it goes in. The
  // sweep runs from 6.5 core cycles before that meeting point to 6.5 after,
  // in thirds of a core cycle.
  function automatic real nak_meet_lead_ns(int step);
    return 5.0 * CFG_PERIOD - 4.0 * NET_PERIOD + core_ns(real'(step) / 3.0 - 19.0);
  endfunction

  // Lead of the timeout count over the access, for step 0 to 35. A posted
  // access goes out at the register server's next cfg edge, and is decoded
  // 6 cfg and 3 to 4 core cycles after that edge. The sweep moves the count
  // from just ahead of the decode edge to 15 core cycles after it, in steps
  // of 0.45 core cycles, and the server's wait of up to one cfg cycle delays
  // the decode on top.
  function automatic real timeout_meet_lead_ns(int step);
    return 6.0 * CFG_PERIOD + core_ns(2.9 + 0.45 * real'(step));
  endfunction

  // Between one timeout meet and the next the bench makes a clear and its
  // read-back, two ring accesses of 19 cfg cycles and one cycle to align.
  // TIMEOUT is the smallest that gives them a whole period.
  function automatic int meet_timeout_units();
    int units;
    units = 1;
    while (core_ns(real'((units + 1) * 64)) < 39.0 * CFG_PERIOD)
      units++;
    return units;
  endfunction

  // The same with timeouts. A packet that is only replayed by timeouts
  // times out again every TIMEOUT + 1 units of 64 core cycles, so the next
  // count lies one such period after the previous one, and each access goes
  // in a swept time ahead of that point, with the last replay's header as
  // the mark. A NAK one period ahead of each clear keeps the other count
  // above zero.
  task automatic meet_timeouts(input int pairs, input int first_step);
    logic [15:0] first;
    logic [31:0] prior;
    logic [31:0] value;
    realtime     mark;
    realtime     post_at;
    real         period_ns;
    real         lead_ns;
    int          replays;
    bit          write;
    bit          timed;
    int          offset;

    period_ns = real'((timeout_units + 1) * 64) * core_period;
    single_line_packets(1);
    first = 16'(model.next_packet - 1);
    for (int k = 0; k < 2 * pairs; k++) begin
      write = k % 2 == 0;
      lead_ns = timeout_meet_lead_ns(first_step + k);
      if (write) begin
        nak_replay(first, "NAK ahead of a clear meeting a timeout");
        replays = model.replays(first);
        wait_replay(first, replays, 2.0 * period_ns, "timeout ahead of a clear");
        replays = model.replays(first);
      end
      mark = packet_time[packet_time.size() - 1];
      if (!model.replays_fixed())
        error("REPLAYS not settled before a meeting access");
      void'(model.reg_read({8'd0, ADDR_REPLAYS}, prior));
      post_at = mark + period_ns - replay_lag_ns() - lead_ns;
      if (post_at < $realtime) begin
        error($sformatf("bench: access to meet a timeout %0.1f ns late", $realtime - post_at));
        break;
      end
      wait_ns(post_at - $realtime);
      meet_start();
      post_access(write ? ACCESS_RAW_WRITE : ACCESS_PEEK, {8'd0, ADDR_REPLAYS}, 32'($urandom));
      if (access_result !== RESULT_OK)
        error($sformatf("access to REPLAYS meeting a timeout: result %0d", access_result));
      value = access_value;
      wait_replay(first, replays, period_ns, "timeout meeting an access");
      replays = model.replays(first);
      timed = meet_offset(offset);
      if (write)
        reg_read({8'd0, ADDR_REPLAYS}, value);
      meet_check(write, REPLAY_TIMEOUT, prior, value, timed, offset,
                 $sformatf("timeout %0.1f ns after the access", lead_ns));
      model.replays_assume(write ? value : prior + 32'h0001_0000);
    end
    acknowledge_all();
  endtask

  // A read or a write of REPLAYS as the first request after a core reset.
  // Requests may still get BUSY for a few cfg cycles after the reset ends.
  task automatic replays_access_after_core_reset(input int edge_after, input bit write);
    int released;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    released = cfg_cycle;
    while (rst_core_n !== 1'b1) begin
      @(posedge clk_cfg);
      released = cfg_cycle;
    end
    while (cfg_cycle < released + edge_after - 1)
      @(posedge clk_cfg);
    post_access(write ? ACCESS_RAW_WRITE : ACCESS_RAW_READ, {8'd0, ADDR_REPLAYS}, 32'hFFFF_FFFF);
    info($sformatf("%s of REPLAYS at cfg edge %0d after the core reset: result %0d, 0x%h",
                   kind, u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released,
                   access_result, access_value));
    if (access_result !== RESULT_OK && access_result !== RESULT_BUSY)
      error($sformatf("first access to REPLAYS after a core reset: result %0d", access_result));
    if (!write && access_value !== 32'd0)
      error($sformatf("first read of REPLAYS after a core reset returns 0x%h", access_value));
    reg_check({8'd0, ADDR_REPLAYS});
  endtask

  task automatic quiet_core_reset(input int edge_after, input bit write, input logic [15:0] session);
    assert_core_reset();
    wait_ns(20);
    release_core_reset();
    scheduler_stopped = 0;
    replays_access_after_core_reset(edge_after, write);
    reg_check({8'd0, ADDR_STATUS});
    while (core_since_release < 70)
      @(posedge clk_core);
    standard_regions(2);
    enable_engine(session);
  endtask

  task automatic test_replays();
    logic [15:0] first;
    logic [15:0] seq;
    logic [31:0] value;
    logic [31:0] kept;
    int earlier;
    int resent;
    int accepted;
    int reset_edge;
    real gap_cycles [4] = '{0.0, 5.625, 11.25, 22.5};

    standard_regions(2);
    enable_engine(16'h5EA1);
    ready_rule_on = 1;
    replica_deaf = 1;

    // NAK(7) with packets 5 to 9 outstanding, then a timeout. Packets count
    // from 0 after the core reset at the start of the run. NAK(7)
    // acknowledges packets 5 and 6, so the timeout is of packet 7.
    single_line_packets(10);
    if (model.next_packet != 16'd10)
      error($sformatf("example needs packets 0 to 9, %0d packets sent", model.next_packet));
    inject(0, model.session(), 16'd4, FORM_GOOD);
    wait_ns(60);
    nak_replay(16'd7, "NAK(7)");
    expect_replays(32'h0000_0001, "NAK(7)");
    inject(1, model.session(), 16'd7, FORM_GOOD);
    wait_ns(300);
    if (model.replays(16'd7) != 1)
      error($sformatf("NAK(7) again while its replay is outstanding: packet 7 replayed %0d times",
                      model.replays(16'd7)));
    expect_replays(32'h0000_0001, "NAK(7) again");
    wait_replay(16'd7, 1, timeout_wait_ns(), "timeout of packet 7");
    expect_replays(32'h0001_0001, "timeout of packet 7");
    acknowledge_all();
    expect_replays(32'h0001_0001, "example acknowledged");

    // any value written clears both counts, which then start again
    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'h0001_0001, RESULT_OK);
    expect_replays(32'h0000_0000, "cleared");
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0008);
    timeout_units = 8;
    for (int i = 1; i <= 3; i++) begin
      single_line_packets(2);
      nak_replay(16'(model.next_packet - 2), "NAK");
      acknowledge_all();
      expect_replays({16'd0, 16'(i)}, "NAK replays");
    end
    for (int i = 1; i <= 2; i++) begin
      single_line_packets(1);
      wait_replay(16'(model.next_packet - 1), 0, timeout_wait_ns(), "timeout");
      acknowledge_all();
      expect_replays({16'(i), 16'd3}, "timeout replays");
    end
    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'h0000_0000, RESULT_OK);
    expect_replays(32'h0000_0000, "cleared by writing 0");

    // A NAK with an ACK or a second NAK right behind it. Whether the first
    // replay is set up before the next frame overtakes it depends on timing,
    // so the model counts it only if its packet is resent.
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
    timeout_units = 32;
    resent = 0;
    for (int i = 0; i < 8; i++) begin
      single_line_packets(3);
      first = 16'(model.next_packet - 3);
      earlier = model.replays(first);
      inject(1, model.session(), first, FORM_GOOD);
      wait_ns(core_ns(gap_cycles[i % 4]));
      if (i < 4)
        inject(0, model.session(), 16'(first + 2), FORM_GOOD);
      else
        inject(1, model.session(), 16'(first + 1), FORM_GOOD);
      wait_ns(400);
      if (model.replays(first) > earlier)
        resent++;
      acknowledge_all();
    end
    wait_ns(model.nak_settle_ns());
    info($sformatf("NAK overtaken by an ACK or a NAK: the first replay resent in %0d of 8", resent));
    reg_check({8'd0, ADDR_REPLAYS});

    // NAK(first + 3) at each point of the replay started by NAK(first). A
    // packet already resent by that replay must be resent again. Both NAKs
    // take the same way in, and the scheduler sets up the replayed packets
    // in core cycles, so the gap steps in core cycles.
    for (int i = 0; i < 24; i++) begin
      real gap;
      single_line_packets(12);
      first = 16'(model.next_packet - 12);
      gap = core_ns(54.0 + 1.125 * i);
      inject(1, model.session(), first, FORM_GOOD);
      wait_ns(gap);
      accepted = rx_frames_accepted;
      inject(1, model.session(), 16'(first + 3), FORM_GOOD);
      while (rx_frames_accepted == accepted)
        @(posedge clk_net);
      earlier = model.replays(16'(first + 3));
      wait_ns(400);
      if (model.replays(16'(first + 3)) <= earlier)
        error($sformatf("NAK(%0d) %0.1f ns into the replay of NAK(%0d): packet %0d, sent %0d times before it, not sent again",
                        first + 3, gap, first, first + 3, earlier));
      inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
      wait_ns(200);
    end
    drain(3000);
    wait_ns(model.nak_settle_ns());
    reg_check({8'd0, ADDR_REPLAYS});

    // a clear or a read meeting a count, NAK and timeout
    meets_early = 0;
    meets_late = 0;
    meets_timed = 0;
    meets_close = 0;
    for (int i = 0; i < 40; i++)
      meet_nak(i % 2 == 0, nak_meet_lead_ns(i));
    info($sformatf("accesses meeting a NAK count: %0d before the count, %0d after it, %0d timed, %0d within one edge",
                   meets_early, meets_late, meets_timed, meets_close));
    if (meets_early == 0 || meets_late == 0)
      error("the NAK sweep did not move the count across the access");
    meets_early = 0;
    meets_late = 0;
    meets_timed = 0;
    meets_close = 0;
    timeout_units = meet_timeout_units();
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h000F_0000 | 32'(timeout_units));
    for (int i = 0; i < 6; i++)
      meet_timeouts(3, 6 * i);
    info($sformatf("accesses meeting a timeout count at TIMEOUT %0d: %0d before the count, %0d after it, %0d timed, %0d within one edge",
                   timeout_units, meets_early, meets_late, meets_timed, meets_close));
    if (meets_early == 0 || meets_late == 0)
      error("the timeout sweep did not move the count across the access");
    wait_ns(model.nak_settle_ns());
    reg_check({8'd0, ADDR_REPLAYS});

    // Retry limit 2: two timeouts are counted and the third stops the
    // scheduler uncounted, and so is a NAK to the stopped scheduler. Then
    // retry limit 1, where a NAK after one timeout passes the limit. A core
    // reset restarts the engine each time, with a REPLAYS access in the first
    // cycles after it.
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0002_0004);
    timeout_units = 4;
    reg_write({8'd0, ADDR_REPLAYS}, 32'd0);
    single_line_packets(1);
    seq = 16'(model.next_packet - 1);
    wait_ns(real'(5 * 6 * 64) * core_period);
    if (model.replays(seq) != 2)
      error($sformatf("packet %0d replayed %0d times with retry limit 2", seq, model.replays(seq)));
    scheduler_stopped = 1;
    model.retry_limit_passed();
    reg_check({8'd0, ADDR_STATUS});
    expect_replays(32'h0002_0000, "third timeout past the retry limit");
    inject(1, model.session(), seq, FORM_GOOD);
    wait_ns(500);
    if (model.replays(seq) != 2)
      error($sformatf("NAK(%0d) to a stopped scheduler started a replay", seq));
    expect_replays(32'h0002_0000, "NAK to a stopped scheduler");
    quiet_core_reset(1, 0, 16'h5EA2);

    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0001_0008);
    timeout_units = 8;
    single_line_packets(1);
    seq = 16'(model.next_packet - 1);
    wait_replay(seq, 0, timeout_wait_ns(), "timeout with retry limit 1");
    inject(1, model.session(), seq, FORM_GOOD);
    wait_ns(600);
    if (model.replays(seq) != 1)
      error($sformatf("NAK(%0d) after a timeout at retry limit 1: packet replayed %0d times", seq, model.replays(seq)));
    scheduler_stopped = 1;
    model.retry_limit_passed();
    reg_check({8'd0, ADDR_STATUS});
    expect_replays(32'h0001_0000, "NAK past the retry limit");
    quiet_core_reset(2, 1, 16'h5EA3);

    // Counts of both kinds ahead of the resets in traffic
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0008);
    timeout_units = 8;
    single_line_packets(1);
    wait_replay(16'(model.next_packet - 1), 0, timeout_wait_ns(), "timeout ahead of the resets");
    acknowledge_all();
    single_line_packets(2);
    nak_replay(16'(model.next_packet - 1), "NAK ahead of the resets");
    acknowledge_all();
    expect_replays(32'h0001_0001, "ahead of the resets");
    void'(model.reg_read({8'd0, ADDR_REPLAYS}, kept));
    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
    timeout_units = 32;

    replica_deaf = 0;
    replica_latency_min = 150;
    replica_latency_max = 250;
    producer_regions = '{0, 1};
    producer_burst_min = 4;
    producer_burst_max = 16;
    producer_gap_min = 16;
    producer_gap_max = 40;
    producer_lines_left = 1_000_000;
    producer_on = 1;
    wait_ns(1000);

    // Net resets in traffic, each released at another point of a REPLAYS
    // read, so that one read is decoded as the core sees the net side leave
    // reset and sets up the replay that is not counted
    for (int i = 0; i < 9; i++) begin
      wait_tx_inside_packet();
      fork
        reg_check({8'd0, ADDR_REPLAYS});
        begin
          wait_ring_word0();
          wait_ns(20.0 + 6.0 * i);
          assert_net_reset();
          repeat (3) @(posedge clk_net);
          release_net_reset();
        end
      join
      wait_ns(700);
      if (!model.replays_fixed())
        error("REPLAYS has more than one allowed value after a net reset in traffic");
      reg_check({8'd0, ADDR_REPLAYS});
    end

    // cfg reset alone in traffic, and a read of REPLAYS in the first cycle after it
    wait_tx_inside_packet();
    assert_cfg_reset();
    wait_cfg(3);
    release_cfg_reset();
    do begin
      @(posedge clk_cfg);
      #1;
    end while (cfg_since_release < 7);
    u_ring.word0_cycle.delete();
    post_access(ACCESS_READ, {8'd0, ADDR_REPLAYS}, 32'd0);
    if (u_ring.word0_cycle[0] - (cfg_cycle - cfg_since_release) > 9)
      error($sformatf("bench: first REPLAYS read after the cfg reset went in at edge %0d",
                      u_ring.word0_cycle[0] - (cfg_cycle - cfg_since_release)));
    expect_replays(kept, "after a cfg reset");

    // A clear of REPLAYS cut by a cfg reset may or may not be performed
    u_ring.send_frame(u_ring.request(1, 4'h2, {8'd0, ADDR_REPLAYS}, 32'h0), 0);
    u_ring.wait_sent();
    wait_cfg(1);
    reset_edge = cfg_cycle;
    assert_cfg_reset();
    wait_cfg(4);
    release_cfg_reset();
    while (cfg_since_release < 7)
      @(posedge clk_cfg);
    while (u_ring.burst_words.size() > 0) begin
      if (u_ring.burst_start[0] > reset_edge)
        error($sformatf("frame 0x%h on ring_out after the cfg reset", u_ring.burst_words[0]));
      void'(u_ring.burst_words.pop_front());
      void'(u_ring.burst_length.pop_front());
      void'(u_ring.burst_start.pop_front());
    end
    reg_read({8'd0, ADDR_REPLAYS}, value);
    if (value === 32'd0) begin
      void'(model.reg_write({8'd0, ADDR_REPLAYS}, 32'd0));
      info("clear of REPLAYS pending at the cfg reset: performed");
    end else if (value === kept) begin
      info("clear of REPLAYS pending at the cfg reset: not performed");
    end else begin
      error($sformatf("REPLAYS reads 0x%h after a clear cut by a cfg reset, expected 0x%h or 0", value, kept));
    end

    // Core resets in traffic, each with a count ahead of it and a REPLAYS
    // access at another cfg edge after the release
    for (int i = 0; i < 4; i++) begin
      if (!producer_on) begin
        wait_items();
        standard_regions(2);
        enable_engine(16'(16'h5EB0 + i));
        producer_lines_left = 1_000_000;
        producer_on = 1;
        wait_ns(800);
      end
      wait_tx_inside_packet();
      nak_replay(16'(model.next_packet - 1), "NAK ahead of a core reset");
      if (!model.replays_fixed())
        error("REPLAYS has more than one allowed value ahead of a core reset");
      reg_check({8'd0, ADDR_REPLAYS});
      wait_tx_inside_packet();
      assert_core_reset();
      wait_ns(15);
      release_core_reset();
      replays_access_after_core_reset(1 + i, i % 2 == 1);
      while (core_since_release < 70)
        @(posedge clk_core);
    end
    wait_items();
    standard_regions(2);
    enable_engine(16'h5EA4);
    producer_regions = '{0, 1};
    run_traffic(200);
    drain(10_000);
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // longtimeout: TIMEOUT at its largest values, and a timeout that falls
  // due while the MAC holds the stream

  // One line and no answer: the packet's replay must follow its header
  // inside the timeout window and count as one timeout replay
  task automatic timeout_window(input logic [15:0] units);
    logic [15:0] seq;
    int target;

    reg_write({8'd0, ADDR_TIMEOUT}, {12'h00F, units});
    timeout_units = int'(units);
    reg_write({8'd0, ADDR_REPLAYS}, 32'd0);
    replay_gap_min = 1 << 30;
    replay_gap_max = 0;
    target = model.packets_new + 1;
    push_lines(0, 1, bursts_issued);
    bursts_issued++;
    wait_packets(target, 1000, "packet for a long timeout");
    seq = 16'(model.next_packet - 1);
    wait_replay(seq, 0, timeout_wait_ns() + 1000.0, $sformatf("TIMEOUT 0x%h", units));
    if (model.replays(seq) > 0) begin
      info($sformatf("TIMEOUT 0x%h: packet %0d replayed %0d core cycles after its header, window %0d to %0d",
                     units, seq, replay_gap_min, (timeout_units - 1) * 64, (timeout_units + 2) * 64));
      wait_ns(1000);
      if (model.replays(seq) != 1)
        error($sformatf("packet %0d replayed %0d times after one timeout at TIMEOUT 0x%h",
                        seq, model.replays(seq), units));
      expect_replays(32'h0001_0000, $sformatf("one timeout at TIMEOUT 0x%h", units));
    end
    inject(0, model.session(), seq, FORM_GOOD);
    drain(3000);
  endtask

  // The MAC holds tx_tready low from just after a packet until that
  // packet's age has passed twice the range of a 16-bit time base. Lines
  // captured meanwhile fill the TX crossing, so the scheduler is held as
  // well. The timeout is overdue when the stream moves again, and the
  // replay must follow the queued packets at once.
  task automatic timeout_behind_stall();
    logic [15:0] seq;
    int target;
    realtime header_time;
    realtime resumed;
    real gap;
    realtime give_up;

    reg_write({8'd0, ADDR_TIMEOUT}, 32'h000F_FFFF);
    timeout_units = 16'hFFFF;
    reg_write({8'd0, ADDR_REPLAYS}, 32'd0);
    target = model.packets_new + 1;
    push_lines(0, 4, bursts_issued);
    bursts_issued++;
    wait_packets(target, 1000, "packet ahead of a long MAC stall");
    seq = 16'(model.next_packet - 1);
    header_time = last_header_time[int'(seq)];
    tx_ready_mode = 2;
    push_lines(0, 32, bursts_issued);
    bursts_issued++;
    wait_items();

    wait_ns(header_time + core_ns(real'((2 * 65536 + 4096) * 64)) - $realtime);
    if (model.replays(seq) != 0 || model.packets_new != target)
      error($sformatf("packets left while tx_tready was low: %0d new, %0d replays of packet %0d",
                      model.packets_new - target, model.replays(seq), seq));
    // The short-packet rule holds only for a MAC that was always ready
    resumed = $realtime;
    short_check_resume = net_cycle + 400;
    tx_ready_mode = 0;
    wait_replay(seq, 0, core_ns(4096.0) + 200.0, "timeout overdue when the MAC stall ends");
    if (model.replays(seq) > 0) begin
      gap = (last_header_time[int'(seq)] - resumed) / core_period;
      info($sformatf("stall of %0.0f core cycles: replay of packet %0d %0.0f core cycles after tx_tready rose, behind %0d new packets",
                     (resumed - header_time) / core_period, seq, gap, model.packets_new - target));
      if (gap > 2048.0)
        error($sformatf("replay of packet %0d came %0.0f core cycles after tx_tready rose, limit 2048", seq, gap));
    end

    give_up = $realtime + 5000.0;
    while ((model.unsent > 0 || tx_in_frame) && $realtime < give_up)
      @(posedge clk_net);
    wait_ns(1000);
    if (model.replays(seq) > 1)
      error($sformatf("packet %0d replayed %0d times after one timeout behind a long MAC stall",
                      seq, model.replays(seq)));
    if (model.replays(seq) == 1)
      expect_replays(32'h0001_0000, "one timeout after a long MAC stall");
    acknowledge_all();
  endtask

  task automatic test_longtimeout();
    enable_engine(16'h1234);
    set_region(0, 42'h31_0000, 42'h31_0100, {42'h32_0000, 3'd0});
    enable_region(0);
    log_next[0] = model.base[0];
    replica_deaf = 1;
    timeout_check_on = 1;
    timeout_window(16'hFFFF);
    timeout_window(16'hFFFE);
    timeout_check_on = 0;
    timeout_behind_stall();
    replica_deaf = 0;
    check_quiet_registers();
  endtask

  initial begin : main
    real limit_ns;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("order_table_limit=%d", order_table_limit));
    void'($value$plusargs("commit_check_limit=%d", commit_check_limit));
    void'($urandom(seed));
    model = new(8);
    restart_freed_history();
    for (int r = 0; r < 16; r++) begin
      log_next[r] = '0;
      region_bursts[r] = 0;
    end
    fork
      producer();
    join_none

    case (test_name)
      "commitwrap": limit_ns = 400_000;
      "ring": limit_ns = 150_000;
      "resets": limit_ns = 600_000;
      "bridge": limit_ns = 250_000;
      "replays": limit_ns = 300_000;
      "regions": limit_ns = 1_000_000;
      "longtimeout": limit_ns = 18_000_000;
      default: limit_ns = 80_000;
    endcase
    fork
      begin
        wait_ns(limit_ns);
        error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    if (test_name == "ring")
      ring_node_id = 4'hC;
    info($sformatf("test %s, seed %0d, clk_core period %0.6f ns", test_name, seed, core_period));
    start_bench();
    bench_ready = 1;
    case (test_name)
      "workload", "ack1000", "backpressure", "loss", "regions", "ring", "resets", "bridge",
      "commitwrap", "oneline", "control", "random", "replays", "longtimeout": ;
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each test runs in a process of its own, which keeps the generated code
  // of any one process small enough to compile quickly.

  initial begin : workload
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload(500.0, 700.0, "");
      finish_run();
    end
  end

  initial begin : ack1000
    wait (bench_ready);
    if (test_name == "ack1000") begin
      test_workload(1000.0, 1000.0, "_ack1000");
      finish_run();
    end
  end

  initial begin : backpressure
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : loss
    wait (bench_ready);
    if (test_name == "loss") begin
      test_loss();
      finish_run();
    end
  end

  initial begin : regions
    wait (bench_ready);
    if (test_name == "regions") begin
      test_regions();
      finish_run();
    end
  end

  initial begin : ring
    wait (bench_ready);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin : resets
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : bridge
    wait (bench_ready);
    if (test_name == "bridge") begin
      test_bridge();
      finish_run();
    end
  end

  initial begin : commitwrap
    wait (bench_ready);
    if (test_name == "commitwrap") begin
      test_commitwrap();
      finish_run();
    end
  end

  initial begin : oneline
    wait (bench_ready);
    if (test_name == "oneline") begin
      test_oneline();
      finish_run();
    end
  end

  initial begin : control
    wait (bench_ready);
    if (test_name == "control") begin
      test_control();
      finish_run();
    end
  end

  initial begin : random
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin : replays
    wait (bench_ready);
    if (test_name == "replays") begin
      test_replays();
      finish_run();
    end
  end

  // Kept at the end of the module. Static processes draw their random seeds
  // in the order they are declared, and a block placed earlier would change
  // the stimulus of every run.
`ifndef VERILATOR
  always @(posedge dut.u_commit.clk) begin
    design_cycle++;
    if (dut.u_commit.rst_n !== 1'b1) begin
      handshakes.delete();
      snoop_captures.delete();
      gate_entries.delete();
      channel_free = design_cycle;
      cm_valid_before = 0;
    end else begin
      order_table_check();
      commit_gate_check();
    end
  end
`endif

  // Core edge of each TIMEOUT access in the first 100 edges after a core
  // reset, counted from the internal reset's end, for the bridge run's
  // report
`ifndef VERILATOR
  always @(posedge dut.u_regions.clk) begin
    if (dut.u_commit.rst_n !== 1'b1)
      core_edges_after_reset = 0;
    else if (core_edges_after_reset < 1000)
      core_edges_after_reset++;
    if (dut.u_regions.reg_req === 1'b1 && dut.u_regions.reg_addr === ADDR_TIMEOUT && core_edges_after_reset < 100)
      timeout_decode_edges.push_back(core_edges_after_reset);
  end
`endif

  // The four-state runs also sort each meet of an access to REPLAYS with a
  // count by the edges at which the register file takes them. These probes
  // only time the two against each other and drive nothing.
`ifndef VERILATOR
  always @(posedge dut.u_regions.clk) begin
    replays_edge++;
    if (dut.u_regions.reg_req === 1'b1 && dut.u_regions.reg_addr === ADDR_REPLAYS)
      replays_decode_edge.push_back(replays_edge + 1);
    if (dut.u_regions.replay_counted === 1'b1)
      replays_count_edge.push_back(replays_edge);
  end
`endif

  // Runs kept out of the sign-off list follow the blocks above, so that
  // the listed runs draw their random numbers as before
  initial begin : longtimeout
    wait (bench_ready);
    if (test_name == "longtimeout") begin
      test_longtimeout();
      finish_run();
    end
  end

endmodule
