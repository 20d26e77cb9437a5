// Log replication engine, one per MAC port
module lre
  import lre_pkg::*;
#(
  parameter int N_REGIONS = 4
) (
  // clocks
  input  logic         clk_core,
  input  logic         clk_net,
  input  logic         clk_cfg,
  input  logic         scan_clk,

  // west: snoop write-observe
  input  logic         sn_valid,
  output logic         sn_ready,
  input  logic [41:0]  sn_addr,
  input  logic [511:0] sn_data,

  // west: commit channel
  output logic         cm_valid,
  input  logic         cm_ready,
  output logic [3:0]   cm_region,
  output logic [63:0]  cm_data,

  // east: MAC TX
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,

  // east: MAC RX
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [63:0]  rx_tdata,
  input  logic [7:0]   rx_tkeep,
  input  logic         rx_tlast,

  // north: register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [3:0]   ring_node_id,

  // south: test and reset
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after placement, so the RTL leaves scan_in open
  // and ties scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         occ_capture,
  input  logic         occ_core_en,
  input  logic         occ_net_en,
  input  logic         rst_core_n,
  input  logic         rst_net_n,
  input  logic         rst_cfg_n
);

  // Clocks
  logic clk_core_g;
  logic clk_net_g;
  logic clk_cfg_g;

  occ u_occ_core (
    .clk_func    (clk_core),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_en      (occ_core_en),
    .occ_capture (occ_capture),
    .clk_out     (clk_core_g)
  );

  occ u_occ_net (
    .clk_func    (clk_net),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_en      (occ_net_en),
    .occ_capture (occ_capture),
    .clk_out     (clk_net_g)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func  (clk_cfg),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_cfg_g)
  );

  // Resets
  // The core reset is held 64 cycles past its release so that the cfg side
  // of the bridge, at 10 ns per cycle, sees the core in reset and copies its
  // toggle before the core leaves reset.
  logic core_rst_n;
  logic core_port_rst_n;
  logic net_rst_n;
  logic cfg_rst_n;

  reset_sync #(
    .STRETCH   (64),
    .PORT_COPY (1)
  ) u_rst_core (
    .clk        (clk_core_g),
    .rst_in_n   (rst_core_n),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  reset_sync #(
    .STRETCH (0)
  ) u_rst_net (
    .clk        (clk_net_g),
    .rst_in_n   (rst_net_n),
    .rst_n      (net_rst_n),
    // verilator lint_off PINCONNECTEMPTY
    .port_rst_n ()
    // verilator lint_on PINCONNECTEMPTY
  );

  reset_sync #(
    .STRETCH (4)
  ) u_rst_cfg (
    .clk        (clk_cfg_g),
    .rst_in_n   (rst_cfg_n),
    .rst_n      (cfg_rst_n),
    // verilator lint_off PINCONNECTEMPTY
    .port_rst_n ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Peer-in-reset flags
  logic net_rst_in_core;
  logic cfg_rst_in_core;
  logic core_rst_in_net;
  logic core_rst_in_cfg;

  sync_2ff u_sync_net_rst_core (
    .clk (clk_core_g),
    .d   (net_rst_n),
    .q   (net_rst_in_core)
  );

  sync_2ff u_sync_cfg_rst_core (
    .clk (clk_core_g),
    .d   (cfg_rst_n),
    .q   (cfg_rst_in_core)
  );

  sync_2ff u_sync_core_rst_net (
    .clk (clk_net_g),
    .d   (core_rst_n),
    .q   (core_rst_in_net)
  );

  sync_2ff u_sync_core_rst_cfg (
    .clk (clk_cfg_g),
    .d   (core_rst_n),
    .q   (core_rst_in_cfg)
  );

  // Register file
  logic                                  reg_req;
  logic                                  reg_write;
  logic [7:0]                            reg_addr;
  logic [31:0]                           reg_wdata;
  logic                                  reg_done;
  logic [31:0]                           reg_rdata;
  logic [1:0]                            reg_status;
  logic [N_REGIONS-1:0][ADDR_W-1:0]      region_base;
  logic [N_REGIONS-1:0][ADDR_W-1:0]      region_limit;
  logic [N_REGIONS-1:0][COMMIT_ADDR_W-1:0] region_commit;
  logic [N_REGIONS-1:0][ADDR_W-1:0]      commit_line;
  logic [N_REGIONS-1:0][2:0]             commit_word_index;
  logic [N_REGIONS-1:0]                  region_enable;
  logic                                  engine_enable;
  logic [SESSION_W-1:0]                  session;
  logic [TIME_W-1:0]                     timeout;
  logic [RETRY_W-1:0]                    retry_limit;
  logic [N_REGIONS-1:0][SEQ_W-1:0]       next_seq;
  logic [N_REGIONS-1:0][SEQ_W-1:0]       acked;
  logic                                  seq_valid;
  logic [REGION_W-1:0]                   seq_region;
  logic [N_REGIONS-1:0][2:0]             acked_add;
  logic [POINTER_W-1:0]                  buffer_used;
  logic [4:0]                            commit_used;
  logic                                  retry_failed;
  logic                                  replay_counted;
  logic                                  replay_by_nak;

  region_table #(
    .N_REGIONS (N_REGIONS)
  ) u_regions (
    .clk           (clk_core_g),
    .rst_n         (core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_status    (reg_status),
    .region_base   (region_base),
    .region_limit  (region_limit),
    .region_commit (region_commit),
    .region_enable (region_enable),
    .engine_enable (engine_enable),
    .session       (session),
    .timeout       (timeout),
    .retry_limit   (retry_limit),
    .next_seq      (next_seq),
    .acked         (acked),
    .seq_valid     (seq_valid),
    .seq_region    (seq_region),
    .acked_add     (acked_add),
    .buffer_used   (buffer_used),
    .commit_used   (commit_used),
    .retry_failed  (retry_failed),
    .replay_counted (replay_counted),
    .replay_by_nak (replay_by_nak)
  );

  // Commit-word address split into its line and word index
  for (genvar r = 0; r < N_REGIONS; r++) begin : g_commit_split
    assign commit_line[r] = region_commit[r][COMMIT_ADDR_W-1:3];
    assign commit_word_index[r] = region_commit[r][2:0];
  end

  // Front end
  logic                 match_valid;
  logic [ADDR_W-1:0]    match_addr;
  logic [LINE_W-1:0]    match_data;
  logic [N_REGIONS-1:0] match_range;
  logic [N_REGIONS-1:0] match_commit;
  logic                 capture_valid;
  logic                 commit_valid;
  logic                 port_release;

  snoop_frontend #(
    .N_REGIONS (N_REGIONS)
  ) u_frontend (
    .clk           (clk_core_g),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .sn_valid      (sn_valid),
    .sn_ready      (sn_ready),
    .sn_addr       (sn_addr),
    .sn_data       (sn_data),
    .region_base   (region_base),
    .region_limit  (region_limit),
    .commit_line   (commit_line),
    .region_enable (region_enable),
    .engine_enable (engine_enable),
    .buffer_used   (buffer_used),
    .commit_used   (commit_used),
    .capture_valid (capture_valid),
    .commit_valid  (commit_valid),
    .port_release  (port_release),
    .match_valid   (match_valid),
    .match_addr    (match_addr),
    .match_data    (match_data),
    .match_range   (match_range),
    .match_commit  (match_commit)
  );

  // Capture, line buffer and order table
  logic [REGION_W-1:0]  commit_region;
  logic [WORD_W-1:0]    commit_word;
  logic [SEQ_W-1:0]     commit_need;
  logic [1:0]           lines_pending;
  logic [POINTER_W-1:0] written_ptr;
  logic [POINTER_W-1:0] release_ptr;
  logic                 hold_valid;
  logic [POINTER_W-1:0] hold_ptr;
  logic                 port_free;
  logic                 read_valid;
  logic [SLOT_W-1:0]    read_slot;
  logic                 line_valid;
  logic [LINE_W-1:0]    line_data;
  desc_t                line_desc;
  logic                 buffer_ce;
  logic                 buffer_we;
  logic [SLOT_W-1:0]    buffer_addr;
  logic [LINE_W-1:0]    buffer_wdata;
  logic [LINE_W-1:0]    buffer_rdata;
  logic [WORD_W-1:0]    order_wdata;
  logic [WORD_W-1:0]    order_rdata;

  capture #(
    .N_REGIONS (N_REGIONS)
  ) u_capture (
    .clk               (clk_core_g),
    .rst_n             (core_rst_n),
    .match_valid       (match_valid),
    .match_addr        (match_addr),
    .match_data        (match_data),
    .match_range       (match_range),
    .match_commit      (match_commit),
    .region_enable     (region_enable),
    .engine_enable     (engine_enable),
    .commit_word_index (commit_word_index),
    .next_seq          (next_seq),
    .seq_valid         (seq_valid),
    .seq_region        (seq_region),
    .commit_valid      (commit_valid),
    .commit_region     (commit_region),
    .commit_word       (commit_word),
    .commit_need       (commit_need),
    .capture_valid     (capture_valid),
    .lines_pending     (lines_pending),
    .written_ptr       (written_ptr),
    .buffer_used       (buffer_used),
    .release_ptr       (release_ptr),
    .hold_valid        (hold_valid),
    .hold_ptr          (hold_ptr),
    .port_free         (port_free),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_desc         (line_desc),
    .buffer_ce         (buffer_ce),
    .buffer_we         (buffer_we),
    .buffer_addr       (buffer_addr),
    .buffer_wdata      (buffer_wdata),
    .buffer_rdata      (buffer_rdata),
    .order_wdata       (order_wdata),
    .order_rdata       (order_rdata)
  );

  // One line spans the same address of all four buffer macros
  sram_256x128 u_linebuf_0 (
    .clk   (clk_core_g),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[127:0]),
    .rdata (buffer_rdata[127:0])
  );

  sram_256x128 u_linebuf_1 (
    .clk   (clk_core_g),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[255:128]),
    .rdata (buffer_rdata[255:128])
  );

  sram_256x128 u_linebuf_2 (
    .clk   (clk_core_g),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[383:256]),
    .rdata (buffer_rdata[383:256])
  );

  sram_256x128 u_linebuf_3 (
    .clk   (clk_core_g),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[511:384]),
    .rdata (buffer_rdata[511:384])
  );

  sram_256x64 u_order_table (
    .clk   (clk_core_g),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (order_wdata),
    .rdata (order_rdata)
  );

  // Commit gate
  commit_gate #(
    .N_REGIONS (N_REGIONS)
  ) u_commit (
    .clk         (clk_core_g),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .push_valid  (commit_valid),
    .push_region (commit_region),
    .push_word   (commit_word),
    .push_need   (commit_need),
    .acked       (acked),
    .commit_used (commit_used),
    .cm_valid    (cm_valid),
    .cm_ready    (cm_ready),
    .cm_region   (cm_region),
    .cm_data     (cm_data)
  );

  // Scheduler and in-flight table
  logic                 tx_wr_valid;
  tx_entry_t            tx_wr_entry;
  logic [3:0]           tx_level;
  logic                 tx_full;
  logic [SEQ_W-1:0]     ack_end;
  logic [SEQ_W-1:0]     pkt_base;
  logic [SEQ_W-1:0]     pkt_next;
  logic                 replay_valid;
  logic [SEQ_W-1:0]     replay_from;
  logic                 timeout_replay;
  logic                 retire_read_valid;
  logic [SLOT_W-1:0]    retire_read_index;
  logic                 retire_read_grant;
  logic                 retire_data_valid;
  inflight_t            inflight_data;
  logic                 inflight_ce;
  logic                 inflight_we;
  logic [SLOT_W-1:0]    inflight_addr;
  logic [WORD_W-1:0]    inflight_wdata;
  logic [WORD_W-1:0]    inflight_rdata;

  scheduler u_scheduler (
    .clk               (clk_core_g),
    .rst_n             (core_rst_n),
    .net_rst_in_core   (net_rst_in_core),
    .session           (session),
    .timeout           (timeout),
    .retry_limit       (retry_limit),
    .retry_failed      (retry_failed),
    .written_ptr       (written_ptr),
    .lines_pending     (lines_pending),
    .capture_valid     (capture_valid),
    .port_free         (port_free),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .hold_valid        (hold_valid),
    .hold_ptr          (hold_ptr),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_desc         (line_desc),
    .port_release      (port_release),
    .tx_wr_valid       (tx_wr_valid),
    .tx_wr_entry       (tx_wr_entry),
    .tx_level          (tx_level),
    .tx_full           (tx_full),
    .ack_end           (ack_end),
    .pkt_base          (pkt_base),
    .release_ptr       (release_ptr),
    .pkt_next          (pkt_next),
    .replay_valid      (replay_valid),
    .replay_from       (replay_from),
    .timeout_replay    (timeout_replay),
    .replay_counted    (replay_counted),
    .replay_by_nak     (replay_by_nak),
    .retire_read_valid (retire_read_valid),
    .retire_read_index (retire_read_index),
    .retire_read_grant (retire_read_grant),
    .retire_data_valid (retire_data_valid),
    .inflight_data     (inflight_data),
    .inflight_ce       (inflight_ce),
    .inflight_we       (inflight_we),
    .inflight_addr     (inflight_addr),
    .inflight_wdata    (inflight_wdata),
    .inflight_rdata    (inflight_rdata)
  );

  sram_256x64 u_inflight_table (
    .clk   (clk_core_g),
    .ce    (inflight_ce),
    .we    (inflight_we),
    .addr  (inflight_addr),
    .wdata (inflight_wdata),
    .rdata (inflight_rdata)
  );

  // Retire
  logic                   ack_pop_valid;
  logic [ACK_EVENT_W-1:0] ack_pop_event;
  logic                   ack_pop_ready;

  retire #(
    .N_REGIONS (N_REGIONS)
  ) u_retire (
    .clk            (clk_core_g),
    .rst_n          (core_rst_n),
    .event_valid    (ack_pop_valid),
    .event_data     (ack_pop_event),
    .event_ready    (ack_pop_ready),
    .session        (session),
    .pkt_next       (pkt_next),
    .timeout_replay (timeout_replay),
    .read_valid     (retire_read_valid),
    .read_index     (retire_read_index),
    .read_grant     (retire_read_grant),
    .data_valid     (retire_data_valid),
    .inflight_data  (inflight_data),
    .ack_end        (ack_end),
    .pkt_base       (pkt_base),
    .release_ptr    (release_ptr),
    .acked_add      (acked_add),
    .replay_valid   (replay_valid),
    .replay_from    (replay_from)
  );

  // TX crossing and packer
  logic [3:0]             tx_rd_count;
  logic [TX_HEADER_W-1:0] tx_rd_hdr0;
  logic [TX_HEADER_W-1:0] tx_rd_hdr1;
  logic [TX_HEADER_W-1:0] tx_rd_hdr2;
  logic [TX_HEADER_W-1:0] tx_rd_hdr3;
  logic [LINE_W-1:0]      tx_rd_line;
  logic                   tx_rd_pop;

  tx_crossing u_tx_cross (
    .clk_core        (clk_core_g),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .net_rst_in_core (net_rst_in_core),
    .wr_valid        (tx_wr_valid),
    .wr_entry        (tx_wr_entry),
    .level_core      (tx_level),
    .full            (tx_full),
    .clk_net         (clk_net_g),
    .net_rst_n       (net_rst_n),
    .core_rst_in_net (core_rst_in_net),
    .rd_count        (tx_rd_count),
    .rd_hdr0         (tx_rd_hdr0),
    .rd_hdr1         (tx_rd_hdr1),
    .rd_hdr2         (tx_rd_hdr2),
    .rd_hdr3         (tx_rd_hdr3),
    .rd_line         (tx_rd_line),
    .rd_pop          (tx_rd_pop)
  );

  packer u_packer (
    .clk             (clk_net_g),
    .rst_n           (net_rst_n),
    .core_rst_in_net (core_rst_in_net),
    .rd_count        (tx_rd_count),
    .rd_hdr0         (tx_rd_hdr0),
    .rd_hdr1         (tx_rd_hdr1),
    .rd_hdr2         (tx_rd_hdr2),
    .rd_hdr3         (tx_rd_hdr3),
    .rd_line         (tx_rd_line),
    .rd_pop          (tx_rd_pop),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast)
  );

  // Ack receiver and ack crossing
  logic                   ack_valid;
  logic [ACK_EVENT_W-1:0] ack_event;
  // The receiver drops nothing itself; a full crossing drops the event.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   ack_full;
  /* verilator lint_on UNUSEDSIGNAL */

  ack_receiver u_ack_rx (
    .clk       (clk_net_g),
    .rst_n     (net_rst_n),
    .rx_tvalid (rx_tvalid),
    .rx_tready (rx_tready),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tlast  (rx_tlast),
    .ack_valid (ack_valid),
    .ack_event (ack_event)
  );

  ack_crossing u_ack_cross (
    .clk_net         (clk_net_g),
    .net_rst_n       (net_rst_n),
    .core_rst_in_net (core_rst_in_net),
    .push_valid      (ack_valid),
    .push_event      (ack_event),
    .push_full       (ack_full),
    .clk_core        (clk_core_g),
    .core_rst_n      (core_rst_n),
    .net_rst_in_core (net_rst_in_core),
    .pop_valid       (ack_pop_valid),
    .pop_event       (ack_pop_event),
    .pop_ready       (ack_pop_ready)
  );

  // Register ring and bridge
  logic        ring_req_valid;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_rsp_valid;
  logic [1:0]  ring_rsp_status;
  logic [31:0] ring_rsp_rdata;

  ring_node u_ring (
    .clk            (clk_cfg_g),
    .rst_n          (cfg_rst_n),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_status     (ring_rsp_status),
    .rsp_rdata      (ring_rsp_rdata)
  );

  reg_bridge u_bridge (
    .clk_cfg         (clk_cfg_g),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_in_cfg (core_rst_in_cfg),
    .req_valid       (ring_req_valid),
    .req_write       (ring_req_write),
    .req_addr        (ring_req_addr),
    .req_wdata       (ring_req_wdata),
    .rsp_valid       (ring_rsp_valid),
    .rsp_status      (ring_rsp_status),
    .rsp_rdata       (ring_rsp_rdata),
    .clk_core        (clk_core_g),
    .core_rst_n      (core_rst_n),
    .cfg_rst_in_core (cfg_rst_in_core),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status)
  );

  // Scan
  assign scan_out = '0;

endmodule
