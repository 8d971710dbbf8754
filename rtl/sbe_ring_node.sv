// Ring hop of the tile. A block spends two cycles here: the ring_in
// register, then ring_out, with no logic behind either port register.
// The k-th block of a pass goes to receive block 7 - k, and only the first
// six are forwarded, because the seventh came from the next tile.
module sbe_ring_node
  import sbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ring_in_valid,
  input  logic [OSC_PER_TILE-1:0] ring_in_data,
  output logic                    ring_out_valid,
  output logic [OSC_PER_TILE-1:0] ring_out_data,

  input  logic                    pass_start,
  input  logic                    ring_send,
  input  logic [OSC_PER_TILE-1:0] send_signs,

  output logic                    receive_write,
  output logic [2:0]              receive_block,
  output logic [OSC_PER_TILE-1:0] receive_data
);

  localparam int FORWARD_BLOCKS = TILES - 2;

  // Port register on ring_in
  logic                    arrival;
  logic [OSC_PER_TILE-1:0] arrival_data;
  logic                    arrival_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= ring_in_valid;
    end
  end

  sbe_clock_gate u_arrival_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (!rst_n) begin
      arrival_data <= '0;
    end else begin
      arrival_data <= ring_in_data;
    end
  end

  // Arrival order within the pass
  logic [2:0] arrival_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else if (pass_start) begin
      arrival_count <= '0;
    end else if (arrival && arrival_count != 3'd7) begin
      arrival_count <= arrival_count + 3'd1;
    end
  end

  assign receive_write = arrival & (arrival_count != 3'd7);
  assign receive_block = 3'd7 - arrival_count;
  assign receive_data = arrival_data;

  // Port register on ring_out
  logic forward;
  logic ring_out_clk;

  assign forward = arrival & (arrival_count < 3'(FORWARD_BLOCKS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_send | forward;
    end
  end

  sbe_clock_gate u_ring_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ring_send | forward),
    .test_enable (scan_en),
    .gated_clk   (ring_out_clk)
  );

  always_ff @(posedge ring_out_clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= ring_send ? send_signs : arrival_data;
    end
  end

endmodule
