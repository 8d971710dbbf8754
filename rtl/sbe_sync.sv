// Bits set in RESET_MASK take the reset. The others keep sampling through it,
// for a level that must be valid in the first cycle after the reset.
module sbe_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_MASK = '1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (!rst_n && RESET_MASK[b]) begin
        stage1[b] <= 1'b0;
        sync_out[b] <= 1'b0;
      end else begin
        stage1[b] <= async_in[b];
        sync_out[b] <= stage1[b];
      end
    end
  end

endmodule
