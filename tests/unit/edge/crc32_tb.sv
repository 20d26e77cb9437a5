// CRC-32 against known check values
module crc32_tb;

  logic [31:0]  crc8_in;
  logic [7:0]   byte_in;
  logic [31:0]  crc8_out;
  logic [63:0]  word_in;
  logic [31:0]  crc64_out;
  logic [31:0]  state;
  logic [255:0] beat;
  logic [31:0]  beat_part;
  logic [31:0]  state_shifted;
  logic [31:0]  state_direct;
  int           errors;

  crc32_update #(.WIDTH(8)) u_crc8 (
    .crc_in  (crc8_in),
    .data    (byte_in),
    .crc_out (crc8_out)
  );

  crc32_update #(.WIDTH(64)) u_crc64 (
    .crc_in  (32'hFFFFFFFF),
    .data    (word_in),
    .crc_out (crc64_out)
  );

  // Split form used by the packer
  crc32_update #(.WIDTH(256)) u_crc_part (
    .crc_in  (32'h0),
    .data    (beat),
    .crc_out (beat_part)
  );

  crc32_update #(.WIDTH(256)) u_crc_shift (
    .crc_in  (state),
    .data    (256'h0),
    .crc_out (state_shifted)
  );

  crc32_update #(.WIDTH(256)) u_crc_direct (
    .crc_in  (state),
    .data    (beat),
    .crc_out (state_direct)
  );

  function automatic logic [255:0] text_beat(string text, int first);
    logic [255:0] packed_bytes;
    packed_bytes = '0;
    for (int i = 0; i < 32; i++) begin
      packed_bytes[8*i +: 8] = text[first + i];
    end
    return packed_bytes;
  endfunction

  task automatic check(string name, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %08x, expected %08x", name, got, expected);
      errors++;
    end
  endtask

  initial begin
    string digits;
    string text;
    errors = 0;

    // Check value of "123456789", one byte at a time
    digits = "123456789";
    crc8_in = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) begin
      byte_in = digits[i];
      #1;
      crc8_in = crc8_out;
    end
    check("bytes 123456789", ~crc8_in, 32'hCBF43926);

    // Eight bytes in one step, as in an ack frame
    for (int i = 0; i < 8; i++) begin
      word_in[8*i +: 8] = digits[i];
    end
    #1;
    check("word 12345678", ~crc64_out, 32'h9AE0DAAF);

    // 64 bytes of text in two beats, split into part and shift
    text = "The quick brown fox jumps over the lazy dog. Pack my box with fi";
    state = 32'hFFFFFFFF;
    for (int b = 0; b < 2; b++) begin
      beat = text_beat(text, 32 * b);
      #1;
      check("split against direct", state_shifted ^ beat_part, state_direct);
      state = state_shifted ^ beat_part;
    end
    check("beats of text", ~state, 32'h2EBA8693);

    // One beat of zero bytes
    state = 32'hFFFFFFFF;
    beat = '0;
    #1;
    check("zero beat", ~(state_shifted ^ beat_part), 32'h190A55AD);

    if (errors == 0) begin
      $display("PASS crc32");
    end else begin
      $error("crc32: %0d errors", errors);
    end
    $finish;
  end

endmodule
