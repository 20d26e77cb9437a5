// Reset synchronizer: asynchronous assert, two-flop release, optional stretch
module reset_sync #(
  parameter int STRETCH = 0,
  parameter bit PORT_COPY = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n,
  output logic port_rst_n
);

  logic [1:0] sync_q;
  logic       rst_next;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  if (STRETCH == 0) begin : g_direct
    assign rst_n = sync_q[1];
    // Without a stretch the copy releases one cycle after rst_n
    assign rst_next = sync_q[1];
  end else begin : g_stretch
    localparam int CountWidth = (STRETCH > 1) ? $clog2(STRETCH) : 1;

    logic [CountWidth-1:0] count_q;
    logic                  release_q;

    // Stretch counter
    // Only the two synchronizer flops take the raw reset. The counter clears
    // while sync_q[1] is low, and sync_q[1] also gates the output, so rst_n
    // still asserts at once.
    always_ff @(posedge clk) begin
      if (!sync_q[1]) begin
        count_q   <= '0;
        release_q <= 1'b0;
      end else if (!release_q) begin
        count_q <= count_q + 1'b1;
        if (count_q == CountWidth'(STRETCH - 1)) begin
          release_q <= 1'b1;
        end
      end
    end

    assign rst_n = sync_q[1] & release_q;
    // The next state of rst_n, read from the second stage and the stretch
    // alone: release_q rises only while sync_q[1] is high, so sync_q[0] is
    // high then too unless the reset asserts, which clears the copy at once.
    assign rst_next = sync_q[1] & (release_q | (count_q == CountWidth'(STRETCH - 1)));
  end

  // Port copy
  // A second flop that equals rst_n in every cycle when the reset is
  // stretched. It takes rst_n's next state, and the synchronizer's last stage
  // clears it at once, so the raw reset reaches the two synchronizer flops
  // alone and the first stage feeds the second and nothing else. It gates
  // only the domain's handshake outputs, so it can sit beside their pins
  // while the synchronizer drives every synchronous reset of the domain.
  if (PORT_COPY) begin : g_port
    logic port_reset_q;

    always_ff @(posedge clk or negedge sync_q[1]) begin
      if (!sync_q[1]) begin
        port_reset_q <= 1'b0;
      end else begin
        port_reset_q <= rst_next;
      end
    end

    assign port_rst_n = port_reset_q;

    if (STRETCH > 0) begin : g_equal
      assert property (@(posedge clk) port_reset_q === rst_n);
    end
  end else begin : g_no_port
    // Without a copy the next state is unused
    logic unused_next;

    assign unused_next = rst_next;
    assign port_rst_n = rst_n;
  end

endmodule
