// Register bridge from the ring node (clk_cfg) to the register file
// (clk_core). The cfg side holds the access stable and flips a request
// toggle. The core side performs the access and flips an acknowledge toggle
// once read data and status are held. While one side is in reset the other
// copies its synchronized toggle, so no access is made that nobody asked for.
module reg_bridge (
  // cfg side, from the ring node
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        core_rst_in_cfg,  // core rst_n through sync_2ff, low in reset
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_rdata,

  // core side, to the register file
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_rst_in_core,  // cfg rst_n through sync_2ff, low in reset
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [1:0] StatusOk = 2'd0;
  localparam logic [1:0] StatusBusy = 2'd1;
  localparam logic [1:0] StatusError = 2'd2;

  logic        cfg_clear_q;
  logic        request_toggle_q;
  logic        ack_toggle_cfg;
  logic        pending_q;
  logic        hold_write_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        rsp_valid_q;
  logic [1:0]  rsp_status_q;
  logic [31:0] rsp_rdata_q;

  logic        core_clear_q;
  logic        ack_toggle_q;
  logic        request_toggle_core;
  logic        busy_q;
  logic        reg_req_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] result_rdata_q;
  logic [1:0]  result_status_q;

  // Each toggle is cleared one cycle after its reset asserts, so the other
  // side sees the reset flag no later than the toggle move.
  always_ff @(posedge clk_cfg) begin
    cfg_clear_q <= !cfg_rst_n;
  end

  always_ff @(posedge clk_core) begin
    core_clear_q <= !core_rst_n;
  end

  // Toggle synchronizers, without reset
  sync_2ff u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_toggle_q),
    .q   (ack_toggle_cfg)
  );

  sync_2ff u_request_sync (
    .clk (clk_core),
    .d   (request_toggle_q),
    .q   (request_toggle_core)
  );

  // Cfg side: take a request, or answer at once
  always_ff @(posedge clk_cfg) begin
    if (cfg_clear_q) begin
      request_toggle_q <= 1'b0;
    end else if (!core_rst_in_cfg) begin
      request_toggle_q <= ack_toggle_cfg;
    end else if (req_valid && req_addr[15:8] == 8'h00 && !pending_q) begin
      request_toggle_q <= !request_toggle_q;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      pending_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_status_q <= StatusOk;
      rsp_rdata_q <= '0;
    end else begin
      rsp_valid_q <= 1'b0;
      if (!core_rst_in_cfg && (pending_q || req_valid)) begin
        pending_q <= 1'b0;
        rsp_valid_q <= 1'b1;
        rsp_status_q <= StatusBusy;
        rsp_rdata_q <= '0;
      end else if (pending_q) begin
        if (ack_toggle_cfg == request_toggle_q) begin
          pending_q <= 1'b0;
          rsp_valid_q <= 1'b1;
          rsp_status_q <= result_status_q;
          rsp_rdata_q <= (result_status_q == StatusOk) ? result_rdata_q : '0;
        end
      end else if (req_valid) begin
        if (req_addr[15:8] != 8'h00) begin
          rsp_valid_q <= 1'b1;
          rsp_status_q <= StatusError;
          rsp_rdata_q <= '0;
        end else begin
          pending_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      hold_write_q <= 1'b0;
      hold_addr_q <= '0;
      hold_wdata_q <= '0;
    end else if (req_valid && !pending_q) begin
      hold_write_q <= req_write;
      hold_addr_q <= req_addr[7:0];
      hold_wdata_q <= req_wdata;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_status = rsp_status_q;
  assign rsp_rdata = rsp_rdata_q;

  // Core side: perform an access when the toggles differ
  always_ff @(posedge clk_core) begin
    if (core_clear_q) begin
      ack_toggle_q <= 1'b0;
    end else if (!cfg_rst_in_core) begin
      ack_toggle_q <= request_toggle_core;
    end else if (busy_q && reg_done) begin
      ack_toggle_q <= !ack_toggle_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= 1'b0;
      if (busy_q) begin
        if (reg_done) begin
          busy_q <= 1'b0;
        end
      end else if (cfg_rst_in_core && request_toggle_core != ack_toggle_q) begin
        busy_q <= 1'b1;
        reg_req_q <= 1'b1;
      end
    end
  end

  // Access fields are taken from the held cfg registers once the toggle has
  // crossed, and results are held until the next access
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_write_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
    end else if (!busy_q && cfg_rst_in_core && request_toggle_core != ack_toggle_q) begin
      access_write_q <= hold_write_q;
      access_addr_q <= hold_addr_q;
      access_wdata_q <= hold_wdata_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_done) begin
      result_rdata_q <= reg_rdata;
      result_status_q <= reg_status;
    end
  end

  assign reg_req = reg_req_q;
  assign reg_write = access_write_q;
  assign reg_addr = access_addr_q;
  assign reg_wdata = access_wdata_q;

endmodule
