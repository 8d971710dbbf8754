// One tile of 64 oscillators, with its port registers and pipeline units.
// The schedule and load registers capture only while their strobe is high,
// so they hold the values of the current pass or write.
module sbe_tile
  import sbe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out,

  input  logic                           ring_in_valid,
  input  logic [OSC_PER_TILE-1:0]        ring_in_data,
  output logic                           ring_out_valid,
  output logic [OSC_PER_TILE-1:0]        ring_out_data,

  input  logic                           load_valid,
  input  logic                           load_state,
  input  logic [2:0]                     load_macro,
  input  logic [COUPLING_ADDR_BITS-1:0]  load_addr,
  input  logic [COUPLING_WIDTH-1:0]      load_data,

  input  logic                           sched_pass,
  input  logic                           sched_first,
  input  logic                           sched_update,
  input  logic                           sched_flush,
  input  logic [COEFF_BITS-1:0]          sched_k1,
  input  logic [COEFF_BITS-1:0]          sched_k2,
  input  logic [COEFF_BITS-1:0]          sched_k3,

  output logic                           result_valid,
  output logic signed [PARTIAL_BITS-1:0] result_energy,
  output logic [OSC_PER_TILE-1:0]        result_signs,
  output logic [3:0]                     perf_latency
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Schedule port registers
  logic                  pass_start;
  logic                  pass_first;
  logic                  pass_update;
  logic                  pass_flush;
  logic [COEFF_BITS-1:0] pass_k1;
  logic [COEFF_BITS-1:0] pass_k2;
  logic [COEFF_BITS-1:0] pass_k3;
  logic                  sched_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= sched_pass;
    end
  end

  sbe_clock_gate u_sched_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sched_pass),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  always_ff @(posedge sched_clk) begin
    if (!rst_n) begin
      pass_first <= 1'b0;
      pass_update <= 1'b0;
      pass_flush <= 1'b0;
      pass_k1 <= '0;
      pass_k2 <= '0;
      pass_k3 <= '0;
    end else begin
      pass_first <= sched_first;
      pass_update <= sched_update;
      pass_flush <= sched_flush;
      pass_k1 <= sched_k1;
      pass_k2 <= sched_k2;
      pass_k3 <= sched_k3;
    end
  end

  // Load port registers
  logic                          load_write;
  logic                          load_to_state;
  logic [2:0]                    load_to_macro;
  logic [COUPLING_ADDR_BITS-1:0] load_to_addr;
  logic [COUPLING_WIDTH-1:0]     load_word;
  logic                          load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write <= 1'b0;
    end else begin
      load_write <= load_valid;
    end
  end

  sbe_clock_gate u_load_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      load_to_state <= 1'b0;
      load_to_macro <= '0;
      load_to_addr <= '0;
      load_word <= '0;
    end else begin
      load_to_state <= load_state;
      load_to_macro <= load_macro;
      load_to_addr <= load_addr;
      load_word <= load_data;
    end
  end

  // Control and tags
  logic [COUPLING_ADDR_BITS-1:0] coupling_addr;
  logic                          coupling_read;
  logic                          snapshot_load;
  logic [1:0]                    select_word;
  logic [1:0]                    select_buffer;
  logic                          state_read;
  logic [5:0]                    state_read_osc;
  logic                          field_valid;
  logic                          field_restart;
  logic                          field_slot_end;
  logic [5:0]                    field_osc;
  logic [1:0]                    field_buffer;
  logic                          field_handoff;
  logic                          field_report;
  logic                          coeff_load;
  logic                          momentum_valid;
  logic                          position_valid;
  logic [5:0]                    position_osc;
  logic [1:0]                    position_buffer;
  logic                          ring_send;
  logic [1:0]                    pass_buffer;

  sbe_tile_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .run_first       (pass_first),
    .pass_flush      (pass_flush),
    .coupling_addr   (coupling_addr),
    .coupling_read   (coupling_read),
    .snapshot_load   (snapshot_load),
    .select_word     (select_word),
    .select_buffer   (select_buffer),
    .state_read      (state_read),
    .state_read_osc  (state_read_osc),
    .field_valid     (field_valid),
    .field_restart   (field_restart),
    .field_slot_end  (field_slot_end),
    .field_osc       (field_osc),
    .field_buffer    (field_buffer),
    .field_handoff   (field_handoff),
    .field_report    (field_report),
    .coeff_load      (coeff_load),
    .momentum_valid  (momentum_valid),
    .position_valid  (position_valid),
    .position_osc    (position_osc),
    .position_buffer (position_buffer),
    .ring_send       (ring_send),
    .pass_buffer     (pass_buffer),
    .perf_latency    (perf_latency)
  );

  // Coupling macros
  logic [COUPLING_MACROS*COUPLING_WIDTH-1:0] coupling_data;

  sbe_coupling_mem u_coupling_mem (
    .clk         (clk),
    .read_enable (coupling_read),
    .read_addr   (coupling_addr),
    .load_valid  (load_write),
    .load_state  (load_to_state),
    .load_macro  (load_to_macro),
    .load_addr   (load_to_addr),
    .load_data   (load_word),
    .read_data   (coupling_data)
  );

  // Signs
  logic                    sign_write;
  logic [5:0]              sign_write_osc;
  logic [1:0]              sign_write_buffer;
  logic                    sign_value;
  logic                    receive_write;
  logic [2:0]              receive_block;
  logic [OSC_PER_TILE-1:0] receive_data;
  logic [127:0]            select_signs;
  logic                    sign_current;
  logic                    sign_old;
  logic [OSC_PER_TILE-1:0] vector_signs;
  logic [OSC_PER_TILE-1:0] send_signs;

  sbe_sign_store u_sign_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sign_write        (sign_write),
    .sign_write_osc    (sign_write_osc),
    .sign_write_buffer (sign_write_buffer),
    .sign_value        (sign_value),
    .receive_write     (receive_write),
    .receive_block     (receive_block),
    .receive_data      (receive_data),
    .snapshot_load     (snapshot_load),
    .select_word       (select_word),
    .select_buffer     (select_buffer),
    .select_signs      (select_signs),
    .field_osc         (field_osc),
    .field_buffer      (field_buffer),
    .sign_current      (sign_current),
    .sign_old          (sign_old),
    .vector_signs      (vector_signs),
    .pass_buffer       (pass_buffer),
    .send_signs        (send_signs)
  );

  // Field tree, T1 and T2
  logic signed [10:0] even_sum;
  logic signed [10:0] odd_sum;

  sbe_field_tree u_field_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .coupling_addr (coupling_addr),
    .read_data     (coupling_data),
    .signs         (select_signs),
    .even_sum      (even_sum),
    .odd_sum       (odd_sum)
  );

  // F stage
  logic signed [FIELD_BITS-1:0] field;

  sbe_field_acc u_field_acc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .even_sum       (even_sum),
    .odd_sum        (odd_sum),
    .field_valid    (field_valid),
    .field_restart  (field_restart),
    .field_slot_end (field_slot_end),
    .field_handoff  (field_handoff),
    .field_report   (field_report),
    .sign_current   (sign_current),
    .sign_old       (sign_old),
    .vector_signs   (vector_signs),
    .field          (field),
    .result_valid   (result_valid),
    .result_energy  (result_energy),
    .result_signs   (result_signs)
  );

  // M and P stages
  sbe_update u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_k1           (pass_k1),
    .pass_k2           (pass_k2),
    .pass_k3           (pass_k3),
    .pass_update       (pass_update),
    .coeff_load        (coeff_load),
    .k1_load           (field_handoff),
    .state_read        (state_read),
    .state_read_osc    (state_read_osc),
    .state_capture     (field_slot_end),
    .field             (field),
    .momentum_valid    (momentum_valid),
    .position_valid    (position_valid),
    .position_osc      (position_osc),
    .position_buffer   (position_buffer),
    .load_valid        (load_write),
    .load_state        (load_to_state),
    .load_addr         (load_to_addr[STATE_ADDR_BITS-1:0]),
    .load_data         (load_word[STATE_WIDTH-1:0]),
    .sign_write        (sign_write),
    .sign_write_osc    (sign_write_osc),
    .sign_write_buffer (sign_write_buffer),
    .sign_value        (sign_value)
  );

  // Ring
  sbe_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pass_start     (pass_start),
    .ring_send      (ring_send),
    .send_signs     (send_signs),
    .receive_write  (receive_write),
    .receive_block  (receive_block),
    .receive_data   (receive_data)
  );

endmodule
