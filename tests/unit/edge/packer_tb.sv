// Packer behind the TX crossing: frames, CRC, backpressure, resets and rate
`timescale 1ps / 1ps
module packer_tb;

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
  logic         rd_pop;
  logic         tx_tvalid;
  logic         tx_tready = 1'b1;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;

  int core_half = 444;
  int net_half = 640;
  int write_percent = 100;
  int ready_percent = 100;
  bit traffic_on = 1'b1;
  bit only_full_packets = 1'b0;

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

  tx_crossing u_cross (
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

  packer dut (
    .clk             (clk_net),
    .rst_n           (net_rst_n),
    .core_rst_in_net (core_rst_in_net),
    .rd_count        (rd_count),
    .rd_hdr0         (rd_hdr[0]),
    .rd_hdr1         (rd_hdr[1]),
    .rd_hdr2         (rd_hdr[2]),
    .rd_hdr3         (rd_hdr[3]),
    .rd_line         (rd_line),
    .rd_pop          (rd_pop),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast)
  );

  typedef struct {
    int           count;
    logic [15:0]  session;
    logic         replay;
    logic [61:0]  desc [4];
    logic [511:0] line [4];
  } packet_t;

  packet_t packets [int];

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom();
    end
    return line;
  endfunction

  function automatic logic [31:0] crc_of_bytes(logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        crc = (crc >> 1) ^ ((crc[0] ^ bytes[i][b]) ? 32'hEDB88320 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] expected_header(int number);
    logic [255:0] beat;
    packet_t p;
    p = packets[number];
    beat = '0;
    beat[15:0] = p.session;
    beat[31:16] = 16'(number);
    beat[34:32] = 3'(p.count);
    beat[39] = p.replay;
    for (int k = 0; k < p.count; k++) begin
      beat[64 + 48*k +: 48] = {2'b0, p.desc[k][61:58], p.desc[k][41:0]};
    end
    return beat;
  endfunction

  // Scheduler model: writes whole packets; a clear abandons the one in hand
  int      packet_number = 0;
  int      entry_index = 0;
  int      last_complete = -1;
  bit      core_was_clear = 1'b1;

  task automatic new_packet();
    packet_t p;
    packet_number++;
    p.count = only_full_packets ? 4 : $urandom_range(4, 1);
    p.session = 16'($urandom());
    p.replay = 1'($urandom());
    for (int k = 0; k < 4; k++) begin
      p.desc[k] = {$urandom(), $urandom()};
      p.line[k] = random_line();
    end
    packets[packet_number] = p;
    entry_index = 0;
  endtask

  function automatic logic [611:0] entry_of(int number, int index);
    packet_t p;
    p = packets[number];
    return {p.line[index], p.desc[index], index == 0, index == p.count - 1, 16'(number), 3'(p.count), p.replay, p.session};
  endfunction

  initial begin
    new_packet();
  end

  always @(posedge clk_core) begin
    if (u_cross.core_clear) begin
      if (!core_was_clear && entry_index != 0) begin
        new_packet();
      end
      core_was_clear = 1'b1;
    end else begin
      core_was_clear = 1'b0;
      if (wr_valid && !full) begin
        entry_index++;
        if (entry_index == packets[packet_number].count) begin
          last_complete = packet_number;
          new_packet();
        end
      end
    end
    wr_valid <= traffic_on && ($urandom_range(99) < write_percent);
    wr_entry <= entry_of(packet_number, entry_index);
  end

  // Stream checker
  int          errors = 0;
  int          frames = 0;
  int          cut_frames = 0;
  int          beats_seen = 0;
  bit          in_frame = 1'b0;
  int          frame_number;
  int          beat_index;
  logic [7:0]  frame_bytes [$];
  bit          flag_low_in_frame;
  int          beats_after_flag;
  bit          core_flag_before = 1'b1;
  bit          reset_since_frame = 1'b0;
  int          last_number = 0;
  bit          held = 1'b0;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic        held_last;
  bit          measuring = 1'b0;
  int          measure_cycles = 0;
  int          measure_idle = 0;
  int          measure_lines = 0;

  task automatic fail(string text);
    $display("FAIL %s (frame %0d beat %0d)", text, frame_number, beat_index);
    errors++;
    if (errors == 20) begin
      $error("packer: stopped after 20 errors");
      $finish;
    end
  endtask

  always @(posedge clk_net) begin
    bit new_beat;
    logic [31:0] expected_crc;
    packet_t p;
    if (!net_rst_n) begin
      if (tx_tvalid) begin
        fail("tx_tvalid while the net side is in reset");
      end
      in_frame = 1'b0;
      held = 1'b0;
      reset_since_frame = 1'b1;
    end else begin
      if (!core_rst_in_net) begin
        reset_since_frame = 1'b1;
      end

      // AXI4-Stream: a beat once offered stays until taken
      if (held && !(tx_tvalid && tx_tdata === held_data && tx_tkeep === held_keep && tx_tlast === held_last)) begin
        fail("beat changed under backpressure");
      end
      new_beat = tx_tvalid && !held;
      held = tx_tvalid && !tx_tready;
      held_data = tx_tdata;
      held_keep = tx_tkeep;
      held_last = tx_tlast;

      if (in_frame && !tx_tvalid) begin
        fail("tx_tvalid low inside a frame");
      end
      // Beats shown after the core reset flag fell inside the frame
      if (new_beat && !in_frame) begin
        flag_low_in_frame = 1'b0;
        beats_after_flag = 0;
      end
      if (in_frame || new_beat) begin
        if (flag_low_in_frame && new_beat) begin
          beats_after_flag++;
        end
        flag_low_in_frame = flag_low_in_frame || !core_flag_before;
      end

      if (measuring) begin
        measure_cycles++;
        if (!tx_tvalid) begin
          measure_idle++;
        end
      end

      if (tx_tvalid && tx_tready) begin
        beats_seen++;
        if (!in_frame) begin
          frame_number = int'(tx_tdata[31:16]);
          beat_index = 0;
          frame_bytes.delete();
          if (!packets.exists(frame_number)) begin
            fail("header of an unknown packet");
          end else if (tx_tdata !== expected_header(frame_number) || tx_tkeep !== 32'hFFFFFFFF || tx_tlast) begin
            fail("header beat");
          end
          if (!reset_since_frame && frame_number != last_number + 1) begin
            fail($sformatf("packet %0d after %0d without a reset", frame_number, last_number));
          end
          if (frame_number <= last_number && frames > 0) begin
            fail("packet sent again");
          end
          in_frame = 1'b1;
        end else if (!tx_tlast) begin
          p = packets[frame_number];
          if (beat_index > 2 * p.count) begin
            fail("frame longer than its packet");
          end else if (tx_tdata !== p.line[(beat_index - 1) / 2][256 * ((beat_index - 1) % 2) +: 256] || tx_tkeep !== 32'hFFFFFFFF) begin
            fail("line beat");
          end
          if (measuring && beat_index % 2 == 0) begin
            measure_lines++;
          end
        end else begin
          p = packets[frame_number];
          expected_crc = crc_of_bytes(frame_bytes);
          if (tx_tkeep !== 32'h0000000F || tx_tdata[255:32] !== '0) begin
            fail("trailer layout");
          end
          // A frame that a core reset touched may end early and must then
          // carry the inverted CRC; whole frames may carry either
          if (flag_low_in_frame && beats_after_flag > 4) begin
            fail($sformatf("frame went on for %0d beats after the core reset", beats_after_flag));
          end
          if (flag_low_in_frame && tx_tdata[31:0] === ~expected_crc) begin
            cut_frames++;
          end else if (flag_low_in_frame && tx_tdata[31:0] === expected_crc && beat_index == 2 * p.count + 1) begin
            frames++;
          end else if (flag_low_in_frame) begin
            fail("frame cut by a core reset without an inverted CRC");
          end else begin
            frames++;
            if (tx_tdata[31:0] !== expected_crc) begin
              fail($sformatf("CRC %08x, expected %08x", tx_tdata[31:0], expected_crc));
            end
            if (beat_index != 2 * p.count + 1) begin
              fail("frame length");
            end
          end
          last_number = frame_number;
          reset_since_frame = 1'b0;
          in_frame = 1'b0;
        end
        if (in_frame) begin
          for (int i = 0; i < 32; i++) begin
            frame_bytes.push_back(tx_tdata[8*i +: 8]);
          end
        end
        beat_index++;
      end
    end
    core_flag_before = core_rst_in_net;
    tx_tready <= ($urandom_range(99) < ready_percent);
  end

  // Phases of random periods, rates, backpressure and resets
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #20000;
    raw_core_rst_n = 1'b1;
    raw_net_rst_n = 1'b1;
    for (int phase = 0; phase < 60; phase++) begin
      core_half = $urandom_range(550, 350);
      net_half = $urandom_range(800, 575);
      write_percent = (phase % 3 == 0) ? 100 : $urandom_range(100, 20);
      ready_percent = (phase % 2 == 0) ? 100 : $urandom_range(100, 30);
      repeat ($urandom_range(400, 100)) @(posedge clk_net);
      case ($urandom_range(4))
        0: begin
          raw_core_rst_n = 1'b0;
          #($urandom_range(20000, 50));
          raw_core_rst_n = 1'b1;
        end
        1: begin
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

    // Rate: four-line packets at the specified clocks, no backpressure
    core_half = 444;
    net_half = 640;
    write_percent = 100;
    ready_percent = 100;
    only_full_packets = 1'b1;
    repeat (200) @(posedge clk_net);
    wait (tx_tvalid && !in_frame);
    @(negedge clk_net);
    measuring = 1'b1;
    repeat (1000) @(posedge clk_net);
    wait (!in_frame);
    @(negedge clk_net);
    measuring = 1'b0;
    if (measure_idle != 0 || measure_lines * 10 != measure_cycles * 4) begin
      $display("FAIL rate: %0d lines in %0d cycles, %0d idle", measure_lines, measure_cycles, measure_idle);
      errors++;
    end

    // Drain: the last whole packet must arrive intact
    traffic_on = 1'b0;
    repeat (300) @(posedge clk_net);
    if (last_number != last_complete) begin
      $display("FAIL last packet sent %0d, last written %0d", last_number, last_complete);
      errors++;
    end
    if (frames < 500 || cut_frames == 0) begin
      $display("FAIL only %0d frames and %0d cut frames", frames, cut_frames);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS packer seed %0d: %0d frames, %0d cut by core reset, %0d beats, %0d lines in %0d cycles at full rate",
               seed, frames, cut_frames, beats_seen, measure_lines, measure_cycles);
    end else begin
      $error("packer: %0d errors", errors);
    end
    $finish;
  end

endmodule
