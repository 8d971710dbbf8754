// Oscillator update. The state of a slot's oscillator is read on the T2
// cycle of its last word, the momentum step (M) runs on the cycle after F
// and the position step (P) on the next, which writes the new state and
// sign. The single-port state macro serves reads on cycles 2 mod 4, writes
// on cycles 1 mod 4 and the loader while the engine is idle.
module sbe_update
  import sbe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [COEFF_BITS-1:0]         pass_k1,
  input  logic [COEFF_BITS-1:0]         pass_k2,
  input  logic [COEFF_BITS-1:0]         pass_k3,
  input  logic                          pass_update,
  input  logic                          coeff_load,
  input  logic                          k1_load,

  input  logic                          state_read,
  input  logic [STATE_ADDR_BITS-1:0]    state_read_osc,
  input  logic                          state_capture,
  input  logic signed [FIELD_BITS-1:0]  field,

  input  logic                          momentum_valid,
  input  logic                          position_valid,
  input  logic [STATE_ADDR_BITS-1:0]    position_osc,
  input  logic [1:0]                    position_buffer,

  input  logic                          load_valid,
  input  logic                          load_state,
  input  logic [STATE_ADDR_BITS-1:0]    load_addr,
  input  logic [STATE_WIDTH-1:0]        load_data,

  output logic                          sign_write,
  output logic [STATE_ADDR_BITS-1:0]    sign_write_osc,
  output logic [1:0]                    sign_write_buffer,
  output logic                          sign_value
);

  // Coefficients of the pass in M and P
  logic [COEFF_BITS-1:0] k2;
  logic [COEFF_BITS-1:0] k3;
  logic                  update_active;
  logic                  coeff_clk;

  sbe_clock_gate u_coeff_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (coeff_load),
    .test_enable (scan_en),
    .gated_clk   (coeff_clk)
  );

  always_ff @(posedge coeff_clk) begin
    if (!rst_n) begin
      k2 <= '0;
      k3 <= '0;
      update_active <= 1'b0;
    end else begin
      k2 <= pass_k2;
      k3 <= pass_k3;
      update_active <= pass_update;
    end
  end

  // K1 is used only at capture. It switches in cycle 4 of a pass, after the last
  // slot of the pass before has captured (cycle 3) and before the first slot of
  // this pass does (cycle 7), so the capture reads it without a select.
  logic [COEFF_BITS-1:0] k1;
  logic                  k1_clk;

  sbe_clock_gate u_k1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (k1_load),
    .test_enable (scan_en),
    .gated_clk   (k1_clk)
  );

  always_ff @(posedge k1_clk) begin
    if (!rst_n) begin
      k1 <= '0;
    end else begin
      k1 <= pass_k1;
    end
  end

  // State macro port
  logic                       state_write;
  logic                       state_load;
  logic                       macro_write;
  logic [STATE_ADDR_BITS-1:0] macro_addr;
  logic [STATE_WIDTH-1:0]     macro_write_data;
  logic [STATE_WIDTH-1:0]     macro_read_data;
  logic [STATE_WIDTH-1:0]     new_state;

  assign state_write = position_valid & update_active;
  assign state_load = load_valid & load_state;
  assign macro_write = state_write | state_load;

  always_comb begin
    macro_addr = state_read_osc;
    macro_write_data = new_state;
    if (state_load) begin
      macro_addr = load_addr;
      macro_write_data = load_data;
    end else if (state_write) begin
      macro_addr = position_osc;
    end
  end

  sbe_sram_64x28 u_state_macro (
    .clk        (clk),
    .enable     (state_read | macro_write),
    .write      (macro_write),
    .addr       (macro_addr),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // State of the slot. Y - floor(K1 X / 2^13) is formed from the macro data as
  // it is captured, so that M adds one product to one register.
  localparam int BASE_BITS = MOMENTUM_BITS + 1;

  logic signed [POSITION_BITS-1:0] read_position;
  logic signed [MOMENTUM_BITS-1:0] read_momentum;
  logic signed [28:0]              damping_product;
  logic signed [BASE_BITS-1:0]     base_next;
  logic signed [POSITION_BITS-1:0] position;
  logic signed [BASE_BITS-1:0]     momentum_base;
  logic                            state_clk;

  assign read_position = macro_read_data[POSITION_BITS-1:0];
  assign read_momentum = macro_read_data[STATE_WIDTH-1:POSITION_BITS];
  assign damping_product = $signed({1'b0, k1}) * read_position;
  assign base_next = BASE_BITS'(read_momentum) - BASE_BITS'(damping_product >>> 13);

  sbe_clock_gate u_state_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state_capture),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      position <= '0;
      momentum_base <= '0;
    end else begin
      position <= read_position;
      momentum_base <= base_next;
    end
  end

  // M: T = Y - floor(K1 X / 2^13) + floor(K2 F / 2^6), saturated to 16 bits
  localparam int MOMENTUM_SUM_BITS = 27;
  localparam logic signed [MOMENTUM_SUM_BITS-1:0] MOMENTUM_MAX = MOMENTUM_SUM_BITS'(32767);
  localparam logic signed [MOMENTUM_SUM_BITS-1:0] MOMENTUM_MIN = -MOMENTUM_SUM_BITS'(32768);

  logic signed [30:0]                  force_product;
  logic signed [MOMENTUM_SUM_BITS-1:0] momentum_sum;
  logic signed [MOMENTUM_BITS-1:0]     momentum_step;

  assign force_product = $signed({1'b0, k2}) * field;
  assign momentum_sum = MOMENTUM_SUM_BITS'(momentum_base) + MOMENTUM_SUM_BITS'(force_product >>> 6);

  always_comb begin
    if (momentum_sum > MOMENTUM_MAX) begin
      momentum_step = 16'sd32767;
    end else if (momentum_sum < MOMENTUM_MIN) begin
      momentum_step = -16'sd32768;
    end else begin
      momentum_step = momentum_sum[MOMENTUM_BITS-1:0];
    end
  end

  logic signed [MOMENTUM_BITS-1:0] momentum_new;
  logic                            momentum_clk;

  sbe_clock_gate u_momentum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (momentum_valid),
    .test_enable (scan_en),
    .gated_clk   (momentum_clk)
  );

  always_ff @(posedge momentum_clk) begin
    if (!rst_n) begin
      momentum_new <= '0;
    end else begin
      momentum_new <= momentum_step;
    end
  end

  // P: U = X + floor(K3 Y' / 2^17), clamped at the walls
  localparam int POSITION_SUM_BITS = 17;
  localparam logic signed [POSITION_SUM_BITS-1:0] WALL_HIGH = POSITION_SUM_BITS'(POSITION_ONE);
  localparam logic signed [POSITION_SUM_BITS-1:0] WALL_LOW = -POSITION_SUM_BITS'(POSITION_ONE);

  // The wall tests are written as sums of their own, so that each is the
  // sign of a separate adder tree and does not wait for U
  localparam int DRIFT_BITS = 34;

  logic signed [DRIFT_BITS-1:0]        drift_product;
  logic signed [DRIFT_BITS-1:0]        position_scaled;
  logic signed [DRIFT_BITS-1:0]        above_wall;
  logic signed [DRIFT_BITS-1:0]        below_wall;
  logic signed [POSITION_SUM_BITS-1:0] position_sum;
  logic signed [POSITION_BITS-1:0]     position_next;
  logic signed [MOMENTUM_BITS-1:0]     momentum_next;

  assign drift_product = $signed({1'b0, k3}) * momentum_new;
  assign position_scaled = DRIFT_BITS'(position) <<< 17;
  assign position_sum = POSITION_SUM_BITS'((drift_product + position_scaled) >>> 17);
  assign above_wall = drift_product + position_scaled - (DRIFT_BITS'(WALL_HIGH + 1) <<< 17);
  assign below_wall = drift_product + position_scaled - (DRIFT_BITS'(WALL_LOW) <<< 17);

  always_comb begin
    position_next = position_sum[POSITION_BITS-1:0];
    momentum_next = momentum_new;
    if (!above_wall[DRIFT_BITS-1]) begin
      position_next = POSITION_BITS'(POSITION_ONE);
      momentum_next = '0;
    end else if (below_wall[DRIFT_BITS-1]) begin
      position_next = -POSITION_BITS'(POSITION_ONE);
      momentum_next = '0;
    end
  end

  assign new_state = {momentum_next, position_next};

  // Sign write, from the stored position in a pass without update
  assign sign_write = position_valid;
  assign sign_write_osc = position_osc;
  assign sign_write_buffer = position_buffer;
  assign sign_value = update_active ? position_sum[POSITION_SUM_BITS-1] : position[POSITION_BITS-1];

endmodule
