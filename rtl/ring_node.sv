// Ring node: takes four-word request frames addressed to this node off the
// register ring, hands them to the register bridge and sends one response
// frame back to the requester. Everything else is forwarded unchanged, two
// cycles after it arrives when the output is free, or from a four-word queue
// while our own response is going out. Frames leave with at least four idle
// cycles between them, as the ring master sends them.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register bridge
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata
);

  localparam logic [2:0] FrameGap = 3'd4;

  typedef enum logic [1:0] {
    Free,
    Capture,
    Access,
    Reply
  } request_t;

  typedef enum logic [1:0] {
    Idle,
    Forward,
    Respond
  } output_t;

  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic [2:0]  in_index_q;
  logic        in_start;
  logic        serve_start;
  logic        serve_q;
  logic        in_forward;

  request_t    request_q;
  logic [3:0]  source_q;
  logic [3:0]  tag_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] data_q;
  logic [1:0]  status_q;
  logic        req_valid_q;

  logic [15:0] queue_data [4];
  logic        queue_start [4];
  logic [1:0]  queue_read_q;
  logic [1:0]  queue_write_q;
  logic [2:0]  queue_count_q;
  logic        queue_empty;
  logic        head_valid;
  logic [15:0] head_data;
  logic        head_start;
  logic        take;
  logic        queue_push;
  logic        queue_pop;

  output_t     output_q;
  logic [2:0]  gap_q;
  logic [1:0]  reply_index_q;
  logic [15:0] reply_word;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  // Input register and word count within the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_index_q <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      if (!ring_in_valid || !in_valid_q) begin
        in_index_q <= '0;
      end else if (in_index_q != 3'd4) begin
        in_index_q <= in_index_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  assign in_start = in_valid_q && in_index_q == 3'd0;

  // A request for this node is served unless an earlier one is still open
  assign serve_start = in_start && in_data_q[15:12] == node_id && !in_data_q[7] && request_q == Free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_q <= 1'b0;
    end else if (in_start) begin
      serve_q <= serve_start;
    end
  end

  assign in_forward = in_valid_q && (in_start ? !serve_start : !serve_q);

  // Served request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= Free;
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= 1'b0;
      case (request_q)
        Free: begin
          if (serve_start) begin
            request_q <= Capture;
          end
        end
        Capture: begin
          if (!in_valid_q) begin
            request_q <= Free;
          end else if (in_index_q == 3'd3) begin
            request_q <= Access;
            req_valid_q <= 1'b1;
          end
        end
        Access: begin
          if (rsp_valid) begin
            request_q <= Reply;
          end
        end
        default: begin
          if (output_q == Respond && reply_index_q == 2'd3) begin
            request_q <= Free;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= '0;
      tag_q <= '0;
      write_q <= 1'b0;
      addr_q <= '0;
      data_q <= '0;
      status_q <= '0;
    end else begin
      if (serve_start) begin
        source_q <= in_data_q[11:8];
        write_q <= in_data_q[6];
        tag_q <= in_data_q[3:0];
      end
      if (request_q == Capture && in_valid_q) begin
        case (in_index_q)
          3'd1: addr_q <= in_data_q;
          3'd2: data_q[31:16] <= in_data_q;
          3'd3: data_q[15:0] <= in_data_q;
          default: begin
          end
        endcase
      end
      if (request_q == Access && rsp_valid) begin
        status_q <= rsp_status;
        if (!write_q) begin
          data_q <= rsp_rdata;
        end
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = write_q;
  assign req_addr = addr_q;
  assign req_wdata = data_q;

  // Forward queue, bypassed when empty
  assign queue_empty = queue_count_q == 3'd0;
  assign head_valid = !queue_empty || in_forward;
  assign head_data = queue_empty ? in_data_q : queue_data[queue_read_q];
  assign head_start = queue_empty ? in_start : queue_start[queue_read_q];
  assign queue_push = in_forward && !(queue_empty && take);
  assign queue_pop = take && !queue_empty;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write_q] <= in_data_q;
      queue_start[queue_write_q] <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  // Response words
  always_comb begin
    case (reply_index_q)
      2'd0: reply_word = {source_q, node_id, 1'b1, write_q, status_q, tag_q};
      2'd1: reply_word = addr_q;
      2'd2: reply_word = data_q[31:16];
      default: reply_word = data_q[15:0];
    endcase
  end

  // Output: a waiting forwarded frame goes first, and a new frame starts
  // only after the gap
  assign take = (output_q == Idle && gap_q == 3'd0 && head_valid) || (output_q == Forward && head_valid && !head_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_q <= Idle;
      gap_q <= '0;
      reply_index_q <= '0;
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      case (output_q)
        Idle: begin
          if (gap_q != 3'd0) begin
            gap_q <= gap_q - 3'd1;
          end else if (head_valid) begin
            output_q <= Forward;
            out_valid_q <= 1'b1;
            out_data_q <= head_data;
          end else if (request_q == Reply) begin
            output_q <= Respond;
            reply_index_q <= 2'd0;
          end
        end
        Forward: begin
          if (take) begin
            out_valid_q <= 1'b1;
            out_data_q <= head_data;
          end else begin
            output_q <= Idle;
            gap_q <= FrameGap - 3'd1;
          end
        end
        default: begin
          out_valid_q <= 1'b1;
          out_data_q <= reply_word;
          reply_index_q <= reply_index_q + 2'd1;
          if (reply_index_q == 2'd3) begin
            output_q <= Idle;
            gap_q <= FrameGap;
          end
        end
      endcase
    end
  end

  assign ring_out_valid = out_valid_q && rst_n;
  assign ring_out_data = ring_out_valid ? out_data_q : 16'h0;

endmodule
