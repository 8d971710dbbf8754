// Pass sequencing of the tile. A registered sched_pass starts a pass, and
// the A stage then issues the 256 coupling reads of the pass, four words a
// slot in serpentine oscillator order. Each word carries a tag down the
// pipeline, and the other units switch their resources when the tag of the
// first word of a pass reaches their stage. The same tag times the
// read-to-field latency that is reported on perf_latency.
module sbe_tile_ctrl
  import sbe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       pass_start,
  input  logic       run_first,
  input  logic       pass_flush,

  output logic [7:0] coupling_addr,
  output logic       coupling_read,
  output logic       snapshot_load,

  output logic [1:0] select_word,
  output logic [1:0] select_buffer,

  output logic       state_read,
  output logic [5:0] state_read_osc,

  output logic       field_valid,
  output logic       field_restart,
  output logic       field_slot_end,
  output logic [5:0] field_osc,
  output logic [1:0] field_buffer,
  output logic       field_handoff,
  output logic       field_report,
  output logic       coeff_load,

  output logic       momentum_valid,
  output logic       position_valid,
  output logic [5:0] position_osc,
  output logic [1:0] position_buffer,

  output logic       ring_send,
  output logic [1:0] pass_buffer,

  output logic [3:0] perf_latency
);

  localparam int PASS_COUNT_BITS = 3;
  localparam int REPORT_FROM_PASS = 4;

  // Pass state
  logic                       pass_odd;
  logic [1:0]                 pass_index;
  logic [PASS_COUNT_BITS-1:0] pass_count;
  logic                       next_odd;
  logic [1:0]                 next_index;
  logic [PASS_COUNT_BITS-1:0] next_count;
  logic                       pass_state_clk;

  always_comb begin
    next_odd = ~pass_odd;
    next_index = (pass_index == 2'd2) ? 2'd0 : pass_index + 2'd1;
    next_count = (pass_count == PASS_COUNT_BITS'(REPORT_FROM_PASS)) ? pass_count : pass_count + 1'b1;
    if (run_first) begin
      next_odd = 1'b0;
      next_index = 2'd0;
      next_count = '0;
    end
  end

  sbe_clock_gate u_pass_state_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (pass_state_clk)
  );

  always_ff @(posedge pass_state_clk) begin
    if (!rst_n) begin
      pass_odd <= 1'b0;
      pass_index <= 2'd0;
      pass_count <= '0;
    end else begin
      pass_odd <= next_odd;
      pass_index <= next_index;
      pass_count <= next_count;
    end
  end

  assign pass_buffer = pass_index;

  // A stage
  logic       issue_running;
  logic [7:0] issue_position;
  logic       a_valid;
  logic       a_odd;
  logic [1:0] a_buffer;
  logic       a_report;
  logic [5:0] a_slot;
  logic [1:0] a_word;
  logic [5:0] a_osc;

  assign a_valid = (pass_start & ~pass_flush) | issue_running;
  assign a_odd = pass_start ? next_odd : pass_odd;
  assign a_buffer = pass_start ? next_index : pass_index;
  assign a_report = pass_flush | (next_count == PASS_COUNT_BITS'(REPORT_FROM_PASS));
  assign a_slot = issue_position[7:2];
  assign a_word = issue_position[1:0] + 2'd1;
  assign a_osc = a_slot ^ {6{a_odd}};

  // The position wraps to 0 after the last word, ready for the next pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_running <= 1'b0;
      issue_position <= '0;
    end else begin
      issue_running <= a_valid & (issue_position != 8'hff);
      issue_position <= a_valid ? issue_position + 8'd1 : 8'd0;
    end
  end

  // R stage
  logic       r_marker;
  logic       r_first_slot;
  logic [1:0] r_buffer;
  logic       r_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coupling_addr <= '0;
      coupling_read <= 1'b0;
      r_marker <= 1'b0;
      r_first_slot <= 1'b0;
      r_buffer <= 2'd0;
      r_report <= 1'b0;
    end else begin
      coupling_addr <= {a_osc, a_word};
      coupling_read <= a_valid;
      r_marker <= pass_start;
      r_first_slot <= (a_slot == 6'd0);
      r_buffer <= a_buffer;
      r_report <= a_report;
    end
  end

  assign select_word = coupling_addr[1:0];
  assign select_buffer = r_buffer;

  // The snapshot is read by the sign select in R, so it switches as the
  // first word enters R, one cycle ahead of T1
  assign snapshot_load = pass_start;

  // T1 stage
  logic       t1_valid;
  logic       t1_marker;
  logic       t1_first_slot;
  logic       t1_report;
  logic [1:0] t1_word;
  logic [5:0] t1_osc;
  logic [1:0] t1_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_marker <= 1'b0;
      t1_first_slot <= 1'b0;
      t1_report <= 1'b0;
      t1_word <= 2'd0;
      t1_osc <= '0;
      t1_buffer <= 2'd0;
    end else begin
      t1_valid <= coupling_read;
      t1_marker <= r_marker;
      t1_first_slot <= r_first_slot;
      t1_report <= r_report;
      t1_word <= coupling_addr[1:0];
      t1_osc <= coupling_addr[7:2];
      t1_buffer <= r_buffer;
    end
  end

  // T2 stage
  logic       t2_valid;
  logic       t2_marker;
  logic       t2_first_slot;
  logic       t2_report;
  logic [1:0] t2_word;
  logic [5:0] t2_osc;
  logic [1:0] t2_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_marker <= 1'b0;
      t2_first_slot <= 1'b0;
      t2_report <= 1'b0;
      t2_word <= 2'd0;
      t2_osc <= '0;
      t2_buffer <= 2'd0;
    end else begin
      t2_valid <= t1_valid;
      t2_marker <= t1_marker;
      t2_first_slot <= t1_first_slot;
      t2_report <= t1_report;
      t2_word <= t1_word;
      t2_osc <= t1_osc;
      t2_buffer <= t1_buffer;
    end
  end

  // Word 0 is the last word of a slot, and its T2 cycle reads the state
  assign state_read = t2_valid & (t2_word == 2'd0);
  assign state_read_osc = t2_osc;

  // F stage
  logic       f_first_slot;
  logic [1:0] f_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_handoff <= 1'b0;
      field_report <= 1'b0;
      f_first_slot <= 1'b0;
      f_word <= 2'd0;
      field_osc <= '0;
      field_buffer <= 2'd0;
    end else begin
      field_valid <= t2_valid;
      field_handoff <= t2_marker;
      field_report <= t2_report;
      f_first_slot <= t2_first_slot;
      f_word <= t2_word;
      field_osc <= t2_osc;
      field_buffer <= t2_buffer;
    end
  end

  assign field_restart = (f_word == 2'd1);
  assign field_slot_end = field_valid & (f_word == 2'd0);
  assign coeff_load = field_slot_end & f_first_slot;

  // M and P stages, one entry a slot
  logic [5:0] m_osc;
  logic [1:0] m_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      momentum_valid <= 1'b0;
      m_osc <= '0;
      m_buffer <= 2'd0;
      position_valid <= 1'b0;
      position_osc <= '0;
      position_buffer <= 2'd0;
    end else begin
      momentum_valid <= field_slot_end;
      m_osc <= field_osc;
      m_buffer <= field_buffer;
      position_valid <= momentum_valid;
      position_osc <= m_osc;
      position_buffer <= m_buffer;
    end
  end

  // Ring send, two cycles after the first word reaches F
  logic handoff_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_delayed <= 1'b0;
      ring_send <= 1'b0;
    end else begin
      handoff_delayed <= field_handoff;
      ring_send <= handoff_delayed;
    end
  end

  // Read-to-field measurement
  logic [3:0] latency_count;
  logic       latency_saturated;
  logic       latency_clk;

  assign latency_saturated = (latency_count == 4'hf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_count <= '0;
    end else begin
      latency_count <= pass_start ? 4'd1 : latency_count + {3'd0, ~latency_saturated};
    end
  end

  sbe_clock_gate u_latency_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (field_handoff),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  // The count covers the cycles before F, so F itself adds one
  always_ff @(posedge latency_clk) begin
    if (!rst_n) begin
      perf_latency <= '0;
    end else begin
      perf_latency <= latency_count + 4'd1;
    end
  end

endmodule
