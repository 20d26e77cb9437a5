// Ack receiver: registers the RX stream and checks each two-beat ACK or NAK
// frame. A frame of the right length, tkeep and CRC-32 gives one event
// {kind, session, n}, and any other frame is dropped up to its tlast.
module ack_receiver (
  input  logic        clk,
  input  logic        rst_n,

  // MAC RX stream
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tlast,

  // events to the ack crossing
  output logic        ack_valid,
  output logic [32:0] ack_event
);

  typedef enum logic [1:0] {
    FirstBeat,
    SecondBeat,
    Discard
  } parse_t;

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [7:0]  in_keep_q;
  logic        in_last_q;
  parse_t      parse_q;
  logic [31:0] first_crc;
  logic [31:0] crc_q;
  logic [32:0] event_q;
  logic        ack_valid_q;

  assign rx_tready = rst_n;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rx_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= rx_tdata;
    in_keep_q <= rx_tkeep;
    in_last_q <= rx_tlast;
  end

  // CRC of the first beat
  crc32_update #(.WIDTH(64)) u_crc (
    .crc_in  (32'hFFFFFFFF),
    .data    (in_data_q),
    .crc_out (first_crc)
  );

  // Frame parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_q <= FirstBeat;
      crc_q <= '0;
      event_q <= '0;
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= 1'b0;
      if (in_valid_q) begin
        case (parse_q)
          FirstBeat: begin
            crc_q <= ~first_crc;
            event_q <= {in_data_q[32], in_data_q[15:0], in_data_q[31:16]};
            if (in_last_q) begin
              parse_q <= FirstBeat;
            end else if (in_keep_q == 8'hFF) begin
              parse_q <= SecondBeat;
            end else begin
              parse_q <= Discard;
            end
          end
          SecondBeat: begin
            if (in_last_q) begin
              parse_q <= FirstBeat;
              ack_valid_q <= in_keep_q == 8'h0F && in_data_q[31:0] == crc_q;
            end else begin
              parse_q <= Discard;
            end
          end
          default: begin
            if (in_last_q) begin
              parse_q <= FirstBeat;
            end
          end
        endcase
      end
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_event = event_q;

endmodule
