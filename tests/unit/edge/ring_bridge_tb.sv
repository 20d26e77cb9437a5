// Ring node and register bridge: serving, forwarding, busy, errors and
// resets of either side, with every register access made exactly once
`timescale 1ps / 1ps
module ring_bridge_tb;

  localparam logic [3:0] NodeId = 4'd5;

  logic        clk_cfg = 1'b0;
  logic        clk_core = 1'b0;
  logic        raw_cfg_rst_n = 1'b0;
  logic        raw_core_rst_n = 1'b0;
  logic        cfg_rst_n;
  logic        core_rst_n;
  logic        core_rst_in_cfg;
  logic        cfg_rst_in_core;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic [1:0]  reg_status = '0;

  int cfg_half = 5000;
  int core_half = 444;

  always #(cfg_half) clk_cfg = !clk_cfg;
  always #(core_half) clk_core = !clk_core;

  reset_sync #(.STRETCH(4)) u_rst_cfg (
    .clk      (clk_cfg),
    .rst_in_n (raw_cfg_rst_n),
    .rst_n    (cfg_rst_n)
  );

  reset_sync #(.STRETCH(64)) u_rst_core (
    .clk      (clk_core),
    .rst_in_n (raw_core_rst_n),
    .rst_n    (core_rst_n)
  );

  sync_2ff u_core_flag (
    .clk (clk_cfg),
    .d   (core_rst_n),
    .q   (core_rst_in_cfg)
  );

  sync_2ff u_cfg_flag (
    .clk (clk_core),
    .d   (cfg_rst_n),
    .q   (cfg_rst_in_core)
  );

  ring_node u_ring (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .node_id        (NodeId),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata)
  );

  reg_bridge u_bridge (
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_in_cfg (core_rst_in_cfg),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .rsp_rdata       (rsp_rdata),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .cfg_rst_in_core (cfg_rst_in_core),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
    if (errors == 20) begin
      $error("ring_bridge: stopped after 20 errors");
      $finish;
    end
  endtask

  // Register file model: 64 registers, the rest of the map answers ERROR
  logic [31:0] registers [64];
  int          done_delay = -1;
  int          accesses = 0;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [1:0]  status;
  } access_t;

  access_t access_log [$];
  access_t current;

  always @(posedge clk_core) begin
    reg_done <= 1'b0;
    if (!core_rst_n) begin
      foreach (registers[i]) begin
        registers[i] = '0;
      end
      done_delay = -1;
      if (reg_req) begin
        fail("register access while the core is in reset");
      end
    end else begin
      if (reg_req) begin
        if (done_delay >= 0) begin
          fail("second access before the first is done");
        end
        current.write = reg_write;
        current.addr = reg_addr;
        current.wdata = reg_wdata;
        current.status = reg_addr < 8'd64 ? 2'd0 : 2'd2;
        current.rdata = reg_addr < 8'd64 ? registers[reg_addr[5:0]] : 32'h0;
        if (reg_write && reg_addr < 8'd64) begin
          registers[reg_addr[5:0]] = reg_wdata;
        end
        done_delay = $urandom_range(25);
      end else if (done_delay == 0) begin
        reg_done <= 1'b1;
        reg_rdata <= current.rdata;
        reg_status <= current.status;
        access_log.push_back(current);
        accesses++;
        done_delay = -1;
      end else if (done_delay > 0) begin
        done_delay--;
      end
    end
  end

  // Frames sent by the master, in order, waiting for their outcome
  typedef struct {
    logic [15:0] words [$];
    int          sent_at;
    bit          for_us;
    bit          resolved;
    bit          performed;
  } frame_t;

  frame_t frames [$];
  int     cycle = 0;
  int     core_down_last = -100;
  int     bursts_in = 0;
  bit     in_valid_before = 1'b0;

  // Cycle at which the node takes each burst's first word
  always @(posedge clk_cfg) begin
    cycle++;
    if (!core_rst_in_cfg) begin
      core_down_last = cycle;
    end
    if (ring_in_valid && !in_valid_before) begin
      frames[bursts_in].sent_at = cycle;
      bursts_in++;
    end
    in_valid_before = ring_in_valid;
  end

  function automatic bit is_request_for_us(logic [15:0] word0);
    return word0[15:12] == NodeId && !word0[7];
  endfunction

  // Accesses must come from requests for us, in order, one each
  int served = 0;
  int forwarded = 0;
  int busy_answers = 0;
  int error_answers = 0;
  int latency_two = 0;
  int latency_max = 0;

  always @(posedge clk_core) begin
    if (reg_req && core_rst_n) begin
      int match;
      match = -1;
      foreach (frames[i]) begin
        if (match < 0 && frames[i].for_us && !frames[i].performed && frames[i].words.size() >= 4 && frames[i].words[1][15:8] == 8'h00
            && frames[i].words[1][7:0] == reg_addr && frames[i].words[0][6] == reg_write
            && (!reg_write || {frames[i].words[2], frames[i].words[3]} == reg_wdata)) begin
          match = i;
        end
      end
      if (match < 0) begin
        fail($sformatf("access to %02x that no open request asked for", reg_addr));
      end else begin
        frames[match].performed = 1'b1;
        for (int i = 0; i < match; i++) begin
          frames[i].performed = 1'b1;
        end
      end
    end
  end

  // Output monitor
  logic [15:0] burst [$];
  int          burst_start;
  int          idle_count = 10;
  bit          last_response_open = 1'b0;
  int          last_response_end = -100;
  int          last_response_request = -1;

  task automatic check_response(logic [15:0] words [$]);
    int   index;
    bit   write;
    logic [1:0] status;
    logic [31:0] data;
    index = -1;
    foreach (frames[i]) begin
      if (index < 0 && !frames[i].resolved && frames[i].for_us && frames[i].words.size() >= 4) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail("response to no request");
      return;
    end
    frames[index].resolved = 1'b1;
    served++;
    last_response_end = cycle;
    last_response_request = frames[index].sent_at;
    write = frames[index].words[0][6];
    status = words[0][5:4];
    data = {words[2], words[3]};
    if (words.size() != 4 || words[0][15:12] != frames[index].words[0][11:8] || words[0][11:8] != NodeId
        || words[0][7:6] != {1'b1, write} || words[0][3:0] != frames[index].words[0][3:0] || words[1] != frames[index].words[1]) begin
      fail($sformatf("response %p to request %p", words, frames[index].words));
      return;
    end
    if (frames[index].words[1][15:8] != 8'h00) begin
      error_answers++;
      if (status != 2'd2 || data != (write ? {frames[index].words[2], frames[index].words[3]} : 32'h0)) begin
        fail("address above 0xFF not answered ERROR");
      end
    end else if (status == 2'd1) begin
      busy_answers++;
      if (core_down_last < frames[index].sent_at - 2) begin
        fail("BUSY without a core reset");
      end
      if (data != (write ? {frames[index].words[2], frames[index].words[3]} : 32'h0)) begin
        fail("BUSY response data");
      end
    end else begin
      access_t performed;
      if (access_log.size() == 0) begin
        fail("answer without an access");
        return;
      end
      performed = access_log.pop_front();
      while (access_log.size() != 0 && (performed.addr != frames[index].words[1][7:0] || performed.write != write)) begin
        performed = access_log.pop_front();
      end
      if (performed.addr != frames[index].words[1][7:0] || performed.write != write || status != performed.status
          || data != (write ? performed.wdata : performed.rdata)) begin
        fail($sformatf("answer status %0d data %08x to access %p", status, data, performed));
      end
      if (status == 2'd2) begin
        error_answers++;
      end
    end
  endtask

  task automatic check_forward(logic [15:0] words [$], int start);
    int index;
    index = -1;
    foreach (frames[i]) begin
      if (index < 0 && !frames[i].resolved && frames[i].words == words) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("forwarded burst %p matches no frame", words));
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (!frames[i].resolved && !frames[i].for_us) begin
        fail("forwarded frames out of order");
      end
    end
    frames[index].resolved = 1'b1;
    forwarded++;
    if (start - frames[index].sent_at == 2) begin
      latency_two++;
    end
    if (start - frames[index].sent_at > latency_max) begin
      latency_max = start - frames[index].sent_at;
    end
    if (start - frames[index].sent_at < 2 || start - frames[index].sent_at > 10) begin
      fail($sformatf("forwarded after %0d cycles", start - frames[index].sent_at));
    end
    if (frames[index].for_us && words.size() >= 4) begin
      bit open;
      open = last_response_request < frames[index].sent_at && last_response_end >= frames[index].sent_at;
      for (int i = 0; i < index; i++) begin
        if (!frames[i].resolved && frames[i].for_us && frames[i].words.size() >= 4) begin
          open = 1'b1;
        end
      end
      if (!open) begin
        fail("request for this node forwarded while none was open");
      end
    end
  endtask

  always @(posedge clk_cfg) begin
    if (!ring_out_valid && ring_out_data != 16'h0) begin
      fail("ring_out_data not zero while idle");
    end
    if (!cfg_rst_n) begin
      if (ring_out_valid) begin
        fail("ring_out_valid while the cfg side is in reset");
      end
      burst.delete();
    end else if (ring_out_valid) begin
      if (burst.size() == 0) begin
        burst_start = cycle;
        if (idle_count < 4) begin
          fail($sformatf("only %0d idle cycles between frames", idle_count));
        end
      end
      burst.push_back(ring_out_data);
      idle_count = 0;
    end else begin
      if (burst.size() != 0) begin
        if (burst[0][11:8] == NodeId && burst[0][7]) begin
          check_response(burst);
        end else begin
          check_forward(burst, burst_start);
        end
        burst.delete();
      end
      idle_count++;
    end
  end

  // Master
  task automatic send(logic [15:0] words [$], int gap, bit at_once = 1'b0);
    frame_t f;
    f.words = words;
    f.sent_at = -1;
    f.for_us = is_request_for_us(words[0]);
    f.resolved = 1'b0;
    f.performed = 1'b0;
    frames.push_back(f);
    // Inputs change on the falling edge, away from the node's sampling edge
    foreach (words[i]) begin
      if (!(at_once && i == 0)) begin
        @(negedge clk_cfg);
      end
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
    end
    @(negedge clk_cfg);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom());
    repeat (gap - 1) @(negedge clk_cfg);
  endtask

  task automatic request(bit write, logic [15:0] addr, int gap, bit at_once = 1'b0);
    logic [15:0] words [$];
    words.push_back({NodeId, 4'd0, 1'b0, write, 2'b00, 4'($urandom())});
    words.push_back(addr);
    words.push_back(16'($urandom()));
    words.push_back(16'($urandom()));
    send(words, gap, at_once);
  endtask

  task automatic other_traffic(int gap);
    logic [15:0] words [$];
    int kind;
    kind = $urandom_range(3);
    for (int i = 0; i < 4; i++) begin
      words.push_back(16'($urandom()));
    end
    case (kind)
      0: words[0][15:12] = (NodeId + 4'($urandom_range(15, 1)));
      1: begin
        words[0][15:12] = NodeId;
        words[0][11:8] = 4'd0;
        words[0][7] = 1'b1;
      end
      2: begin
        words[0][15:12] = NodeId;
        words[0][7] = 1'b0;
        words = words[0:$urandom_range(2)];
      end
      default: begin
        words[0][15:12] = (NodeId + 4'($urandom_range(15, 1)));
        words = words[0:$urandom_range(2)];
      end
    endcase
    if (words[0][11:8] == NodeId) begin
      words[0][11:8] = 4'd0;
    end
    send(words, gap);
  endtask

  // Forget frames that a cfg reset may have cut
  task automatic cfg_reset(int length);
    @(negedge clk_cfg);
    raw_cfg_rst_n = 1'b0;
    #(length);
    raw_cfg_rst_n = 1'b1;
    wait (cfg_rst_n);
    @(negedge clk_cfg);
    foreach (frames[i]) begin
      frames[i].resolved = 1'b1;
    end
    access_log.delete();
  endtask

  task automatic core_reset(int length);
    raw_core_rst_n = 1'b0;
    #(length);
    raw_core_rst_n = 1'b1;
  endtask

  task automatic read_back();
    for (int a = 0; a < 64; a += 9) begin
      request(1'b0, 16'(a), 40);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #50000;
    raw_cfg_rst_n = 1'b1;
    raw_core_rst_n = 1'b1;
    wait (cfg_rst_n && core_rst_n);
    repeat (10) @(posedge clk_cfg);

    for (int round = 0; round < 30; round++) begin
      core_half = $urandom_range(560, 380);
      cfg_half = $urandom_range(6000, 4000);

      // Mixed traffic with requests to us, some while one is open
      repeat (12) begin
        case ($urandom_range(5))
          0, 1: request(1'($urandom()), 16'($urandom_range(80)), $urandom_range(6, 4));
          2: request(1'($urandom()), {8'($urandom_range(255, 1)), 8'($urandom())}, $urandom_range(30, 4));
          default: other_traffic($urandom_range(12, 4));
        endcase
      end
      repeat (60) @(posedge clk_cfg);

      // A reset of one side alone, after an odd or even number of accesses,
      // with the next request in the first cycle after a cfg reset
      case (round % 4)
        0: begin
          cfg_reset($urandom_range(30000, 100));
          request(1'b1, 16'($urandom_range(63)), 4, 1'b1);
        end
        1: begin
          request(1'b1, 16'($urandom_range(63)), 4);
          core_reset($urandom_range(20000, 100));
        end
        2: begin
          request(1'b1, 16'($urandom_range(63)), $urandom_range(12, 4));
          cfg_reset($urandom_range(30000, 100));
          request(1'b0, 16'($urandom_range(63)), 4, 1'b1);
        end
        default: begin
          fork
            core_reset($urandom_range(20000, 100));
            request(1'($urandom()), 16'($urandom_range(63)), 40);
          join
        end
      endcase
      repeat (100) @(posedge clk_cfg);

      // Another access, then a read-back
      request(1'b1, 16'($urandom_range(63)), 4);
      read_back();
      repeat (60) @(posedge clk_cfg);
    end

    repeat (100) @(posedge clk_cfg);
    foreach (frames[i]) begin
      if (!frames[i].resolved && !(frames[i].for_us && frames[i].words.size() < 4)) begin
        fail($sformatf("frame %p sent at %0d never came back", frames[i].words, frames[i].sent_at));
      end
    end
    if (served < 300 || forwarded < 200 || busy_answers == 0 || latency_two == 0) begin
      fail($sformatf("too little: %0d served, %0d forwarded, %0d busy, %0d at two cycles", served, forwarded, busy_answers, latency_two));
    end
    if (errors == 0) begin
      $display("PASS ring_bridge seed %0d: %0d served (%0d busy, %0d error), %0d forwarded, %0d accesses, latency 2 to %0d",
               seed, served, busy_answers, error_answers, forwarded, accesses, latency_max);
    end else begin
      $error("ring_bridge: %0d errors", errors);
    end
    $finish;
  end

endmodule
