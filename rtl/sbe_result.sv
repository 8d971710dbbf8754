// Result packet, DONE, interrupt and run statistics.
// When the best vector is final, the three beats leave through a registered
// output stage. The first beat carries TUSER, so that a receiver can drop a
// packet cut by a core reset. Taking the third beat ends the run: DONE is set
// and irq_done rises if it was enabled at the start.
//
// m_axis_tready reaches only single flops: m_tvalid, refill, DONE, the
// interrupt and packet_sent, which ends the scheduler's busy. A beat taken drops m_tvalid for one
// cycle while refill loads the next beat, so the 256 data flops and their clock
// gate are enabled by registers alone. Beats 1 and 2 therefore follow the beat
// before them after a cycle without TVALID, and a packet takes five cycles
// under a ready sink instead of three.
module sbe_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Run control
  input  logic         start_accept,
  input  logic         clear,
  input  logic         busy,
  input  logic         cfg_irq_enable,
  input  logic [15:0]  steps,

  // Best vector
  input  logic         best_final,
  input  logic [31:0]  best_energy,
  input  logic [15:0]  best_step,
  input  logic [511:0] best_signs,

  // Output stream
  output logic [255:0] m_tdata,
  output logic         m_tvalid,
  output logic         m_tlast,
  output logic         m_tuser,
  input  logic         m_axis_tready,

  // End of run
  output logic         packet_sent,
  output logic         done,
  output logic         irq,

  // Statistics
  input  logic [3:0]   perf_latency,
  output logic [31:0]  run_cycles,
  output logic [3:0]   latency
);

  logic         irq_enable;
  logic [1:0]   beat;
  logic         beat_taken;
  logic         refill;
  logic         result_taken;
  logic         control_clk;
  logic         data_clk;
  logic [255:0] next_data;
  logic         stats_clk;

  // Output stage
  assign beat_taken = m_tvalid & m_axis_tready;
  assign result_taken = beat_taken & (beat == 2'd2);

  always_comb begin
    if (best_final) begin
      next_data = {160'd0, 16'd0, steps, 16'd0, best_step, best_energy};
    end else if (beat == 2'd0) begin
      next_data = best_signs[255:0];
    end else begin
      next_data = best_signs[511:256];
    end
  end

  // The data register loads the header on best_final and the next beat on
  // refill, both registers, so m_axis_tready never reaches this gate
  sbe_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (best_final | refill),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      m_tdata <= '0;
    end else begin
      m_tdata <= next_data;
    end
  end

  // The control flops below change only while a packet is out, in the cycle
  // after the last beat and on a clear or a start. Their gate puts them on a
  // gated branch like the banks that set the mean clock arrival, so that the
  // port's setup at the slow corner and hold at the fast one both hold.
  sbe_clock_gate u_control_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (best_final | m_tvalid | refill | packet_sent | clear | start_accept),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // A beat taken clears m_tvalid and, unless it was the last, sets refill.
  // In the refill cycle the next beat is loaded and offered from the next edge.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      refill <= 1'b0;
    end else if (best_final) begin
      m_tvalid <= 1'b1;
      refill <= 1'b0;
    end else if (refill) begin
      m_tvalid <= 1'b1;
      refill <= 1'b0;
    end else if (beat_taken) begin
      m_tvalid <= 1'b0;
      refill <= (beat != 2'd2);
    end
  end

  // Beat number, TLAST and TUSER change only with the data register
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      m_tlast <= 1'b0;
      m_tuser <= 1'b0;
      beat <= '0;
    end else if (best_final) begin
      m_tlast <= 1'b0;
      m_tuser <= 1'b1;
      beat <= '0;
    end else if (refill) begin
      m_tlast <= (beat == 2'd1);
      m_tuser <= 1'b0;
      beat <= beat + 1'b1;
    end
  end

  // DONE and interrupt
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      done <= 1'b0;
      irq <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (start_accept) begin
        irq_enable <= cfg_irq_enable;
      end
      done <= result_taken | (done & ~clear & ~start_accept);
      irq <= (result_taken & irq_enable) | (irq & ~clear & ~start_accept);
      packet_sent <= result_taken;
    end
  end

  // RUN_CYCLES counts from the accepted start to the third beat taken. The
  // fabric copies both words when its synchronized DONE rises, which can come
  // after a core reset, so they take no reset and change only outside it.
  sbe_clock_gate u_stats_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      ((start_accept | busy) & rst_n),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    run_cycles <= start_accept ? 32'd0 : run_cycles + 1'b1;
    latency <= perf_latency;
  end

endmodule
