// Replay counts of the register file: saturation, clears and meets
`timescale 1ps / 1ps
module replays_tb;
  import lre_pkg::*;

  localparam int N_REGIONS = 4;
  localparam logic [7:0] REPLAYS = 8'h05;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = !clk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic        replay_counted = 1'b0;
  logic        replay_by_nak = 1'b0;

  logic [N_REGIONS-1:0][ADDR_W-1:0]        region_base;
  logic [N_REGIONS-1:0][ADDR_W-1:0]        region_limit;
  logic [N_REGIONS-1:0][COMMIT_ADDR_W-1:0] region_commit;
  logic [N_REGIONS-1:0]                    region_enable;
  logic                                    engine_enable;
  logic [SESSION_W-1:0]                    session;
  logic [TIME_W-1:0]                       timeout;
  logic [RETRY_W-1:0]                      retry_limit;
  logic [N_REGIONS-1:0][SEQ_W-1:0]         next_seq;
  logic [N_REGIONS-1:0][SEQ_W-1:0]         acked;

  region_table #(.N_REGIONS(N_REGIONS)) u_regions (
    .clk, .rst_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
    .region_base, .region_limit, .region_commit, .region_enable, .engine_enable,
    .session, .timeout, .retry_limit, .next_seq, .acked,
    .seq_valid (1'b0), .seq_region ('0), .acked_add ('0),
    .buffer_used ('0), .commit_used ('0), .retry_failed (1'b0),
    .replay_counted, .replay_by_nak
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endfunction

  // Register access; the result waits for reg_done
  task automatic access(input bit write, input logic [31:0] data, output logic [31:0] value,
                        output logic [1:0] status);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = REPLAYS;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    for (int i = 0; i < 20 && reg_done !== 1'b1; i++)
      @(negedge clk);
    if (reg_done !== 1'b1)
      fail("no reg_done for an access to REPLAYS");
    value = reg_rdata;
    status = reg_status;
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_value(input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0] status;
    access(1'b0, '0, value, status);
    if (status !== 2'd0 || value !== expected)
      fail($sformatf("%s: REPLAYS reads 0x%h with status %0d, expected 0x%h", what, value, status, expected));
  endtask

  task automatic clear(input logic [31:0] data);
    logic [31:0] value;
    logic [1:0] status;
    access(1'b1, data, value, status);
    if (status !== 2'd0)
      fail($sformatf("write of 0x%h to REPLAYS: status %0d", data, status));
  endtask

  // Count pulses one cycle long with a cycle between them, as the scheduler's
  // are never closer
  task automatic count(input int pulses, input bit by_nak);
    for (int i = 0; i < pulses; i++) begin
      @(negedge clk);
      replay_counted = 1'b1;
      replay_by_nak = by_nak;
      @(negedge clk);
      replay_counted = 1'b0;
      replay_by_nak = $urandom_range(0, 1);
    end
  endtask

  function automatic logic [31:0] counts(int nak, int timeouts);
    return {16'(timeouts), 16'(nak)};
  endfunction

  // An access decoded in cycle 0 and one count pulse in cycle `offset`. The
  // clear or the read takes effect at the edge that ends cycle 0.
  task automatic meet(input bit write, input int offset, input bit by_nak, output logic [31:0] value);
    for (int cycle = -3; cycle <= 2; cycle++) begin
      @(negedge clk);
      reg_req = cycle == -1;
      reg_write = write;
      reg_addr = REPLAYS;
      reg_wdata = $urandom;
      replay_counted = cycle == offset;
      replay_by_nak = by_nak;
      if (reg_done === 1'b1)
        value = reg_rdata;
    end
    @(negedge clk);
    reg_req = 1'b0;
    replay_counted = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Saturate one count with the other at a known value
  task automatic saturate(input bit by_nak, input int other);
    string name;
    int nak;
    int timeouts;

    name = "timeout";
    if (by_nak)
      name = "NAK";

    clear(32'h0);
    count(other, !by_nak);
    count(16'hFFFD, by_nak);
    nak = by_nak ? 16'hFFFD : other;
    timeouts = by_nak ? other : 16'hFFFD;
    expect_value(counts(nak, timeouts), "below the top");
    for (int i = 0; i < 5; i++) begin
      count(1, by_nak);
      if (by_nak)
        nak = nak < 16'hFFFF ? nak + 1 : nak;
      else
        timeouts = timeouts < 16'hFFFF ? timeouts + 1 : timeouts;
      expect_value(counts(nak, timeouts), $sformatf("%s count %0d past 0xFFFD", name, i + 1));
    end
  endtask

  logic [31:0] value;
  logic [31:0] one;
  string       name;

  initial begin
    void'($urandom(1));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_value(32'h0, "after reset");

    // saturation of each count, the other untouched
    saturate(1'b1, 5);
    saturate(1'b0, 7);
    count(3, 1'b1);
    count(3, 1'b0);
    expect_value(counts(10, 16'hFFFF), "NAK count after the timeout count stopped");

    // a clear restarts both
    clear(32'hFFFF_FFFF);
    expect_value(32'h0, "cleared");
    count(2, 1'b1);
    count(1, 1'b0);
    expect_value(counts(2, 1), "counting again after a clear");

    // A clear or a read meeting a count, with both counts full beforehand.
    // A count taken at the clear's edge or later stays, and a read taken at
    // the count's edge or later sees it.
    for (int kind = 0; kind < 2; kind++) begin
      name = "timeout";
      if (kind == 1)
        name = "NAK";
      for (int offset = -2; offset <= 1; offset++) begin
        saturate(kind == 1, 16'hFFFF);
        one = kind == 1 ? counts(1, 0) : counts(0, 1);
        meet(1'b1, offset, kind == 1, value);
        expect_value(offset >= 0 ? one : 32'h0,
                     $sformatf("clear with a %s count in cycle %0d", name, offset));

        clear(32'h0);
        count(3, 1'b1);
        count(2, 1'b0);
        value = 'x;
        meet(1'b0, offset, kind == 1, value);
        if (value !== (offset >= 0 ? counts(3, 2) : counts(3, 2) + one))
          fail($sformatf("read with a %s count in cycle %0d returns 0x%h", name, offset, value));
        expect_value(counts(3, 2) + one, "after a read meeting a count");
      end
    end

    // a core reset clears both
    count(4, 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_value(32'h0, "after a core reset");

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
