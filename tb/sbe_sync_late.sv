// Model of sbe_sync whose first stage may resolve a changed input one edge late, as a metastable flop can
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
  logic [WIDTH-1:0] last_in;
  logic [WIDTH-1:0] late;

  // A bit held back at one edge is always taken at the next, so it is never
  // more than one edge late. An input that was unknown at the previous edge
  // counts as no change.
  always_ff @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (!rst_n && RESET_MASK[b]) begin
        stage1[b] <= 1'b0;
        sync_out[b] <= 1'b0;
        late[b] <= 1'b0;
      end else begin
        if (!late[b] && last_in[b] !== 1'bx && async_in[b] !== last_in[b] && $urandom_range(1) == 1) begin
          late[b] <= 1'b1;
        end else begin
          stage1[b] <= async_in[b];
          late[b] <= 1'b0;
        end
        sync_out[b] <= stage1[b];
      end
      last_in[b] <= async_in[b];
    end
  end

endmodule
