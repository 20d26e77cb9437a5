// Widths, records and register map shared by the engine's units
package lre_pkg;

  // Line buffer and addresses
  localparam int LINE_W = 512;
  localparam int ADDR_W = 42;
  localparam int COMMIT_ADDR_W = 45;
  localparam int WORD_W = 64;
  localparam int SLOT_W = 8;
  localparam int POINTER_W = 9;
  localparam int REGION_W = 4;
  localparam int SEQ_W = 16;
  localparam int SESSION_W = 16;
  localparam int TIME_W = 16;
  localparam int RETRY_W = 4;

  // Queue and packet sizes
  localparam int SLOTS = 256;
  localparam int COMMIT_ENTRIES = 16;
  localparam int TX_ENTRIES = 12;
  localparam int PACKET_LINES = 4;

  // Order-table entry and line descriptor
  typedef struct packed {
    logic [REGION_W-1:0] region;
    logic [SEQ_W-1:0]    seq;
    logic [ADDR_W-1:0]   line_addr;
  } desc_t;

  localparam int DESC_W = 62;

  // TX crossing entry; the packet fields count only in a packet's first entry
  typedef struct packed {
    desc_t                desc;
    logic                 first;
    logic                 last;
    logic [SEQ_W-1:0]     pkt_seq;
    logic [2:0]           count;
    logic                 replay;
    logic [SESSION_W-1:0] session;
  } tx_header_t;

  localparam int TX_HEADER_W = 100;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    tx_header_t        header;
  } tx_entry_t;


  // Event from the ack receiver
  typedef struct packed {
    logic                 nak;
    logic [SESSION_W-1:0] session;
    logic [SEQ_W-1:0]     n;
  } ack_event_t;

  localparam int ACK_EVENT_W = 33;

  // In-flight table entry, one per packet at index pkt_seq mod 256; line k's
  // region is regions[4k+3:4k]. The send time has one bit more than the
  // timeout, so that an age of 2^16 units is not taken for 0.
  typedef struct packed {
    logic [PACKET_LINES*REGION_W-1:0]   regions;
    logic [RETRY_W-1:0]                 retry;
    logic [TIME_W:0]                    sent;
    logic [2:0]                         count;
    logic [SLOT_W-1:0]                  first;
    logic [SEQ_W-1:0]                   pkt_seq;
  } inflight_t;

  // Register map, word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_LEVEL = 8'h04;
  localparam logic [7:0] REG_REPLAYS = 8'h05;
  localparam logic [7:0] REG_REGION_FIRST = 8'h10;

  // Offsets inside a region's block of eight
  localparam logic [2:0] REG_BASE_LO = 3'd0;
  localparam logic [2:0] REG_BASE_HI = 3'd1;
  localparam logic [2:0] REG_LIMIT_LO = 3'd2;
  localparam logic [2:0] REG_LIMIT_HI = 3'd3;
  localparam logic [2:0] REG_COMMIT_LO = 3'd4;
  localparam logic [2:0] REG_COMMIT_HI = 3'd5;
  localparam logic [2:0] REG_RCTRL = 3'd6;
  localparam logic [2:0] REG_RSTAT = 3'd7;

  localparam logic [15:0] ID_CODE = 16'h4C52;
  localparam logic [7:0] ID_VERSION = 8'h03;

  // Access status
  localparam logic [1:0] ACCESS_OK = 2'd0;
  localparam logic [1:0] ACCESS_ERROR = 2'd2;

  // Reset values
  localparam logic [15:0] TIMEOUT_RESET = 16'd32;
  localparam logic [3:0] RETRY_LIMIT_RESET = 4'd4;

  // Replay counts
  localparam int REPLAY_COUNT_W = 16;

  // Line address compare
  // a < b as a tree over 6-bit groups. A wide < operator becomes a ripple
  // chain in synthesis, about a dozen cells deep for 21 bits.
  localparam int COMPARE_GROUP_W = 6;
  localparam int COMPARE_GROUPS = ADDR_W / COMPARE_GROUP_W;

  function automatic logic line_below(logic [ADDR_W-1:0] a, logic [ADDR_W-1:0] b);
    logic [COMPARE_GROUPS-1:0] less;
    logic [COMPARE_GROUPS-1:0] equal;
    for (int g = 0; g < COMPARE_GROUPS; g++) begin
      less[g] = a[COMPARE_GROUP_W*g +: COMPARE_GROUP_W] < b[COMPARE_GROUP_W*g +: COMPARE_GROUP_W];
      equal[g] = a[COMPARE_GROUP_W*g +: COMPARE_GROUP_W] == b[COMPARE_GROUP_W*g +: COMPARE_GROUP_W];
    end
    for (int span = 1; span < COMPARE_GROUPS; span = span * 2) begin
      for (int g = 0; g + span < COMPARE_GROUPS; g = g + 2 * span) begin
        less[g] = less[g + span] | (equal[g + span] & less[g]);
        equal[g] = equal[g + span] & equal[g];
      end
    end
    return less[0];
  endfunction

endpackage
