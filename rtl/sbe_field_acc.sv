// F stage: field accumulation over the four words of a slot and the energy
// partials. On a slot's last word the local term s_i L_i and remote term
// s_i R_i are formed with signs from two different buffers and added one
// cycle later. When the first word of a pass reaches F, EL moves to its hold
// register and the partial of the vector that both sums belong to goes out
// as a result.
module sbe_field_acc
  import sbe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic signed [10:0]             even_sum,
  input  logic signed [10:0]             odd_sum,

  input  logic                           field_valid,
  input  logic                           field_restart,
  input  logic                           field_slot_end,
  input  logic                           field_handoff,
  input  logic                           field_report,

  input  logic                           sign_current,
  input  logic                           sign_old,
  input  logic [OSC_PER_TILE-1:0]        vector_signs,

  output logic signed [FIELD_BITS-1:0]   field,

  output logic                           result_valid,
  output logic signed [PARTIAL_BITS-1:0] result_energy,
  output logic [OSC_PER_TILE-1:0]        result_signs
);

  // |L| <= 64 x 8 and |R| <= 448 x 8, summed over 64 slots
  localparam int LOCAL_ENERGY_BITS = 17;
  localparam int REMOTE_ENERGY_BITS = 19;

  // Field accumulator
  logic signed [FIELD_BITS-1:0] field_base;
  logic signed [FIELD_BITS-1:0] field_next;
  logic                         field_clk;

  assign field_base = field_restart ? '0 : field;
  assign field_next = field_base + FIELD_BITS'(even_sum) + FIELD_BITS'(odd_sum);

  sbe_clock_gate u_field_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (field_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      field <= '0;
    end else begin
      field <= field_next;
    end
  end

  // Energy terms. The last word of a slot forms s_i L_i and s_i R_i at F as a
  // complement and a carry, zero in other cycles, and the accumulators add them
  // one cycle later. The terms of the last slot of a pass are still pending when
  // the first word of the next pass reaches F, so the handoff takes the sums
  // with those terms added.
  logic signed [FIELD_BITS-1:0] remote_term;
  logic signed [10:0]           local_part;
  logic signed [FIELD_BITS-1:0] remote_part;
  logic                         local_negate;
  logic                         remote_negate;
  logic                         term_pending;

  assign remote_term = field + FIELD_BITS'(odd_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_part <= '0;
      remote_part <= '0;
      local_negate <= 1'b0;
      remote_negate <= 1'b0;
      term_pending <= 1'b0;
    end else begin
      local_part <= field_slot_end ? even_sum ^ {11{sign_current}} : '0;
      remote_part <= field_slot_end ? remote_term ^ {FIELD_BITS{sign_old}} : '0;
      local_negate <= field_slot_end & sign_current;
      remote_negate <= field_slot_end & sign_old;
      term_pending <= field_slot_end;
    end
  end

  // Accumulators
  logic signed [LOCAL_ENERGY_BITS-1:0]  local_energy;
  logic signed [REMOTE_ENERGY_BITS-1:0] remote_energy;
  logic signed [LOCAL_ENERGY_BITS-1:0]  local_energy_sum;
  logic signed [REMOTE_ENERGY_BITS-1:0] remote_energy_sum;
  logic                                 energy_clk;

  assign local_energy_sum = local_energy + LOCAL_ENERGY_BITS'(local_part) + LOCAL_ENERGY_BITS'({1'b0, local_negate});
  assign remote_energy_sum = remote_energy + REMOTE_ENERGY_BITS'(remote_part) + REMOTE_ENERGY_BITS'({1'b0, remote_negate});

  sbe_clock_gate u_energy_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (term_pending | field_handoff),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      local_energy <= '0;
      remote_energy <= '0;
    end else begin
      local_energy <= field_handoff ? '0 : local_energy_sum;
      remote_energy <= field_handoff ? '0 : remote_energy_sum;
    end
  end

  // EL of a pass waits one pass for the ER of the same vector
  logic signed [LOCAL_ENERGY_BITS-1:0] local_energy_hold;
  logic                                hold_clk;

  sbe_clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (field_handoff),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      local_energy_hold <= '0;
    end else begin
      local_energy_hold <= local_energy_sum;
    end
  end

  // Result registers drive the tile ports
  logic                           result_load;
  logic signed [PARTIAL_BITS-1:0] partial;
  logic                           result_clk;

  assign result_load = field_handoff & field_report;
  assign partial = -(PARTIAL_BITS'(local_energy_hold) + PARTIAL_BITS'(remote_energy) + PARTIAL_BITS'(remote_part)
                   + PARTIAL_BITS'({1'b0, remote_negate}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  sbe_clock_gate u_result_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_energy <= '0;
      result_signs <= '0;
    end else begin
      result_energy <= partial;
      result_signs <= vector_signs;
    end
  end

endmodule
