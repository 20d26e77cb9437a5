// TX crossing under random clock periods, traffic and resets of either side
`timescale 1ps / 1ps
module tx_crossing_tb;

  logic         clk_core = 1'b0;
  logic         clk_net = 1'b0;
  logic         raw_core_rst_n = 1'b0;
  logic         raw_net_rst_n = 1'b0;
  logic         core_rst_n;
  logic         net_rst_n;
  logic         net_rst_in_core;
  logic         core_rst_in_net;
  logic         wr_valid = 1'b0;
  logic [611:0] wr_entry = '0;
  logic [3:0]   level_core;
  logic         full;
  logic [3:0]   rd_count;
  logic [99:0]  rd_hdr [4];
  logic [511:0] rd_line;
  logic         rd_pop = 1'b0;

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

  tx_crossing dut (
    .clk_core        (clk_core),
    .scan_en         (1'b0),
    .core_rst_n      (core_rst_n),
    .net_rst_in_core (net_rst_in_core),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .level_core      (level_core),
    .full            (full),
    .clk_net         (clk_net),
    .net_rst_n       (net_rst_n),
    .core_rst_in_net (core_rst_in_net),
    .rd_count        (rd_count),
    .rd_hdr0         (rd_hdr[0]),
    .rd_hdr1         (rd_hdr[1]),
    .rd_hdr2         (rd_hdr[2]),
    .rd_hdr3         (rd_hdr[3]),
    .rd_line         (rd_line),
    .rd_pop          (rd_pop)
  );

  // Entry contents follow from epoch and number, so the reader can check them
  function automatic logic [99:0] header_of(int epoch, int number);
    return {36'h5A5A5A5A5 ^ 36'(number * 7), 32'(epoch), 32'(number)};
  endfunction

  function automatic logic [511:0] line_of(logic [99:0] header);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = header[31:0] * 32'(i + 3) ^ header[63:32];
    end
    return line;
  endfunction

  // Writer: a new epoch starts at every clear of the core side
  int  write_epoch = 0;
  int  write_number = 0;
  int  writes = 0;
  bit  core_was_clear = 1'b1;
  bit  core_rst_before = 1'b0;

  always @(posedge clk_core) begin
    if (dut.core_clear) begin
      if (!core_was_clear) begin
        write_epoch++;
        write_number = 0;
      end
      core_was_clear = 1'b1;
    end else begin
      core_was_clear = 1'b0;
      if (wr_valid && !full) begin
        write_number++;
        writes++;
      end
    end
    // Room and entries may show in the first cycle of a reset, not after
    if (!core_rst_n && !core_rst_before && (!full || level_core != 4'd12)) begin
      $error("core side shows room while the core is in reset");
    end
    core_rst_before = core_rst_n;
    if (level_core > 4'd12) begin
      $error("level %0d above twelve", level_core);
    end
    wr_valid <= traffic_on && ($urandom_range(99) < write_percent);
    wr_entry[99:0] <= header_of(write_epoch, write_number);
    wr_entry[611:100] <= line_of(header_of(write_epoch, write_number));
  end

  // Reader: after a clear of the net side only a newer epoch may appear,
  // from its first entry; otherwise entries follow one another exactly
  int  read_epoch = -1;
  int  read_number = -1;
  int  reads = 0;
  bit  net_cleared = 1'b0;
  bit  net_rst_before = 1'b0;
  int  errors = 0;

  always @(posedge clk_net) begin
    int epoch;
    int number;
    if (dut.net_clear_q) begin
      net_cleared = 1'b1;
    end
    if (!net_rst_n && !net_rst_before && rd_count != 4'd0) begin
      $error("entries shown while the net side is in reset");
    end
    net_rst_before = net_rst_n;
    for (int k = 1; k < 4; k++) begin
      if (k < int'(rd_count) && rd_hdr[k] !== header_of(int'(rd_hdr[0][63:32]), int'(rd_hdr[0][31:0]) + k)) begin
        $display("FAIL head entry %0d: %x", k, rd_hdr[k]);
        errors++;
      end
    end
    if (rd_count != 4'd0 && rd_line !== line_of(rd_hdr[0])) begin
      $display("FAIL line of epoch %0d entry %0d", rd_hdr[0][63:32], rd_hdr[0][31:0]);
      errors++;
    end
    if (rd_pop && rd_count != 4'd0) begin
      epoch = int'(rd_hdr[0][63:32]);
      number = int'(rd_hdr[0][31:0]);
      if (net_cleared ? !(epoch > read_epoch && number == 0) : !(epoch == read_epoch && number == read_number + 1)) begin
        $display("FAIL read epoch %0d entry %0d after epoch %0d entry %0d, cleared %0d", epoch, number, read_epoch, read_number, net_cleared);
        errors++;
      end
      read_epoch = epoch;
      read_number = number;
      net_cleared = 1'b0;
      reads++;
    end
    rd_pop <= (done || $urandom_range(99) < pop_percent);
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

    // Drain: every entry of the last epoch must arrive
    repeat (200) @(posedge clk_core);
    traffic_on = 1'b0;
    done = 1'b1;
    repeat (200) @(posedge clk_net);
    if (read_epoch != write_epoch || read_number != write_number - 1) begin
      $display("FAIL last read epoch %0d entry %0d, last written epoch %0d entry %0d", read_epoch, read_number, write_epoch, write_number - 1);
      errors++;
    end
    if (reads < 10000) begin
      $display("FAIL only %0d reads", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tx_crossing seed %0d: %0d writes, %0d reads, %0d epochs", seed, writes, reads, write_epoch + 1);
    end else begin
      $error("tx_crossing: %0d errors", errors);
    end
    $finish;
  end

endmodule
