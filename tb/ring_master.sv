`timescale 1ns/1ps

// Register ring master and the ring's return path
module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam logic [3:0] MASTER_ID = 4'h1;
  localparam int RESPONSE_CYCLES = 32;

  // result of an access that got no answer
  localparam logic [1:0] RESULT_NONE = 2'd3;

  int cycle = 0;
  int errors = 0;
  bit checks_on = 0;
  int accesses = 0;
  int retries = 0;
  int busy_results = 0;
  int max_response_cycles = 0;

  // words to send, one per cycle
  bit          send_valid [$];
  bit          send_first [$];
  logic [15:0] send_word [$];
  int          word0_cycle [$];
  int          last_word_cycle = 0;

  // bursts seen on ring_out
  logic [63:0] burst_words [$];
  int          burst_length [$];
  int          burst_start [$];
  logic [63:0] current_words = '0;
  int          current_length = 0;
  int          current_start = 0;
  int          idle_run = 100;

  logic [3:0]  next_tag = '0;

  initial begin
    in_valid = 0;
    in_data = '0;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] BENCH ERROR ring: %s", $realtime, message);
  endfunction

  // drive
  always @(negedge clk) begin
    if (send_valid.size() > 0) begin
      in_valid = send_valid.pop_front();
      in_data = send_word.pop_front();
      if (send_first.pop_front())
        word0_cycle.push_back(cycle + 1);
      if (in_valid)
        last_word_cycle = cycle + 1;
    end else begin
      in_valid = 0;
      in_data = 16'($urandom);
    end
  end

  // collect
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      current_length = 0;
      idle_run = 100;
    end else if (out_valid === 1'b1) begin
      if (current_length == 0) begin
        if (checks_on && idle_run < 4)
          error($sformatf("only %0d idle cycles before a frame on ring_out", idle_run));
        current_start = cycle;
        current_words = '0;
      end
      if (current_length < 4)
        current_words[63 - 16 * current_length -: 16] = out_data;
      current_length++;
      idle_run = 0;
    end else begin
      if (checks_on && out_valid !== 1'b0)
        error("ring_out_valid is unknown");
      if (checks_on && out_data !== 16'd0)
        error($sformatf("ring_out_data is 0x%h while ring_out_valid is low", out_data));
      if (current_length > 0) begin
        if (current_length > 4)
          error($sformatf("burst of %0d words on ring_out", current_length));
        burst_words.push_back(current_words);
        burst_length.push_back(current_length);
        burst_start.push_back(current_start);
        current_length = 0;
      end
      idle_run++;
    end
  end

  task automatic send_frame(input logic [63:0] words, input int gap = 4);
    for (int i = 0; i < 4; i++) begin
      send_valid.push_back(1);
      send_first.push_back(i == 0);
      send_word.push_back(words[63 - 16 * i -: 16]);
    end
    for (int i = 0; i < gap; i++) begin
      send_valid.push_back(0);
      send_first.push_back(0);
      send_word.push_back(16'($urandom));
    end
  endtask

  task automatic send_burst(input logic [63:0] words, input int length, input int gap = 4);
    for (int i = 0; i < length; i++) begin
      send_valid.push_back(1);
      send_first.push_back(i == 0);
      send_word.push_back(words[63 - 16 * i -: 16]);
    end
    for (int i = 0; i < gap; i++) begin
      send_valid.push_back(0);
      send_first.push_back(0);
      send_word.push_back(16'($urandom));
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      send_valid.push_back(0);
      send_first.push_back(0);
      send_word.push_back(16'($urandom));
    end
  endtask

  task automatic wait_sent();
    while (send_valid.size() > 0)
      @(posedge clk);
  endtask

  // Next burst from ring_out; timed_out is set if none came within the cycles
  task automatic next_burst(output logic [63:0] words, output int length, output int start,
                            input int cycles, output bit timed_out);
    int limit;
    limit = cycle + cycles;
    timed_out = 0;
    while (burst_words.size() == 0 && cycle < limit)
      @(posedge clk);
    if (burst_words.size() == 0) begin
      timed_out = 1;
      words = '0;
      length = 0;
      start = 0;
      return;
    end
    words = burst_words.pop_front();
    length = burst_length.pop_front();
    start = burst_start.pop_front();
  endtask

  function automatic logic [63:0] request(bit write, logic [3:0] tag, logic [15:0] addr, logic [31:0] data);
    logic [15:0] word0;
    word0 = {node_id, MASTER_ID, write ? 2'd1 : 2'd0, 2'd0, tag};
    return {word0, addr, data};
  endfunction

  // Register access; a request forwarded unchanged is sent again
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [1:0] result, output logic [31:0] rdata);
    logic [63:0] frame;
    logic [63:0] words;
    logic [15:0] word0;
    int length;
    int start;
    bit timed_out;
    logic [31:0] data;

    result = RESULT_NONE;
    rdata = '0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      data = write ? wdata : $urandom;
      frame = request(write, next_tag, addr, data);
      next_tag++;
      send_frame(frame);
      wait_sent();
      next_burst(words, length, start, RESPONSE_CYCLES + 8, timed_out);
      if (timed_out) begin
        error($sformatf("no response to the access (write %0d) of 0x%h within %0d cycles",
                        write, addr, RESPONSE_CYCLES + 8));
        return;
      end
      if (start - last_word_cycle > max_response_cycles)
        max_response_cycles = start - last_word_cycle;
      if (words == frame && length == 4) begin
        retries++;
        continue;
      end

      word0 = words[63:48];
      if (length != 4 || word0[15:12] != MASTER_ID || word0[11:8] != node_id
          || word0[7:6] != (write ? 2'd3 : 2'd2) || word0[3:0] != frame[51:48]
          || words[47:32] != addr) begin
        error($sformatf("response 0x%h (%0d words) does not answer request 0x%h", words, length, frame));
        return;
      end
      if (start - last_word_cycle > RESPONSE_CYCLES)
        error($sformatf("response to 0x%h started %0d cycles after the request", addr, start - last_word_cycle));
      result = word0[5:4];
      rdata = words[31:0];
      accesses++;
      if (result == 2'd1)
        busy_results++;
      if (write && rdata != wdata)
        error($sformatf("write response to 0x%h carries 0x%h, written 0x%h", addr, rdata, wdata));
      if (!write && result != 2'd0 && rdata != 0)
        error($sformatf("read of 0x%h with result %0d returns 0x%h", addr, result, rdata));
      return;
    end
    error($sformatf("request to 0x%h forwarded 16 times, never served", addr));
  endtask

endmodule
