// Register file of the engine. An access from the bridge is latched, decoded
// in the next cycle and answered with a reg_done pulse in the cycle after.
// Enabling a region first runs a check that compares it with one region per
// cycle and refuses an empty range, an overlap with an enabled range, or the
// commit-word line of an enabled region. The per-region line and
// acknowledge counts are kept here too.
module region_table
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // register access from the bridge
  input  logic                                    reg_req,
  input  logic                                    reg_write,
  input  logic [7:0]                              reg_addr,
  input  logic [31:0]                             reg_wdata,
  output logic                                    reg_done,
  output logic [31:0]                             reg_rdata,
  output logic [1:0]                              reg_status,

  // settings
  output logic [N_REGIONS-1:0][ADDR_W-1:0]        region_base,
  output logic [N_REGIONS-1:0][ADDR_W-1:0]        region_limit,
  output logic [N_REGIONS-1:0][COMMIT_ADDR_W-1:0] region_commit,
  output logic [N_REGIONS-1:0]                    region_enable,
  output logic                                    engine_enable,
  output logic [SESSION_W-1:0]                    session,
  output logic [TIME_W-1:0]                       timeout,
  output logic [RETRY_W-1:0]                      retry_limit,

  // per-region counts
  output logic [N_REGIONS-1:0][SEQ_W-1:0]         next_seq,
  output logic [N_REGIONS-1:0][SEQ_W-1:0]         acked,
  input  logic                                    seq_valid,
  input  logic [REGION_W-1:0]                     seq_region,
  input  logic [N_REGIONS-1:0][2:0]               acked_add,

  // status sources
  input  logic [POINTER_W-1:0]                    buffer_used,
  input  logic [4:0]                              commit_used,
  input  logic                                    retry_failed,
  input  logic                                    replay_counted,
  input  logic                                    replay_by_nak
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CHECK,
    DRAIN,
    FINISH
  } state_t;

  state_t               state_q;
  logic                 write_q;
  logic [7:0]           addr_q;
  logic [31:0]          wdata_q;
  logic [N_REGIONS-1:0] probe_q;
  logic [N_REGIONS-1:0] candidate_q;
  logic                 refuse_q;
  logic                 refused_q;
  logic                 locked_q;
  logic                 timeout_refused_q;
  logic [REPLAY_COUNT_W-1:0] nak_replays_q;
  logic [REPLAY_COUNT_W-1:0] timeout_replays_q;

  // Access latch
  always_ff @(posedge clk) begin
    if (reg_req && state_q == IDLE) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Address decode
  logic [4:0]           block;
  logic                 in_regions;
  logic                 in_globals;
  logic [N_REGIONS-1:0] region_hit;
  logic                 region_present;
  logic [2:0]           offset;
  logic                 region_enabled;

  // Region blocks span 0x10 to 0x8F, sixteen regions whatever N_REGIONS is
  assign block = addr_q[7:3] - REG_REGION_FIRST[7:3];
  assign in_regions = (addr_q[7:4] != 4'd0) & (addr_q[7:4] <= 4'd8);
  assign in_globals = addr_q[7:4] == 4'd0;
  assign offset = addr_q[2:0];

  for (genvar r = 0; r < N_REGIONS; r++) begin : g_hit
    assign region_hit[r] = in_regions & (block == 5'(r));
  end

  assign region_present = |region_hit;
  assign region_enabled = |(region_hit & region_enable);

  // Region read mux
  logic [31:0] region_word;

  always_comb begin
    region_word = '0;
    for (int r = 0; r < N_REGIONS; r++) begin
      logic [31:0] word;
      case (offset)
        REG_BASE_LO:   word = region_base[r][31:0];
        REG_BASE_HI:   word = {22'd0, region_base[r][41:32]};
        REG_LIMIT_LO:  word = region_limit[r][31:0];
        REG_LIMIT_HI:  word = {22'd0, region_limit[r][41:32]};
        REG_COMMIT_LO: word = region_commit[r][31:0];
        REG_COMMIT_HI: word = {19'd0, region_commit[r][44:32]};
        REG_RCTRL:     word = {31'd0, region_enable[r]};
        default:       word = {acked[r], next_seq[r]};
      endcase
      region_word = region_word | (word & {32{region_hit[r]}});
    end
  end

  // ID version field, from tie cells
  logic [7:0] version;

  version_ties u_version (
    .version (version)
  );

  // Access result
  logic [31:0] read_word;
  logic [1:0]  access_status;
  logic        field_write;
  logic        field_refused;
  logic        timeout_refused;
  logic        enable_request;
  logic        disable_request;

  always_comb begin
    read_word = '0;
    access_status = ACCESS_OK;
    field_write = 1'b0;
    field_refused = 1'b0;
    timeout_refused = 1'b0;
    enable_request = 1'b0;
    disable_request = 1'b0;

    if (in_regions) begin
      if (!write_q) begin
        read_word = region_word;
      end else if (!region_present || offset == REG_RSTAT) begin
        access_status = ACCESS_ERROR;
      end else if (offset == REG_RCTRL) begin
        enable_request = wdata_q[0] & ~region_enabled;
        disable_request = ~wdata_q[0];
      end else if (region_enabled) begin
        access_status = ACCESS_ERROR;
        field_refused = 1'b1;
      end else begin
        field_write = 1'b1;
      end
    end else if (!in_globals) begin
      access_status = ACCESS_ERROR;
    end else begin
      case (addr_q[3:0])
        REG_ID[3:0]: begin
          read_word = {ID_CODE, version, 8'(N_REGIONS)};
          access_status = write_q ? ACCESS_ERROR : ACCESS_OK;
        end
        REG_CTRL[3:0]: begin
          read_word = {session, 15'd0, engine_enable};
        end
        REG_STATUS[3:0]: begin
          read_word = {28'd0, timeout_refused_q, locked_q, retry_failed, refused_q};
        end
        REG_TIMEOUT[3:0]: begin
          read_word = {12'd0, retry_limit, timeout};
          // A timeout of 0 would time every packet out as it is sent: the
          // write is refused and sets STATUS[3]
          if (write_q && wdata_q[15:0] == '0) begin
            access_status = ACCESS_ERROR;
            timeout_refused = 1'b1;
          end
        end
        REG_LEVEL[3:0]: begin
          read_word = {11'd0, commit_used, 7'd0, buffer_used};
          access_status = write_q ? ACCESS_ERROR : ACCESS_OK;
        end
        REG_REPLAYS[3:0]: begin
          read_word = {timeout_replays_q, nak_replays_q};
        end
        default: begin
          access_status = ACCESS_ERROR;
        end
      endcase
    end
  end

  // Enable check
  // One probe region per cycle against the candidate. When the probe is the
  // candidate itself, the same comparator tests for an empty range. Probe
  // and candidate are held one-hot, and each 42-bit compare is registered
  // in two halves and joined in the next cycle, to fit the cycle.
  //
  // Probe and candidate each select every bit of three 42-bit fields, 126
  // loads per region bit, and one probe flop behind a buffer tree was the
  // worst core path. Each 11-bit slice of each field therefore takes its
  // selects from its own copies of the two registers, and probe_q and
  // candidate_q keep the rest.
  localparam int SLICE_W = 11;
  localparam int SLICES = (ADDR_W + SLICE_W - 1) / SLICE_W;

  logic [N_REGIONS-1:0]              probe_next;
  logic [SLICES-1:0][N_REGIONS-1:0]  base_probe_q;
  logic [SLICES-1:0][N_REGIONS-1:0]  limit_probe_q;
  logic [SLICES-1:0][N_REGIONS-1:0]  line_probe_q;
  logic [SLICES-1:0][N_REGIONS-1:0]  base_candidate_q;
  logic [SLICES-1:0][N_REGIONS-1:0]  limit_candidate_q;
  logic [SLICES-1:0][N_REGIONS-1:0]  line_candidate_q;

  logic [ADDR_W-1:0]        candidate_base;
  logic [ADDR_W-1:0]        candidate_limit;
  logic [ADDR_W-1:0]        candidate_line;
  logic [ADDR_W-1:0]        probe_base;
  logic [ADDR_W-1:0]        probe_limit;
  logic [ADDR_W-1:0]        probe_line;
  logic                     probe_last;
  logic                     compared_q;
  logic                     self_q;
  logic                     enabled_q;
  logic [2:0]               base_below_q;
  logic [2:0]               limit_above_q;
  logic [1:0]               line_equal_q;
  logic                     conflict;

  // Halves of a < b: high below, high equal, low below
  function automatic logic [2:0] split_below(logic [ADDR_W-1:0] a, logic [ADDR_W-1:0] b);
    return {line_below(ADDR_W'(a[ADDR_W-1:21]), ADDR_W'(b[ADDR_W-1:21])),
            a[ADDR_W-1:21] == b[ADDR_W-1:21],
            line_below(ADDR_W'(a[20:0]), ADDR_W'(b[20:0]))};
  endfunction

  function automatic logic join_below(logic [2:0] parts);
    return parts[2] | (parts[1] & parts[0]);
  endfunction

  always_comb begin
    candidate_base = '0;
    candidate_limit = '0;
    candidate_line = '0;
    probe_base = '0;
    probe_limit = '0;
    probe_line = '0;
    for (int r = 0; r < N_REGIONS; r++) begin
      for (int b = 0; b < ADDR_W; b++) begin
        candidate_base[b] = candidate_base[b] | (region_base[r][b] & base_candidate_q[b / SLICE_W][r]);
        candidate_limit[b] = candidate_limit[b] | (region_limit[r][b] & limit_candidate_q[b / SLICE_W][r]);
        candidate_line[b] = candidate_line[b] | (region_commit[r][b + 3] & line_candidate_q[b / SLICE_W][r]);
        probe_base[b] = probe_base[b] | (region_base[r][b] & base_probe_q[b / SLICE_W][r]);
        probe_limit[b] = probe_limit[b] | (region_limit[r][b] & limit_probe_q[b / SLICE_W][r]);
        probe_line[b] = probe_line[b] | (region_commit[r][b + 3] & line_probe_q[b / SLICE_W][r]);
      end
    end
  end

  assign probe_last = probe_q[N_REGIONS-1];

  always_ff @(posedge clk) begin
    self_q <= |(probe_q & candidate_q);
    enabled_q <= |(probe_q & region_enable);
    base_below_q <= split_below(candidate_base, probe_limit);
    limit_above_q <= split_below(probe_base, candidate_limit);
    line_equal_q <= {candidate_line[ADDR_W-1:21] == probe_line[ADDR_W-1:21], candidate_line[20:0] == probe_line[20:0]};
  end

  always_comb begin
    if (self_q) begin
      conflict = ~join_below(limit_above_q);
    end else begin
      conflict = enabled_q & ((join_below(base_below_q) & join_below(limit_above_q)) | (&line_equal_q));
    end
  end

  // The result is applied two cycles after the last probe
  logic check_done;
  logic check_refused;

  assign check_done = state_q == FINISH;
  assign check_refused = refuse_q;

  // Probe and candidate registers
  always_comb begin
    probe_next = probe_q;
    if (state_q == DECODE) begin
      probe_next = N_REGIONS'(1);
    end else if (state_q == CHECK) begin
      probe_next = probe_q << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_q <= '0;
      base_probe_q <= '0;
      limit_probe_q <= '0;
      line_probe_q <= '0;
      candidate_q <= '0;
      base_candidate_q <= '0;
      limit_candidate_q <= '0;
      line_candidate_q <= '0;
    end else begin
      probe_q <= probe_next;
      base_probe_q <= {SLICES{probe_next}};
      limit_probe_q <= {SLICES{probe_next}};
      line_probe_q <= {SLICES{probe_next}};
      if (state_q == DECODE) begin
        candidate_q <= region_hit;
        base_candidate_q <= {SLICES{region_hit}};
        limit_candidate_q <= {SLICES{region_hit}};
        line_candidate_q <= {SLICES{region_hit}};
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      refuse_q <= 1'b0;
      compared_q <= 1'b0;
    end else begin
      compared_q <= state_q == CHECK;
      if (compared_q) begin
        refuse_q <= refuse_q | conflict;
      end
      case (state_q)
        IDLE: begin
          if (reg_req) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          refuse_q <= 1'b0;
          state_q <= enable_request ? CHECK : IDLE;
        end
        CHECK: begin
          if (probe_last) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          state_q <= FINISH;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Answer
  logic decode_done;

  assign decode_done = state_q == DECODE && !enable_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= decode_done | check_done;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_done) begin
      reg_rdata <= read_word;
      reg_status <= access_status;
    end else if (check_done) begin
      reg_rdata <= '0;
      reg_status <= check_refused ? ACCESS_ERROR : ACCESS_OK;
    end
  end

  // Engine settings and status
  logic global_write;
  logic replays_clear;

  assign global_write = state_q == DECODE && write_q && in_globals;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      session <= '0;
      timeout <= TIMEOUT_RESET;
      retry_limit <= RETRY_LIMIT_RESET;
      refused_q <= 1'b0;
      locked_q <= 1'b0;
      timeout_refused_q <= 1'b0;
    end else begin
      if (global_write && addr_q[3:0] == REG_CTRL[3:0]) begin
        engine_enable <= wdata_q[0];
        session <= wdata_q[31:16];
      end
      if (global_write && addr_q[3:0] == REG_TIMEOUT[3:0] && !timeout_refused) begin
        timeout <= wdata_q[15:0];
        retry_limit <= wdata_q[19:16];
      end
      if (check_done && check_refused) begin
        refused_q <= 1'b1;
      end else if (global_write && addr_q[3:0] == REG_STATUS[3:0] && wdata_q[0]) begin
        refused_q <= 1'b0;
      end
      if (state_q == DECODE && field_refused) begin
        locked_q <= 1'b1;
      end else if (global_write && addr_q[3:0] == REG_STATUS[3:0] && wdata_q[2]) begin
        locked_q <= 1'b0;
      end
      if (global_write && timeout_refused) begin
        timeout_refused_q <= 1'b1;
      end else if (global_write && addr_q[3:0] == REG_STATUS[3:0] && wdata_q[3]) begin
        timeout_refused_q <= 1'b0;
      end
    end
  end

  // Replay counts
  // A count that arrives with a clearing write is added after the clear.
  logic nak_counted;
  logic timeout_counted;

  assign replays_clear = global_write && addr_q[3:0] == REG_REPLAYS[3:0];
  assign nak_counted = replay_counted & replay_by_nak;
  assign timeout_counted = replay_counted & ~replay_by_nak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_replays_q <= '0;
      timeout_replays_q <= '0;
    end else begin
      if (replays_clear) begin
        nak_replays_q <= REPLAY_COUNT_W'(nak_counted);
        timeout_replays_q <= REPLAY_COUNT_W'(timeout_counted);
      end else begin
        if (nak_counted && !(&nak_replays_q)) begin
          nak_replays_q <= nak_replays_q + 1'b1;
        end
        if (timeout_counted && !(&timeout_replays_q)) begin
          timeout_replays_q <= timeout_replays_q + 1'b1;
        end
      end
    end
  end

  // Region registers
  for (genvar r = 0; r < N_REGIONS; r++) begin : g_region
    logic selected;
    logic restart;

    assign selected = state_q == DECODE && region_hit[r];
    assign restart = check_done && !check_refused && region_hit[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_base[r] <= '0;
        region_limit[r] <= '0;
        region_commit[r] <= '0;
      end else if (selected && field_write) begin
        case (offset)
          REG_BASE_LO:   region_base[r][31:0] <= wdata_q;
          REG_BASE_HI:   region_base[r][41:32] <= wdata_q[9:0];
          REG_LIMIT_LO:  region_limit[r][31:0] <= wdata_q;
          REG_LIMIT_HI:  region_limit[r][41:32] <= wdata_q[9:0];
          REG_COMMIT_LO: region_commit[r][31:0] <= wdata_q;
          default:       region_commit[r][44:32] <= wdata_q[12:0];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_enable[r] <= 1'b0;
      end else if (restart) begin
        region_enable[r] <= 1'b1;
      end else if (selected && disable_request) begin
        region_enable[r] <= 1'b0;
      end
    end

    // Counts survive a disable and a new enable, so that lines and commits
    // held from an earlier enable still wait for the right acknowledgements
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_seq[r] <= '0;
        acked[r] <= '0;
      end else begin
        if (seq_valid && seq_region == REGION_W'(r)) begin
          next_seq[r] <= next_seq[r] + 1'b1;
        end
        acked[r] <= acked[r] + SEQ_W'(acked_add[r]);
      end
    end
  end

  // The tie cells give this release's version
  assert property (@(posedge clk) version == ID_VERSION);

  // Accesses are serial, so no request arrives while one is being answered
  assert property (@(posedge clk) disable iff (!rst_n) reg_req |-> state_q == IDLE);

  // Only an enabled region takes lines
  assert property (@(posedge clk) disable iff (!rst_n) seq_valid |-> |(region_enable & (N_REGIONS'(1) << seq_region)));

endmodule
