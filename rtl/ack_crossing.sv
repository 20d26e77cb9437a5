// Ack crossing: a four-entry asynchronous FIFO of ack events from clk_net to
// clk_core, with Gray positions 0..7 through sync_2ff. A push into a full
// FIFO is dropped. Each side empties the FIFO while it or its peer is in
// reset, as the TX crossing does.
module ack_crossing (
  // net side
  input  logic        clk_net,
  input  logic        net_rst_n,
  input  logic        core_rst_in_net,  // core rst_n through sync_2ff, low in reset
  input  logic        push_valid,
  input  logic [32:0] push_event,
  output logic        push_full,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        net_rst_in_core,  // net rst_n through sync_2ff, low in reset
  output logic        pop_valid,
  output logic [32:0] pop_event,
  input  logic        pop_ready
);

  localparam logic [3:0] SettleCycles = 4'd15;

  function automatic logic [2:0] to_gray(logic [2:0] position);
    return position ^ (position >> 1);
  endfunction

  function automatic logic [2:0] from_gray(logic [2:0] gray);
    logic [2:0] position;
    position[2] = gray[2];
    position[1] = position[2] ^ gray[1];
    position[0] = position[1] ^ gray[0];
    return position;
  endfunction

  logic [32:0] event_mem [4];

  logic       net_clear;
  logic       net_clear_q;
  logic [3:0] net_settle;
  logic       net_ready_q;
  logic       push;
  logic [2:0] wr_position;
  logic [2:0] wr_gray;
  logic [2:0] rd_gray_net;
  logic [2:0] used_net;
  logic [2:0] level_q;
  logic       core_clear;
  logic       core_clear_q;
  logic [3:0] core_settle;
  logic       core_ready_q;
  logic       pop;
  logic [2:0] rd_position;
  logic [2:0] rd_gray;
  logic [2:0] wr_gray_core;
  logic [2:0] available;
  logic [2:0] count_q;

  // Net side
  assign net_clear = !net_rst_n || !core_rst_in_net;

  // Delayed pointer clear
  always_ff @(posedge clk_net) begin
    net_clear_q <= net_clear;
  end

  // Settle time after a clear, until the core side's cleared read pointer
  // has crossed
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

  // Write. Events are taken from the first cycle after a clear, so an ACK
  // that arrives just after a net reset is kept. A clear lasts at least two
  // cycles, because rst_n is held low over two edges of its synchronizer, so
  // the delayed clear has already zeroed the pointer by then.
  assign push = push_valid && !push_full;

  always_ff @(posedge clk_net) begin
    if (push) begin
      event_mem[wr_position[1:0]] <= push_event;
    end
  end

  always_ff @(posedge clk_net) begin
    if (push) begin
      wr_position <= wr_position + 3'd1;
      wr_gray <= to_gray(wr_position + 3'd1);
    end else if (net_clear_q) begin
      wr_position <= '0;
      wr_gray <= '0;
    end
  end

  // Level as seen from the net side. Until the read pointer has settled the
  // level counts the events pushed since the clear, as if none were read.
  sync_2ff #(.WIDTH(3)) u_rd_gray_sync (
    .clk (clk_net),
    .d   (rd_gray),
    .q   (rd_gray_net)
  );

  assign used_net = net_ready_q ? wr_position - from_gray(rd_gray_net) : wr_position;

  always_ff @(posedge clk_net) begin
    if (net_clear) begin
      level_q <= '0;
    end else begin
      level_q <= push ? used_net + 3'd1 : used_net;
    end
  end

  assign push_full = net_clear || level_q == 3'd4;

  // Core side
  assign core_clear = !core_rst_n || !net_rst_in_core;

  // Delayed pointer clear
  always_ff @(posedge clk_core) begin
    core_clear_q <= core_clear;
  end

  // Settle time after a clear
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

  // Read
  assign pop = pop_valid && pop_ready;

  always_ff @(posedge clk_core) begin
    if (core_clear_q) begin
      rd_position <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_position <= rd_position + 3'd1;
      rd_gray <= to_gray(rd_position + 3'd1);
    end
  end

  sync_2ff #(.WIDTH(3)) u_wr_gray_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign available = from_gray(wr_gray_core) - rd_position;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      count_q <= '0;
    end else begin
      count_q <= pop ? available - 3'd1 : available;
    end
  end

  assign pop_valid = core_ready_q && count_q != 3'd0;
  assign pop_event = event_mem[rd_position[1:0]];

endmodule
