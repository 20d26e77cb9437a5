// CRC-32 (IEEE 802.3, reflected) advanced over WIDTH data bits, byte 0 in the low bits
module crc32_update #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] Polynomial = 32'hEDB88320;

  // Inputs that reach one output bit, found by running the bit-serial
  // register on input masks. Each bit is then written as one reduction, so
  // synthesis builds a balanced XOR tree. A serial loop in the logic itself
  // was synthesized as a chain of one XOR per data bit.
  function automatic logic [WIDTH+31:0] term_mask(logic [4:0] bit_index);
    logic [WIDTH+31:0] state [32];
    logic [WIDTH+31:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = (WIDTH + 32)'(1) << i;
    end
    for (int n = 0; n < WIDTH; n++) begin
      feedback = state[0] ^ ((WIDTH + 32)'(1) << (32 + n));
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i + 1] ^ (Polynomial[i] ? feedback : '0);
      end
      state[31] = Polynomial[31] ? feedback : '0;
    end
    return state[bit_index];
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [WIDTH+31:0] Mask = term_mask(5'(j));
    assign crc_out[j] = ^({data, crc_in} & Mask);
  end

endmodule
