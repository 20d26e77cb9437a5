// Ack receiver against good and malformed frames, gaps and net resets
`timescale 1ps / 1ps
module ack_receiver_tb;

  logic        clk = 1'b0;
  logic        raw_rst_n = 1'b0;
  logic        rst_n;
  logic        rx_tvalid = 1'b0;
  logic        rx_tready;
  logic [63:0] rx_tdata = '0;
  logic [7:0]  rx_tkeep = '0;
  logic        rx_tlast = 1'b0;
  logic        ack_valid;
  logic [32:0] ack_event;

  always #640 clk = !clk;

  reset_sync #(.STRETCH(0)) u_rst (
    .clk      (clk),
    .rst_in_n (raw_rst_n),
    .rst_n    (rst_n)
  );

  ack_receiver dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_tvalid (rx_tvalid),
    .rx_tready (rx_tready),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tlast  (rx_tlast),
    .ack_valid (ack_valid),
    .ack_event (ack_event)
  );

  function automatic logic [31:0] crc_of_word(logic [63:0] word);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < 64; b++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ word[b]) ? 32'hEDB88320 : 32'h0);
    end
    return ~crc;
  endfunction

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  // Frames to send, and the events they must give
  beat_t       beats [$];
  logic [32:0] expected [$];
  int          sent_good = 0;
  int          sent_bad = 0;

  task automatic add_frame();
    logic [63:0] first;
    logic [31:0] crc;
    int          shape;
    first = {31'h0, 1'($urandom()), $urandom()};
    crc = crc_of_word(first);
    shape = $urandom_range(10);
    case (shape)
      0: begin
        crc[$urandom_range(31)] ^= 1'b1;
        beats.push_back('{first, 8'hFF, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b1});
      end
      1: begin
        beats.push_back('{first, 8'h7F, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b1});
      end
      2: begin
        beats.push_back('{first, 8'hFF, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'hFF, 1'b1});
      end
      3: begin
        beats.push_back('{first, 8'hFF, 1'b1});
      end
      4: begin
        beats.push_back('{first, 8'hFF, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b1});
      end
      // A good frame inside a longer one must not count
      5: begin
        beats.push_back('{{$urandom(), $urandom()}, 8'hFF, 1'b0});
        beats.push_back('{first, 8'hFF, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b1});
      end
      6: begin
        beats.push_back('{{$urandom(), $urandom()}, 8'h3F, 1'b0});
        beats.push_back('{first, 8'hFF, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b1});
      end
      default: begin
        beats.push_back('{first, 8'hFF, 1'b0});
        beats.push_back('{{32'h0, crc}, 8'h0F, 1'b1});
      end
    endcase
  endtask

  // Source: offers beats with random gaps and holds each until taken
  int  gap_percent = 30;
  bit  quiet = 1'b0;

  // Checker: a frame gives its event only if no reset falls between its
  // first beat and the event, so a reset forgets frames in flight
  logic [32:0] in_flight [$];
  logic [32:0] frame_event;
  logic [63:0] in_first;
  bit          frame_good;
  int          beat_in_frame = 0;
  int          events = 0;
  int          errors = 0;

  always @(posedge clk) begin
    beat_t beat;
    if (rx_tready !== rst_n) begin
      $display("FAIL rx_tready %0d with rst_n %0d", rx_tready, rst_n);
      errors++;
    end
    if (!rst_n) begin
      in_flight.delete();
      beat_in_frame = 0;
    end
    if (ack_valid && rst_n) begin
      if (in_flight.size() == 0) begin
        $display("FAIL event %x from no good frame", ack_event);
        errors++;
      end else begin
        if (ack_event !== in_flight[0]) begin
          $display("FAIL event %x, expected %x", ack_event, in_flight[0]);
          errors++;
        end
        void'(in_flight.pop_front());
        events++;
      end
    end

    // Accepted beat
    if (rx_tvalid && rx_tready) begin
      beat = beats.pop_front();
      if (beat_in_frame == 0) begin
        frame_event = {beat.data[32], beat.data[15:0], beat.data[31:16]};
        frame_good = beat.keep == 8'hFF && !beat.last;
      end else if (beat_in_frame == 1) begin
        frame_good = frame_good && beat.last && beat.keep == 8'h0F && beat.data[31:0] == crc_of_word(in_first);
      end else begin
        frame_good = 1'b0;
      end
      if (beat_in_frame == 0) begin
        in_first = beat.data;
      end
      if (beat.last) begin
        if (frame_good) begin
          in_flight.push_back(frame_event);
          sent_good++;
        end else begin
          sent_bad++;
        end
        beat_in_frame = 0;
      end else begin
        beat_in_frame++;
      end
    end

    // Next offer
    if (!(rx_tvalid && !rx_tready)) begin
      if (!quiet && beats.size() < 4) begin
        add_frame();
      end
      if (beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
        rx_tvalid <= 1'b1;
        rx_tdata <= beats[0].data;
        rx_tkeep <= beats[0].keep;
        rx_tlast <= beats[0].last;
      end else begin
        rx_tvalid <= 1'b0;
        rx_tdata <= {$urandom(), $urandom()};
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #5000;
    raw_rst_n = 1'b1;
    for (int phase = 0; phase < 40; phase++) begin
      gap_percent = (phase % 2 == 0) ? 0 : $urandom_range(80);
      repeat ($urandom_range(300, 50)) @(posedge clk);
      if (phase % 3 == 1) begin
        @(negedge clk);
        #($urandom_range(1000));
        raw_rst_n = 1'b0;
        #($urandom_range(4000, 10));
        raw_rst_n = 1'b1;
      end
    end
    quiet = 1'b1;
    repeat (100) @(posedge clk);
    if (in_flight.size() != 0 || beats.size() != 0) begin
      $display("FAIL %0d events and %0d beats left over", in_flight.size(), beats.size());
      errors++;
    end
    if (events < 500 || sent_bad < 500) begin
      $display("FAIL only %0d events and %0d malformed frames", events, sent_bad);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ack_receiver seed %0d: %0d events, %0d frames dropped", seed, events, sent_bad);
    end else begin
      $error("ack_receiver: %0d errors", errors);
    end
    $finish;
  end

endmodule
