// Snoop front end. Each write taken on the snoop channel (E0) is compared in
// the next cycle against every region's line range and commit-word line, and
// the results are registered at E1 together with the line. sn_ready is a
// register, set one cycle ahead from the buffer slots and commit entries that
// writes already in the pipeline may still claim.
module snoop_frontend
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    port_rst_n,

  // snoop channel
  input  logic                                    sn_valid,
  output logic                                    sn_ready,
  input  logic [ADDR_W-1:0]                       sn_addr,
  input  logic [LINE_W-1:0]                       sn_data,

  // region settings
  input  logic [N_REGIONS-1:0][ADDR_W-1:0]        region_base,
  input  logic [N_REGIONS-1:0][ADDR_W-1:0]        region_limit,
  input  logic [N_REGIONS-1:0][ADDR_W-1:0]        commit_line,
  input  logic [N_REGIONS-1:0]                    region_enable,
  input  logic                                    engine_enable,

  // room behind the pipeline
  input  logic [POINTER_W-1:0]                    buffer_used,
  input  logic [4:0]                              commit_used,
  input  logic                                    capture_valid,
  input  logic                                    commit_valid,
  input  logic                                    port_release,

  // match results, registered at E1
  output logic                                    match_valid,
  output logic [ADDR_W-1:0]                       match_addr,
  output logic [LINE_W-1:0]                       match_data,
  output logic [N_REGIONS-1:0]                    match_range,
  output logic [N_REGIONS-1:0]                    match_commit
);

  logic                 ready_q;
  logic                 sn_ready_q;
  logic                 handshake;
  logic                 port_valid_q;
  logic [ADDR_W-1:0]    port_addr_q;
  logic [LINE_W-1:0]    port_data_q;
  logic [N_REGIONS-1:0] range_hit;
  logic [N_REGIONS-1:0] commit_hit;

  // sn_ready_q is a copy of ready_q that drives only the port gate, so
  // that no internal load or buffer sits behind the west output flop. Both
  // take the same next state and synthesis keeps them apart.
  assign sn_ready = sn_ready_q & port_rst_n;
  assign handshake = sn_valid & ready_q & rst_n;

  // Port flops (E0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    port_addr_q <= sn_addr;
    port_data_q <= sn_data;
  end

  // Range and commit-line compare
  // The magnitude compares are trees (line_below). Written as two 21-bit
  // halves, each half became a ripple chain in synthesis, the slowest path
  // into E1.
  for (genvar r = 0; r < N_REGIONS; r++) begin : g_match
    assign range_hit[r] = region_enable[r]
                          & ~line_below(port_addr_q, region_base[r])
                          & line_below(port_addr_q, region_limit[r]);
    assign commit_hit[r] = region_enable[r] & (port_addr_q == commit_line[r]);
  end

  // Match registers (E1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    match_addr <= port_addr_q;
    match_data <= port_data_q;
    match_range <= range_hit & {N_REGIONS{engine_enable}};
    match_commit <= commit_hit & {N_REGIONS{engine_enable}};
  end

  // Room for the writes in flight
  // Writes in the port and match flops and the one taken in this cycle have
  // no slot or commit entry yet, and each may need one. The buffer count is
  // a cycle old, so the line registered at E2 in this cycle is added too.
  logic [1:0] unassigned;
  logic [9:0] buffer_claim;
  logic [5:0] commit_claim;
  logic       room_idle;
  logic       room_taken;
  logic       ready_next;

  assign unassigned = {1'b0, port_valid_q} + {1'b0, match_valid};
  assign buffer_claim = {1'b0, buffer_used} + {9'd0, capture_valid} + {8'd0, unassigned} + 10'd1;
  assign commit_claim = {1'b0, commit_used} + {5'd0, commit_valid} + {4'd0, unassigned} + 6'd1;
  assign room_idle = (buffer_claim <= 10'd256) & (commit_claim <= 6'd16);
  assign room_taken = (buffer_claim <= 10'd255) & (commit_claim <= 6'd15);
  assign ready_next = (handshake ? room_taken : room_idle) & ~port_release;

  // Ready leaves reset high, so a write offered in the first cycle after
  // reset is taken at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      sn_ready_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
      sn_ready_q <= ready_next;
    end
  end

endmodule
