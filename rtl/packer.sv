// Packer: sends each packet from the TX crossing as a header beat, two beats
// per line and a CRC-32 trailer. A packet starts only when all its entries are
// in the crossing, so tx_tvalid stays high from header to trailer. Every beat
// passes a prepare register and then a two-slot output buffer, which lets the
// prepare side run from registered state while tx_tready only moves a pointer.
// A core reset closes the packet in progress in the cycle the net side sees
// it, whatever the MAC is doing: the beats behind the one on the bus are cut
// down to an inverted trailer, or dropped where they belong to a packet that
// has not started.
module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_in_net,  // core rst_n through sync_2ff, low in reset

  // TX crossing read side
  input  logic [3:0]   rd_count,
  input  logic [99:0]  rd_hdr0,
  input  logic [99:0]  rd_hdr1,
  input  logic [99:0]  rd_hdr2,
  input  logic [99:0]  rd_hdr3,
  input  logic [511:0] rd_line,
  output logic         rd_pop,

  // MAC TX stream
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast
);

  localparam logic [31:0] CrcInit = 32'hFFFFFFFF;

  typedef enum logic [1:0] {
    Header,
    LineLow,
    LineHigh,
    Trailer
  } step_t;

  step_t        step_q;
  logic [1:0]   lines_left_q;
  logic         abort_q;
  logic         prep_valid_q;
  logic         prep_header_q;
  logic         prep_trailer_q;
  logic [255:0] prep_data_q;
  logic [255:0] slot_data_q [2];
  logic         slot_trailer_q [2];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   slot_count_q;
  logic         last_valid_q;
  logic         last_trailer_q;
  logic [31:0]  part_q;
  logic [31:0]  crc_q;

  logic         advance;
  logic         push;
  logic         pop;
  logic         core_up;
  logic         kill;
  logic         close;
  logic         bus_valid;
  logic         bus_trailer;
  logic         queued_valid;
  logic         queued_trailer;
  logic         drop_queued;
  logic         invert_queued;
  logic         drop_prep;
  logic         cut_prep;
  logic         push_trailer;
  logic [2:0]   head_count;
  logic         start;
  logic [255:0] header_beat;
  logic [31:0]  beat_part;
  logic [31:0]  crc_shifted;
  logic [31:0]  crc_through;
  logic [31:0]  trailer_crc;

  // Line sequence numbers, last flags and later entries' packet fields are not sent
  /* verilator lint_off UNUSEDSIGNAL */
  logic [99:0]  head [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // The prepare register moves on whenever a slot is free
  assign push = prep_valid_q && slot_count_q != 2'd2 && !drop_prep;
  assign advance = !prep_valid_q || slot_count_q != 2'd2;
  assign pop = slot_count_q != 2'd0 && tx_tready;
  assign core_up = core_rst_in_net;

  // Core reset
  // abort_q holds the reset from the first cycle the net side sees it until
  // the closed packet has left the slots and the core is up again, because
  // the core's reset can end long before a stalled MAC takes another beat.
  // A second reset in that time must not close the packet again, since its
  // trailer has already been cut or inverted.
  assign kill = abort_q || !core_up;
  assign close = !core_up && !abort_q;

  assign bus_valid = slot_count_q != 2'd0;
  assign bus_trailer = bus_valid && slot_trailer_q[read_slot_q];
  assign queued_valid = slot_count_q == 2'd2;
  assign queued_trailer = queued_valid && slot_trailer_q[!read_slot_q];

  // The beat on the bus stays. Behind a trailer on the bus, a queued beat
  // can only be the next packet's header. Behind any other beat, a queued
  // trailer still carries the good CRC, since it was formed before the reset.
  assign drop_queued = close && bus_trailer && queued_valid;
  assign invert_queued = close && !bus_trailer && queued_trailer;

  // A prepared header, or any beat behind a trailer already in a slot, is
  // dropped. Any other prepared beat belongs to the packet whose beats have
  // gone out and becomes its trailer, pushed at once where a slot is free,
  // so tx_tvalid stays high up to it. The prepare register is empty only
  // between packets, once a trailer has been pushed.
  assign drop_prep = close && prep_valid_q && (bus_trailer || queued_trailer || prep_header_q);
  assign cut_prep = close && prep_valid_q && !drop_prep;
  assign push_trailer = prep_trailer_q || cut_prep;

  // Header beat
  assign head[0] = rd_hdr0;
  assign head[1] = rd_hdr1;
  assign head[2] = rd_hdr2;
  assign head[3] = rd_hdr3;
  assign head_count = rd_hdr0[19:17];

  always_comb begin
    header_beat = '0;
    header_beat[15:0] = rd_hdr0[15:0];
    header_beat[31:16] = rd_hdr0[35:20];
    header_beat[34:32] = head_count;
    header_beat[39] = rd_hdr0[16];
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < head_count) begin
        header_beat[64 + 48 * k +: 42] = head[k][79:38];
        header_beat[106 + 48 * k +: 4] = head[k][99:96];
      end
    end
  end

  // Start rule. The rd_count term comes first so that a head entry never
  // written since power-up cannot make start unknown in simulation.
  assign start = rd_count != 4'd0 && !kill && rd_hdr0[37] && head_count != 3'd0 && {1'b0, head_count} <= rd_count;

  // Beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= Header;
      lines_left_q <= '0;
      prep_valid_q <= 1'b0;
      prep_header_q <= 1'b0;
      prep_trailer_q <= 1'b0;
      prep_data_q <= '0;
    end else if (close) begin
      // Closing decision
      step_q <= Header;
      if (drop_prep || push) begin
        prep_valid_q <= 1'b0;
      end else if (cut_prep) begin
        prep_trailer_q <= 1'b1;
      end
    end else if (advance) begin
      case (step_q)
        Header: begin
          prep_valid_q <= start;
          prep_header_q <= 1'b1;
          prep_trailer_q <= 1'b0;
          prep_data_q <= header_beat;
          if (start) begin
            step_q <= LineLow;
            lines_left_q <= 2'(head_count - 3'd1);
          end
        end
        LineLow: begin
          prep_valid_q <= 1'b1;
          prep_header_q <= 1'b0;
          prep_trailer_q <= 1'b0;
          prep_data_q <= rd_line[255:0];
          step_q <= LineHigh;
        end
        LineHigh: begin
          prep_valid_q <= 1'b1;
          prep_header_q <= 1'b0;
          prep_trailer_q <= 1'b0;
          prep_data_q <= rd_line[511:256];
          if (lines_left_q == 2'd0) begin
            step_q <= Trailer;
          end else begin
            lines_left_q <= lines_left_q - 2'd1;
            step_q <= LineLow;
          end
        end
        default: begin
          prep_valid_q <= 1'b1;
          prep_header_q <= 1'b0;
          prep_trailer_q <= 1'b1;
          step_q <= Header;
        end
      endcase
    end
  end

  // The closing cycle leaves the sequencer in Header, where it stays while
  // the abort flag blocks the start
  assign rd_pop = advance && !close && step_q == LineHigh;

  // A core reset during a frame cuts it short, and its trailer then carries
  // the bitwise inverse of the correct CRC, so the receiver drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= 1'b0;
    end else if (!core_up) begin
      abort_q <= 1'b1;
    end else if (step_q == Header && !prep_valid_q && slot_count_q == 2'd0) begin
      abort_q <= 1'b0;
    end
  end

  // The CRC is split by linearity. Each beat's own term is taken from the
  // prepare register as it is pushed, and the running value is advanced over
  // 32 zero bytes and XORed with it one push later. So crc_q holds the CRC up
  // to the last pushed beat and part_q holds that beat's term.
  crc32_update #(.WIDTH(256)) u_crc_part (
    .crc_in  (32'h0),
    .data    (prep_data_q),
    .crc_out (beat_part)
  );

  crc32_update #(.WIDTH(256)) u_crc_shift (
    .crc_in  (crc_q),
    .data    (256'h0),
    .crc_out (crc_shifted)
  );

  assign crc_through = crc_shifted ^ part_q;
  assign trailer_crc = kill ? crc_through : ~crc_through;

  // CRC state in push order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      last_trailer_q <= 1'b0;
      part_q <= '0;
      crc_q <= CrcInit;
    end else if (push) begin
      last_valid_q <= 1'b1;
      last_trailer_q <= push_trailer;
      part_q <= beat_part;
      if (last_valid_q) begin
        crc_q <= last_trailer_q ? CrcInit : crc_through;
      end
    end else if (drop_queued) begin
      last_trailer_q <= 1'b1;
    end
  end

  // Output slots
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data_q[write_slot_q] <= push_trailer ? {224'h0, trailer_crc} : prep_data_q;
    end
    if (invert_queued) begin
      slot_data_q[!read_slot_q][31:0] <= ~slot_data_q[!read_slot_q][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      slot_count_q <= '0;
      slot_trailer_q[0] <= 1'b0;
      slot_trailer_q[1] <= 1'b0;
    end else begin
      if (push) begin
        write_slot_q <= !write_slot_q;
        slot_trailer_q[write_slot_q] <= push_trailer;
      end else if (drop_queued) begin
        write_slot_q <= !write_slot_q;
      end
      if (pop) begin
        read_slot_q <= !read_slot_q;
      end
      slot_count_q <= slot_count_q + {1'b0, push} - {1'b0, pop} - {1'b0, drop_queued};
    end
  end

  assign tx_tvalid = slot_count_q != 2'd0 && rst_n;
  assign tx_tdata = slot_data_q[read_slot_q];
  assign tx_tkeep = {{28{!slot_trailer_q[read_slot_q]}}, 4'hF};
  assign tx_tlast = slot_trailer_q[read_slot_q];

endmodule
