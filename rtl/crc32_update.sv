// CRC-32 (IEEE 802.3, reflected) advanced over WIDTH data bits, byte 0 in the low bits
module crc32_update #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] Polynomial = 32'hEDB88320;

  logic feedback;

  // Bit-serial form, unrolled into an XOR network
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < WIDTH; i++) begin
      feedback = crc_out[0] ^ data[i];
      crc_out = {1'b0, crc_out[31:1]} ^ ({32{feedback}} & Polynomial);
    end
  end

endmodule
