// TX crossing: a twelve-entry asynchronous FIFO of lines with their
// descriptors and packet fields, written on clk_core and read on clk_net.
// The read side shows the first four entries at once, so the packer can build
// a header. Each side empties the FIFO while it or its peer is in reset.
module tx_crossing (
  // core side
  input  logic         clk_core,
  input  logic         scan_en,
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

  logic [LineWidth-1:0]   line_entry   [Depth];
  logic [HeaderWidth-1:0] header_entry [Depth];

  logic       core_clear;
  logic       core_clear_q;
  logic [3:0] core_settle;
  logic       core_ready_q;
  logic       push;
  logic       room;
  logic [Depth-1:0] wr_select_q;
  logic [3:0] wr_index;
  logic       wr_wrap;
  logic [4:0] wr_position;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_core;
  logic [4:0] rd_position_core;
  logic [3:0] used_core;
  logic [3:0] used_after_push;
  logic [3:0] level_q;
  logic       net_clear;
  logic       net_clear_q;
  logic [3:0] net_settle;
  logic       net_ready_q;
  logic       pop;
  logic [Depth-1:0] rd_select_q;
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
  // because a net reset lasts longer than one core cycle. The ready flag is
  // a register, to keep the reset flags off the wide enables, so a write or
  // read can still happen in the first cycle of a clear. The pointer clear
  // one cycle later undoes it.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      core_settle <= '0;
      core_ready_q <= 1'b0;
    end else begin
      if (core_settle != SettleCycles) begin
        core_settle <= core_settle + 4'd1;
      end
      core_ready_q <= core_settle == SettleCycles;
    end
  end

  assign room = core_ready_q && level_q != 4'(Depth);
  assign push = wr_valid && room;

  // Entries
  // Each entry has a clock gate of its own, opened by a push to it, so its
  // flops take wr_entry with no hold multiplexer. The gate's clock arrives
  // ahead of the entry's, so the enable is kept to a decode of flops (the
  // scheduler's write, the ready flag, the level and the write pointer).
  // The gates close one cycle into a clear, when the ready flag falls, and
  // scan_en opens all of them for shifting.
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic                   entry_clk;
    logic [LineWidth-1:0]   line_q;
    logic [HeaderWidth-1:0] header_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && wr_select_q[i]),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= wr_entry[611:100];
      header_q <= wr_entry[99:0];
    end

    assign line_entry[i] = line_q;
    assign header_entry[i] = header_q;
  end

  always_ff @(posedge clk_core) begin
    if (core_clear_q) begin
      wr_select_q <= Depth'(1);
    end else if (push) begin
      wr_select_q <= {wr_select_q[Depth-2:0], wr_select_q[Depth-1]};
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

  // Both outcomes are formed from registers, so the late push only selects
  assign rd_position_core = from_gray(rd_gray_core);
  assign used_core = distance(wr_position, rd_position_core);
  assign used_after_push = distance(wr_position == 5'd23 ? 5'd0 : wr_position + 5'd1, rd_position_core);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      level_q <= '0;
    end else begin
      level_q <= push ? used_after_push : used_core;
    end
  end

  assign full = !room;
  assign level_core = core_ready_q ? level_q : 4'(Depth);

  // Net side
  assign net_clear = !net_rst_n || !core_rst_in_net;

  always_ff @(posedge clk_net) begin
    net_clear_q <= net_clear;
  end

  always_ff @(posedge clk_net) begin
    if (net_clear) begin
      net_settle <= '0;
      net_ready_q <= 1'b0;
    end else begin
      if (net_settle != SettleCycles) begin
        net_settle <= net_settle + 4'd1;
      end
      net_ready_q <= net_settle == SettleCycles;
    end
  end

  // Read
  assign pop = rd_pop && net_ready_q && count_q != 4'd0;

  always_ff @(posedge clk_net) begin
    if (net_clear_q) begin
      rd_select_q <= Depth'(1);
    end else if (pop) begin
      rd_select_q <= {rd_select_q[Depth-2:0], rd_select_q[Depth-1]};
    end
  end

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
      count_q <= pop ? available - 4'd1 : available;
    end
  end

  assign rd_count = net_ready_q ? count_q : 4'd0;

  // Head entries through AND-OR selects. The k-th entry after the head uses
  // the one-hot pointer rotated by k.
  always_comb begin
    rd_line = '0;
    rd_hdr0 = '0;
    rd_hdr1 = '0;
    rd_hdr2 = '0;
    rd_hdr3 = '0;
    for (int i = 0; i < Depth; i++) begin
      rd_line = rd_line | ({LineWidth{rd_select_q[i]}} & line_entry[i]);
      rd_hdr0 = rd_hdr0 | ({HeaderWidth{rd_select_q[i]}} & header_entry[i]);
      rd_hdr1 = rd_hdr1 | ({HeaderWidth{rd_select_q[(i + Depth - 1) % Depth]}} & header_entry[i]);
      rd_hdr2 = rd_hdr2 | ({HeaderWidth{rd_select_q[(i + Depth - 2) % Depth]}} & header_entry[i]);
      rd_hdr3 = rd_hdr3 | ({HeaderWidth{rd_select_q[(i + Depth - 3) % Depth]}} & header_entry[i]);
    end
  end

endmodule
