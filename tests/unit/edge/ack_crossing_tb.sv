// Ack crossing under random clock periods, traffic and resets of either side
`timescale 1ps / 1ps
module ack_crossing_tb;

  logic         clk_core = 1'b0;
  logic         clk_net = 1'b0;
  logic         raw_core_rst_n = 1'b0;
  logic         raw_net_rst_n = 1'b0;
  logic         core_rst_n;
  logic         net_rst_n;
  logic         net_rst_in_core;
  logic         core_rst_in_net;
  logic         push_valid = 1'b0;
  logic [32:0]  push_event = '0;
  logic         push_full;
  logic         pop_valid;
  logic [32:0]  pop_event;
  logic         pop_ready = 1'b0;

  int core_half = 444;
  int net_half = 640;
  int write_percent = 100;
  int pop_percent = 100;
  bit traffic_on = 1'b1;
  bit done = 1'b0;

  // Clocks and resets as in the block
  always #(core_half) clk_core = !clk_core;
  always #(net_half) clk_net = !clk_net;

  reset_sync #(.STRETCH(64)) u_rst_core (
    .clk      (clk_core),
    .rst_in_n (raw_core_rst_n),
    .rst_n    (core_rst_n)
  );

  reset_sync #(.STRETCH(0)) u_rst_net (
    .clk      (clk_net),
    .rst_in_n (raw_net_rst_n),
    .rst_n    (net_rst_n)
  );

  sync_2ff u_net_flag (
    .clk (clk_core),
    .d   (net_rst_n),
    .q   (net_rst_in_core)
  );

  sync_2ff u_core_flag (
    .clk (clk_net),
    .d   (core_rst_n),
    .q   (core_rst_in_net)
  );

  ack_crossing dut (
    .clk_net         (clk_net),
    .net_rst_n       (net_rst_n),
    .core_rst_in_net (core_rst_in_net),
    .push_valid      (push_valid),
    .push_event      (push_event),
    .push_full       (push_full),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .net_rst_in_core (net_rst_in_core),
    .pop_valid       (pop_valid),
    .pop_event       (pop_event),
    .pop_ready       (pop_ready)
  );

  // Writer on the net side: a new epoch starts at every clear of that side
  int  write_epoch = 0;
  int  write_number = 0;
  int  writes = 0;
  bit  net_was_clear = 1'b1;
  bit  net_rst_before = 1'b0;

  always @(posedge clk_net) begin
    if (dut.net_clear) begin
      if (!net_was_clear) begin
        write_epoch++;
        write_number = 0;
      end
      net_was_clear = 1'b1;
    end else begin
      if (net_was_clear && push_full) begin
        $error("event refused in the first cycle after a clear");
      end
      net_was_clear = 1'b0;
      if (push_valid && !push_full) begin
        write_number++;
        writes++;
      end
    end
    // Room and events may show in the first cycle of a reset, not after
    if (!net_rst_n && !net_rst_before && !push_full) begin
      $error("net side takes events while the net is in reset");
    end
    net_rst_before = net_rst_n;
    push_valid <= traffic_on && ($urandom_range(99) < write_percent);
    push_event <= {9'(write_epoch), 24'(write_number)};
  end

  // Reader on the core side: after a clear only a newer epoch may appear,
  // from its first event; otherwise events follow one another exactly
  int  read_epoch = -1;
  int  read_number = -1;
  int  reads = 0;
  bit  core_cleared = 1'b0;
  bit  core_rst_before = 1'b0;
  int  errors = 0;

  always @(posedge clk_core) begin
    int epoch;
    int number;
    if (dut.core_clear_q) begin
      core_cleared = 1'b1;
    end
    if (!core_rst_n && !core_rst_before && pop_valid) begin
      $error("event shown while the core is in reset");
    end
    core_rst_before = core_rst_n;
    if (pop_valid && pop_ready) begin
      epoch = int'(pop_event[32:24]);
      number = int'(pop_event[23:0]);
      if (core_cleared ? !(epoch > read_epoch && number == 0) : !(epoch == read_epoch && number == read_number + 1)) begin
        $display("FAIL read epoch %0d event %0d after epoch %0d event %0d, cleared %0d", epoch, number, read_epoch, read_number, core_cleared);
        errors++;
      end
      read_epoch = epoch;
      read_number = number;
      core_cleared = 1'b0;
      reads++;
    end
    pop_ready <= (done || $urandom_range(99) < pop_percent);
  end

  // Phases of random periods, rates and resets
  initial begin
    int seed;
    int phases;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    phases = 120;
    #20000;
    raw_core_rst_n = 1'b1;
    raw_net_rst_n = 1'b1;
    for (int phase = 0; phase < phases; phase++) begin
      core_half = $urandom_range(550, 350);
      net_half = $urandom_range(850, 575);
      write_percent = (phase % 3 == 0) ? 100 : $urandom_range(100, 20);
      pop_percent = (phase % 4 == 1) ? 100 : $urandom_range(100, 10);
      repeat ($urandom_range(400, 100)) @(posedge clk_net);
      case ($urandom_range(3))
        0: begin
          #($urandom_range(20000, 50));
          raw_core_rst_n = 1'b0;
          #($urandom_range(20000, 50));
          raw_core_rst_n = 1'b1;
        end
        1: begin
          #($urandom_range(20000, 50));
          raw_net_rst_n = 1'b0;
          #($urandom_range(3000, 20));
          raw_net_rst_n = 1'b1;
        end
        2: begin
          raw_net_rst_n = 1'b0;
          #($urandom_range(5000, 20));
          raw_core_rst_n = 1'b0;
          #($urandom_range(5000, 20));
          raw_net_rst_n = 1'b1;
          #($urandom_range(5000, 20));
          raw_core_rst_n = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // Drain: every event of the last epoch must arrive
    repeat (200) @(posedge clk_net);
    traffic_on = 1'b0;
    done = 1'b1;
    repeat (200) @(posedge clk_core);
    if (read_epoch != write_epoch || read_number != write_number - 1) begin
      $display("FAIL last read epoch %0d event %0d, last written epoch %0d event %0d", read_epoch, read_number, write_epoch, write_number - 1);
      errors++;
    end
    if (reads < 10000) begin
      $display("FAIL only %0d reads", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ack_crossing seed %0d: %0d writes, %0d reads, %0d epochs", seed, writes, reads, write_epoch + 1);
    end else begin
      $error("ack_crossing: %0d errors", errors);
    end
    $finish;
  end

endmodule
