// Energy tracker.
// The eight tile partials of a vector are captured with its signs, summed in
// three pipeline stages of two-input adds and compared with the best so far. The result for s(0)
// always becomes the best, a later one only when strictly lower, and after
// the result for s(S) the result unit is told that the best is final.
module sbe_energy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start_accept,
  input  logic [15:0]  steps,

  // From the tiles, with one valid flag for all eight
  input  logic         result_valid,
  input  logic [191:0] result_energy,
  input  logic [511:0] result_signs,

  output logic         best_final,
  output logic [31:0]  best_energy,
  output logic [15:0]  best_step,
  output logic [511:0] best_signs
);

  import sbe_pkg::*;

  localparam int PAIR_BITS = PARTIAL_BITS + 1;
  localparam int QUAD_BITS = PARTIAL_BITS + 2;
  localparam int SUM_BITS = PARTIAL_BITS + 3;

  logic                        capture_clk;
  logic                        captured;
  logic signed [PARTIAL_BITS-1:0] partial [TILES];
  logic [511:0]                signs;

  logic                        pair_clk;
  logic                        pair_valid;
  logic signed [PAIR_BITS-1:0] pair_sum [4];

  logic                        quad_clk;
  logic                        quad_valid;
  logic signed [QUAD_BITS-1:0] quad_sum [2];

  logic                        total_clk;
  logic                        total_valid;
  logic signed [SUM_BITS-1:0]  total;

  logic                        index_clk;
  logic [15:0]                 result_index;
  logic                        better;
  logic                        best_clk;
  logic                        best_word_clk;
  logic signed [SUM_BITS-1:0]  best_sum;

  // Capture the tile outputs
  sbe_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        partial[t] <= '0;
      end
      signs <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        partial[t] <= result_energy[PARTIAL_BITS*t +: PARTIAL_BITS];
      end
      signs <= result_signs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      total_valid <= 1'b0;
      best_final <= 1'b0;
    end else begin
      captured <= result_valid;
      pair_valid <= captured;
      quad_valid <= pair_valid;
      total_valid <= quad_valid;
      best_final <= total_valid & (result_index == steps);
    end
  end

  // Four sums of two partials
  sbe_clock_gate u_pair_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= PAIR_BITS'(partial[2*p]) + PAIR_BITS'(partial[2*p+1]);
      end
    end
  end

  // Two sums of four partials
  sbe_clock_gate u_quad_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    if (!rst_n) begin
      quad_sum[0] <= '0;
      quad_sum[1] <= '0;
    end else begin
      quad_sum[0] <= QUAD_BITS'(pair_sum[0]) + QUAD_BITS'(pair_sum[1]);
      quad_sum[1] <= QUAD_BITS'(pair_sum[2]) + QUAD_BITS'(pair_sum[3]);
    end
  end

  // Energy of the vector
  sbe_clock_gate u_total_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= SUM_BITS'(quad_sum[0]) + SUM_BITS'(quad_sum[1]);
    end
  end

  // Step m of the vector being compared
  sbe_clock_gate u_index_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_accept | total_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      result_index <= '0;
    end else if (start_accept) begin
      result_index <= '0;
    end else begin
      result_index <= result_index + 1'b1;
    end
  end

  // Best vector, keeping the earliest of equal energies
  assign better = total_valid & ((result_index == '0) | (total < best_sum));

  sbe_clock_gate u_best_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (better),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!rst_n) begin
      best_signs <= '0;
    end else begin
      best_signs <= signs;
    end
  end

  // The fabric copies the best energy and step when its synchronized DONE
  // rises, which can come after a core reset, so these take no reset and
  // change only outside it; each run's first result sets them.
  sbe_clock_gate u_best_word_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (better & rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_word_clk)
  );

  always_ff @(posedge best_word_clk) begin
    best_sum <= total;
    best_step <= result_index;
  end

  assign best_energy = ENERGY_BITS'(best_sum);

endmodule
