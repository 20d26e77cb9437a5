// Scan shift through every chain of the stitched netlist
`timescale 1ps / 1fs

module tb;

  // Chains, MaxFlops, ChainFlops, ChainLockups and ChainInverts of the netlist
  `include "chains.svh"

  localparam real CorePeriod = 888.889;
  localparam real NetPeriod = 1280.0;
  localparam real CfgPeriod = 10000.0;
  localparam real ScanPeriod = 10000.0;

  // The pattern is longer than every chain, so that each chain is loaded
  // and unloaded in full. Short chains still get 64 bits through them.
  localparam int PatternBits = MaxFlops + 64;
  localparam int Shifts = PatternBits + MaxFlops;

  logic         clk_core = 1'b0;
  logic         clk_net = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         sn_valid = 1'b0;
  logic         sn_ready;
  logic [41:0]  sn_addr = '0;
  logic [511:0] sn_data = '0;
  logic         cm_valid;
  logic         cm_ready = 1'b0;
  logic [3:0]   cm_region;
  logic [63:0]  cm_data;
  logic         tx_tvalid;
  logic         tx_tready = 1'b0;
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
  logic [3:0]   ring_node_id = 4'd1;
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

  // The functional clocks keep running through shift, as on the tester
  always #(CorePeriod / 2.0) clk_core = ~clk_core;
  always #(NetPeriod / 2.0) clk_net = ~clk_net;
  always #(CfgPeriod / 2.0) clk_cfg = ~clk_cfg;

  bit   pattern [Chains][PatternBits];
  logic unload [Chains][Shifts];

  // Functional inputs in shift
  // The shift constraints take no check on the paths from the west, east and
  // north inputs, because with scan_en high every scan flop takes SI. Every
  // functional input therefore gets new random values at each rising edge of
  // scan_clk, in the same time step, and again in the low phase, and the
  // chains must still compare.
  int functional_changes = 0;

  task automatic scramble_functional_inputs();
    sn_valid = $urandom_range(1);
    sn_addr = {$urandom(), $urandom()};
    for (int word = 0; word < 16; word++) begin
      sn_data[word * 32 +: 32] = $urandom();
    end
    cm_ready = $urandom_range(1);
    tx_tready = $urandom_range(1);
    rx_tvalid = $urandom_range(1);
    rx_tdata = {$urandom(), $urandom()};
    rx_tkeep = $urandom();
    rx_tlast = $urandom_range(1);
    ring_in_valid = $urandom_range(1);
    ring_in_data = $urandom();
    ring_node_id = $urandom();
    functional_changes++;
  endtask

  // Bits that differ when the pattern comes out after a given number of shifts
  function automatic int differences(int chain, int latency, bit invert);
    int count = 0;
    for (int bit_index = 0; bit_index < PatternBits; bit_index++) begin
      int shift = bit_index + latency - 1;
      if (shift >= Shifts || unload[chain][shift] !== (pattern[chain][bit_index] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The latency and polarity that fit the unloaded bits best, for the report
  function automatic string best_fit(int chain);
    int best_count = PatternBits + 1;
    int best_latency = 0;
    bit best_invert = 1'b0;
    for (int latency = 1; latency <= Shifts - PatternBits + 1; latency++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int count = differences(chain, latency, invert[0]);
        if (count < best_count) begin
          best_count = count;
          best_latency = latency;
          best_invert = invert[0];
        end
      end
    end
    if (best_count > PatternBits / 10) begin
      return "no latency fits";
    end
    return $sformatf("it fits best after %0d shifts%s with %0d bits off", best_latency,
                     best_invert ? " complemented" : "", best_count);
  endfunction

  initial begin
    automatic string failed_chains = "";
    automatic int flops = 0;
    automatic int lockups = 0;

    void'($urandom(20261222));
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = $urandom_range(1);
    end

    // Functional start, so the OCC sequencers leave their unknown state
    repeat (16) @(posedge clk_net);

    // Shift mode, with scan_clk low until the functional gates have closed
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (16) @(posedge clk_net);

    // Load and unload
    // The output is sampled at the end of the high phase, after the last
    // flop has taken the edge.
    for (int shift = 0; shift < Shifts; shift++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = shift < PatternBits ? pattern[chain][shift] : 1'b0;
      end
      #(ScanPeriod / 4.0) scramble_functional_inputs();
      #(ScanPeriod / 4.0) scan_clk = 1'b1;
      scramble_functional_inputs();
      #(ScanPeriod / 2.0);
      for (int chain = 0; chain < Chains; chain++) begin
        unload[chain][shift] = scan_out[chain];
      end
      scan_clk = 1'b0;
    end

    // Compare
    // The last flop of a chain of N flops shows the first bit after N edges.
    // A lockup latch passes its bit in the low phase and adds no shift.
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int count = differences(chain, ChainFlops[chain], ChainInverts[chain]);
      flops += ChainFlops[chain];
      lockups += ChainLockups[chain];
      if (count > 0) begin
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
        $display("chain %0d: %0d of %0d bits differ after %0d shifts%s, %s", chain, count, PatternBits,
                 ChainFlops[chain], ChainInverts[chain] ? " complemented" : "", best_fit(chain));
      end
    end

    if (functional_changes != 2 * Shifts) begin
      failed_chains = {failed_chains, " (functional inputs not driven)"};
    end
    $display("functional inputs: new random values %0d times in %0d shift cycles", functional_changes, Shifts);

    if (failed_chains == "") begin
      $display("scan shift: PASS, %0d chains, %0d flops and %0d lockup latches, %0d bits through each chain, functional inputs random",
               Chains, flops, lockups, PatternBits);
    end else begin
      $display("scan shift: FAIL, chains%s differ", failed_chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
