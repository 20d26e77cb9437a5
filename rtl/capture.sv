// Capture stage. A matched line gets its region, buffer slot and region
// sequence at E2, is staged at E3 in the flops beside the macros, and the
// line buffer and order table sample it at E4, where the written-slot
// pointer advances. A commit match leaves for the commit gate at E2. Any
// port cycle that no line takes is given to the scheduler for a read.
module capture
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // match results from the front end
  input  logic                                  match_valid,
  input  logic [ADDR_W-1:0]                     match_addr,
  input  logic [LINE_W-1:0]                     match_data,
  input  logic [N_REGIONS-1:0]                  match_range,
  input  logic [N_REGIONS-1:0]                  match_commit,

  // region settings and counts
  input  logic [N_REGIONS-1:0]                  region_enable,
  input  logic                                  engine_enable,
  input  logic [N_REGIONS-1:0][2:0]             commit_word_index,
  input  logic [N_REGIONS-1:0][SEQ_W-1:0]       next_seq,
  output logic                                  seq_valid,
  output logic [REGION_W-1:0]                   seq_region,

  // held commit, registered at E2
  output logic                                  commit_valid,
  output logic [REGION_W-1:0]                   commit_region,
  output logic [WORD_W-1:0]                     commit_word,
  output logic [SEQ_W-1:0]                      commit_need,

  // buffer state
  output logic                                  capture_valid,
  output logic [1:0]                            lines_pending,
  output logic [POINTER_W-1:0]                  written_ptr,
  output logic [POINTER_W-1:0]                  buffer_used,
  input  logic [POINTER_W-1:0]                  release_ptr,
  input  logic                                  hold_valid,
  input  logic [POINTER_W-1:0]                  hold_ptr,

  // scheduler reads in free port cycles
  output logic                                  port_free,
  input  logic                                  read_valid,
  input  logic [SLOT_W-1:0]                     read_slot,
  output logic                                  line_valid,
  output logic [LINE_W-1:0]                     line_data,
  output desc_t                                 line_desc,

  // line buffer and order table
  output logic                                  buffer_ce,
  output logic                                  buffer_we,
  output logic [SLOT_W-1:0]                     buffer_addr,
  output logic [LINE_W-1:0]                     buffer_wdata,
  input  logic [LINE_W-1:0]                     buffer_rdata,
  output logic [WORD_W-1:0]                     order_wdata,
  // The order table's top two bits are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]                     order_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Region select
  // Both matches are taken again with the current enables, so a region that
  // was disabled after the compare takes nothing.
  logic [N_REGIONS-1:0] range_live;
  logic [N_REGIONS-1:0] commit_live;
  logic [REGION_W-1:0]  range_region;
  logic [REGION_W-1:0]  hold_region;
  logic [SEQ_W-1:0]     range_seq;
  logic [SEQ_W-1:0]     hold_seq;
  logic [2:0]           word_index;

  assign range_live = match_range & region_enable & {N_REGIONS{match_valid & engine_enable}};
  assign commit_live = match_commit & region_enable & {N_REGIONS{match_valid & engine_enable}};

  always_comb begin
    range_region = '0;
    hold_region = '0;
    for (int r = N_REGIONS - 1; r >= 0; r--) begin
      if (range_live[r]) begin
        range_region = REGION_W'(r);
      end
      if (commit_live[r]) begin
        hold_region = REGION_W'(r);
      end
    end
  end

  always_comb begin
    range_seq = '0;
    hold_seq = '0;
    word_index = '0;
    for (int r = 0; r < N_REGIONS; r++) begin
      range_seq = range_seq | (next_seq[r] & {SEQ_W{range_region == REGION_W'(r)}});
      hold_seq = hold_seq | (next_seq[r] & {SEQ_W{hold_region == REGION_W'(r)}});
      word_index = word_index | (commit_word_index[r] & {3{hold_region == REGION_W'(r)}});
    end
  end

  assign seq_valid = |range_live;
  assign seq_region = range_region;

  // Slot and sequence (E2)
  logic [POINTER_W-1:0] alloc_q;
  logic [REGION_W-1:0]  line_region_q;
  logic [SEQ_W-1:0]     line_seq_q;
  logic [SLOT_W-1:0]    line_slot_q;
  logic [ADDR_W-1:0]    line_addr_q;
  logic [LINE_W-1:0]    line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      commit_valid <= 1'b0;
      alloc_q <= '0;
    end else begin
      capture_valid <= |range_live;
      commit_valid <= |commit_live;
      if (|range_live) begin
        alloc_q <= alloc_q + 1'b1;
      end
    end
  end

  // The commit waits for the lines of its region accepted before it. A line
  // of the same write in the same region gets next_seq itself, so it is not
  // waited for.
  always_ff @(posedge clk) begin
    line_region_q <= range_region;
    line_seq_q <= range_seq;
    line_slot_q <= alloc_q[SLOT_W-1:0];
    line_addr_q <= match_addr;
    line_q <= match_data;
    commit_region <= hold_region;
    commit_need <= hold_seq;
    commit_word <= match_data[WORD_W*word_index +: WORD_W];
  end

  // Port staging (E3)
  desc_t stage_desc;

  assign port_free = ~capture_valid;
  assign stage_desc = {line_region_q, line_seq_q, line_addr_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ce <= 1'b0;
      buffer_we <= 1'b0;
    end else begin
      buffer_ce <= capture_valid | read_valid;
      buffer_we <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_addr <= capture_valid ? line_slot_q : read_slot;
    buffer_wdata <= line_q;
    order_wdata <= {2'b00, stage_desc};
  end

  // Written-slot pointer (E4)
  logic staged_write;

  assign staged_write = buffer_ce & buffer_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_ptr <= '0;
    end else if (staged_write) begin
      written_ptr <= written_ptr + 1'b1;
    end
  end

  // Read capture
  logic read_sampled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sampled_q <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_sampled_q <= buffer_ce & ~buffer_we;
      line_valid <= read_sampled_q;
    end
  end

  always_ff @(posedge clk) begin
    line_data <= buffer_rdata;
    line_desc <= order_rdata[DESC_W-1:0];
  end

  // Lines the scheduler will see within three cycles
  assign lines_pending = 2'({1'b0, |range_live} + {1'b0, capture_valid} + {1'b0, staged_write});

  // Buffer use
  // A replay may still read lines that an acknowledgement has just released,
  // so the slots from the scheduler's hold pointer on stay taken.
  logic [POINTER_W-1:0] used_released;
  logic [POINTER_W-1:0] used_held;

  assign used_released = alloc_q - release_ptr;
  assign used_held = alloc_q - hold_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_used <= '0;
    end else if (hold_valid && used_held > used_released) begin
      buffer_used <= used_held;
    end else begin
      buffer_used <= used_released;
    end
  end

  // The scheduler reads only in cycles that no line takes
  assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> port_free);

  // No slot is taken twice
  assert property (@(posedge clk) disable iff (!rst_n) POINTER_W'(alloc_q - release_ptr) <= POINTER_W'(SLOTS));

  // The scheduler reads only written lines
  assert property (@(posedge clk) disable iff (!rst_n) written_ptr - release_ptr <= alloc_q - release_ptr);

endmodule
