// Run control and schedule generator.
// A start taken while the engine is idle captures the settings and issues
// S+4 passes of 256 cycles and then the flush, one sched_pass every pass.
// K2 is formed by a shift-and-add multiplier right after the start, and K1
// of each step during the pass before the one that uses it.
module sbe_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start and end of a run
  input  logic        start_pulse,
  input  logic        loader_idle,
  input  logic        packet_sent,
  output logic        start_accept,
  output logic        busy,
  output logic        busy_level,

  // Settings copied with the start request, held until the next request
  input  logic [15:0] cfg_steps,
  input  logic [15:0] cfg_dt,
  input  logic [15:0] cfg_ramp,
  input  logic [15:0] cfg_cscale,
  output logic [15:0] steps,

  // To all tiles
  output logic        sched_pass,
  output logic        sched_first,
  output logic        sched_update,
  output logic        sched_flush,
  output logic [15:0] sched_k1,
  output logic [15:0] sched_k2,
  output logic [15:0] sched_k3
);

  import sbe_pkg::*;

  localparam int CYCLE_BITS = $clog2(CYCLES_PER_PASS);
  localparam int PASS_BITS = 17;
  localparam int MULT_BITS = 16;
  localparam logic [16:0] A_ONE = 17'h10000;

  logic                  running;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  launch;
  logic [PASS_BITS-1:0]  pass_index;
  logic [PASS_BITS-1:0]  steps_wide;
  logic                  is_first;
  logic                  is_update;
  logic                  is_flush;
  logic                  needs_k1;
  logic                  k1_launch;

  logic                  settings_clk;
  logic                  pass_clk;
  logic                  flags_clk;
  logic                  k2_clk;
  logic                  ramp_clk;
  logic                  operand_clk;
  logic                  mult_clk;

  logic [15:0]           ramp;
  logic [16:0]           ramp_left;
  logic [16:0]           ramp_left_next;

  logic [16:0]           multiplicand;
  logic [32:0]           product;
  logic [4:0]            mult_count;
  logic [17:0]           partial_sum;
  logic                  mult_enable;
  logic [15:0]           k2_value;

  // Start and run state
  // busy ends with the third result beat. packet_sent is the result unit's
  // flop beside m_axis_tready, set in the cycle after that beat, so busy_run
  // is cleared a cycle later and packet_sent masks that cycle. The port then
  // reaches no flop here. The crossing into the fabric takes busy_run itself,
  // which has no gate after it.
  logic                  busy_run;

  assign busy = busy_run & ~packet_sent;
  assign busy_level = busy_run;
  assign start_accept = start_pulse & ~busy & loader_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_run <= 1'b0;
      running <= 1'b0;
    end else begin
      busy_run <= start_accept | (busy_run & ~packet_sent);
      running <= start_accept | (running & ~(launch & is_flush));
    end
  end

  // Settings of the run, with DT serving as K3
  sbe_clock_gate u_settings_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      steps <= '0;
      sched_k3 <= '0;
      ramp <= '0;
    end else begin
      steps <= cfg_steps;
      sched_k3 <= cfg_dt;
      ramp <= cfg_ramp;
    end
  end

  // Pass timing
  // The counter rests at its last value, so the first pass starts in the cycle after the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '1;
    end else if (running) begin
      cycle <= cycle + 1'b1;
    end else begin
      cycle <= '1;
    end
  end

  assign launch = running & (cycle == '1);

  sbe_clock_gate u_pass_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_accept | launch),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_index <= '0;
    end else if (start_accept) begin
      pass_index <= '0;
    end else begin
      pass_index <= pass_index + 1'b1;
    end
  end

  // Kind of the pass being launched
  assign steps_wide = {1'b0, steps};
  assign is_first = (pass_index == '0);
  assign is_update = (pass_index >= 17'd2) & (pass_index <= steps_wide + 17'd1);
  assign is_flush = (pass_index == steps_wide + 17'd4);
  assign needs_k1 = (pass_index != '0) & (pass_index <= steps_wide);
  assign k1_launch = launch & needs_k1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_pass <= 1'b0;
    end else begin
      sched_pass <= launch;
    end
  end

  sbe_clock_gate u_flags_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  // K1 is loaded at every launch, and the tiles read it only in update passes
  always_ff @(posedge flags_clk) begin
    if (!rst_n) begin
      sched_first <= 1'b0;
      sched_update <= 1'b0;
      sched_flush <= 1'b0;
      sched_k1 <= '0;
    end else begin
      sched_first <= is_first;
      sched_update <= is_update;
      sched_flush <= is_flush;
      sched_k1 <= product[31:16];
    end
  end

  // K2 = min(65535, floor(DT * CSCALE / 2^13)), ready long before pass 1
  assign k2_value = (product[32:29] != '0) ? 16'hFFFF : product[28:13];

  sbe_clock_gate u_k2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (launch & (pass_index == 17'd1)),
    .test_enable (scan_en),
    .gated_clk   (k2_clk)
  );

  always_ff @(posedge k2_clk) begin
    if (!rst_n) begin
      sched_k2 <= '0;
    end else begin
      sched_k2 <= k2_value;
    end
  end

  // 65536 - A(n) with A(n) = min(65536, n * RAMP), stepped when K1 of step n is started
  assign ramp_left_next = (ramp_left > {1'b0, ramp}) ? ramp_left - {1'b0, ramp} : 17'd0;

  sbe_clock_gate u_ramp_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_accept | k1_launch),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      ramp_left <= A_ONE;
    end else if (start_accept) begin
      ramp_left <= A_ONE;
    end else begin
      ramp_left <= ramp_left_next;
    end
  end

  // Shift-and-add multiplier, DT times the operand after 16 steps
  sbe_clock_gate u_operand_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_accept | k1_launch),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (!rst_n) begin
      multiplicand <= '0;
    end else if (start_accept) begin
      multiplicand <= {1'b0, cfg_cscale};
    end else begin
      multiplicand <= ramp_left_next;
    end
  end

  assign mult_enable = start_accept | k1_launch | (mult_count != '0);
  assign partial_sum = {1'b0, product[32:16]} + (product[0] ? {1'b0, multiplicand} : 18'd0);

  sbe_clock_gate u_mult_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (mult_enable),
    .test_enable (scan_en),
    .gated_clk   (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    if (!rst_n) begin
      product <= '0;
      mult_count <= '0;
    end else if (start_accept) begin
      product <= {17'd0, cfg_dt};
      mult_count <= 5'(MULT_BITS);
    end else if (k1_launch) begin
      product <= {17'd0, sched_k3};
      mult_count <= 5'(MULT_BITS);
    end else begin
      product <= {partial_sum, product[15:1]};
      mult_count <= mult_count - 1'b1;
    end
  end

endmodule
