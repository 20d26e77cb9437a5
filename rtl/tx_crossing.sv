// TX crossing: a twelve-entry asynchronous FIFO of lines with their
// descriptors and packet fields, written on clk_core and read on clk_net.
// The read side shows the first four entries at once, so the packer can build
// a header. Each side empties the FIFO while it or its peer is in reset.
module tx_crossing (
  // core side
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         net_rst_in_core,  // net rst_n through sync_2ff, low in reset
  input  logic         wr_valid,
  input  logic [611:0] wr_entry,
  output logic [3:0]   level_core,
  output logic         full,

  // net side
  input  logic         clk_net,
  input  logic         net_rst_n,
  input  logic         core_rst_in_net,  // core rst_n through sync_2ff, low in reset
  output logic [3:0]   rd_count,
  output logic [99:0]  rd_hdr0,
  output logic [99:0]  rd_hdr1,
  output logic [99:0]  rd_hdr2,
  output logic [99:0]  rd_hdr3,
  output logic [511:0] rd_line,
  input  logic         rd_pop
);

  localparam int Depth = 12;
  localparam int HeaderWidth = 100;
  localparam int LineWidth = 512;
  localparam logic [3:0] SettleCycles = 4'd15;

  // Twelve is not a power of two, so positions 0..23 are sent as the
  // reflected Gray code of position + 4. Codes 4 to 27 of the 5-bit code form
  // a closed cycle because code 27 differs from code 4 only in the top bit.
  function automatic logic [4:0] to_gray(logic [4:0] position);
    logic [4:0] offset;
    offset = position + 5'd4;
    return offset ^ (offset >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] gray);
    logic [4:0] offset;
    offset[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      offset[i] = offset[i + 1] ^ gray[i];
    end
    return offset - 5'd4;
  endfunction

  function automatic logic [4:0] to_position(logic wrap, logic [3:0] index);
    return wrap ? {1'b0, index} + 5'd12 : {1'b0, index};
  endfunction

  // Entries between two positions, 0 to 12
  function automatic logic [3:0] distance(logic [4:0] ahead, logic [4:0] behind);
    return (ahead >= behind) ? 4'(ahead - behind) : 4'(ahead + 5'd24 - behind);
  endfunction

  function automatic logic [3:0] index_plus(logic [3:0] index, logic [1:0] step);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'b0, step};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  logic [LineWidth-1:0]   line_mem   [Depth];
  logic [HeaderWidth-1:0] header_mem [Depth];

  logic       core_clear;
  logic       core_clear_q;
  logic [3:0] core_settle;
  logic       core_ready;
  logic       push;
  logic [3:0] wr_index;
  logic       wr_wrap;
  logic [4:0] wr_position;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_core;
  logic [3:0] used_core;
  logic [3:0] level_q;
  logic       net_clear;
  logic       net_clear_q;
  logic [3:0] net_settle;
  logic       net_ready;
  logic       pop;
  logic [3:0] rd_index;
  logic       rd_wrap;
  logic [4:0] rd_position;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_net;
  logic [3:0] available;
  logic [3:0] count_q;

  // Core side
  assign core_clear = !core_rst_n || !net_rst_in_core;

  // The pointer is cleared one cycle after the clear starts, so the peer sees
  // the reset flag no later than the pointer jump, which is not a Gray step.
  always_ff @(posedge clk_core) begin
    core_clear_q <= core_clear;
  end

  // Stay blocked for 15 cycles after a clear, until the peer has cleared its
  // own pointer and that has crossed. The peer is sure to see the clear
  // because a net reset lasts longer than one core cycle.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      core_settle <= '0;
    end else if (core_settle != SettleCycles) begin
      core_settle <= core_settle + 4'd1;
    end
  end

  assign core_ready = !core_clear && core_settle == SettleCycles;

  // Write
  assign push = wr_valid && !full;

  always_ff @(posedge clk_core) begin
    if (push) begin
      line_mem[wr_index] <= wr_entry[611:100];
      header_mem[wr_index] <= wr_entry[99:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear_q) begin
      wr_index <= '0;
      wr_wrap <= 1'b0;
      wr_gray <= to_gray(5'd0);
    end else if (push) begin
      if (wr_index == 4'd11) begin
        wr_index <= '0;
        wr_wrap <= !wr_wrap;
      end else begin
        wr_index <= wr_index + 4'd1;
      end
      wr_gray <= to_gray(wr_position == 5'd23 ? 5'd0 : wr_position + 5'd1);
    end
  end

  assign wr_position = to_position(wr_wrap, wr_index);

  // Level as seen from the core
  sync_2ff #(.WIDTH(5)) u_rd_gray_sync (
    .clk (clk_core),
    .d   (rd_gray),
    .q   (rd_gray_core)
  );

  assign used_core = distance(wr_position, from_gray(rd_gray_core));

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      level_q <= '0;
    end else begin
      level_q <= used_core + {3'b0, push};
    end
  end

  assign full = !core_ready || level_q == 4'(Depth);
  assign level_core = core_ready ? level_q : 4'(Depth);

  // Net side
  assign net_clear = !net_rst_n || !core_rst_in_net;

  always_ff @(posedge clk_net) begin
    net_clear_q <= net_clear;
  end

  always_ff @(posedge clk_net) begin
    if (net_clear) begin
      net_settle <= '0;
    end else if (net_settle != SettleCycles) begin
      net_settle <= net_settle + 4'd1;
    end
  end

  assign net_ready = !net_clear && net_settle == SettleCycles;

  // Read
  assign pop = rd_pop && rd_count != 4'd0;

  always_ff @(posedge clk_net) begin
    if (net_clear_q) begin
      rd_index <= '0;
      rd_wrap <= 1'b0;
      rd_gray <= to_gray(5'd0);
    end else if (pop) begin
      if (rd_index == 4'd11) begin
        rd_index <= '0;
        rd_wrap <= !rd_wrap;
      end else begin
        rd_index <= rd_index + 4'd1;
      end
      rd_gray <= to_gray(rd_position == 5'd23 ? 5'd0 : rd_position + 5'd1);
    end
  end

  assign rd_position = to_position(rd_wrap, rd_index);

  // Entries available to the packer
  sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
    .clk (clk_net),
    .d   (wr_gray),
    .q   (wr_gray_net)
  );

  assign available = distance(from_gray(wr_gray_net), rd_position);

  always_ff @(posedge clk_net) begin
    if (net_clear) begin
      count_q <= '0;
    end else begin
      count_q <= available - {3'b0, pop};
    end
  end

  assign rd_count = net_ready ? count_q : 4'd0;

  // Head entries
  assign rd_line = line_mem[rd_index];
  assign rd_hdr0 = header_mem[rd_index];
  assign rd_hdr1 = header_mem[index_plus(rd_index, 2'd1)];
  assign rd_hdr2 = header_mem[index_plus(rd_index, 2'd2)];
  assign rd_hdr3 = header_mem[index_plus(rd_index, 2'd3)];

endmodule
