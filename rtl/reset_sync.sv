// Reset synchronizer: asynchronous assert, two-flop release, optional stretch
module reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  if (STRETCH == 0) begin : g_direct
    assign rst_n = sync_q[1];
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
  end

endmodule
