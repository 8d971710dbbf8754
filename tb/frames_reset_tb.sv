`timescale 1ns/1ps
// Back-to-back FRAMES reads across core resets, each of which must give the count or 0

module frames_reset_tb;

  localparam realtime CorePeriod = 1.0ns;
  localparam realtime FabricPeriod = 2.5ns;
  localparam int FabricPeriodPs = 2500;
  localparam logic [7:0] RegFrames = 8'h30;
  localparam int CyclesAfterRise = 24;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  event         clk_sample;
  event         hclk_sample;
  int           hclk_shift_ps = 0;
  int           hclk_phase_ps = 0;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq_done;
  logic [5:0]   scan_out;

  sbe_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (RegFrames),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq_done      (irq_done),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // Bench inputs change on falling edges and outputs are sampled shortly
  // before the rising edge. A shift set while hresetn is low lengthens one low
  // phase of hclk, which moves its phase against clk for the next trial.
  initial begin
    forever begin
      clk = 1'b1;
      #(CorePeriod / 2) clk = 1'b0;
      #(CorePeriod * 0.4) -> clk_sample;
      #(CorePeriod * 0.1);
    end
  end

  initial begin
    int shift_ps;
    hclk_phase_ps = $urandom_range(FabricPeriodPs - 1, 1);
    if (hclk_phase_ps % 250 == 0) hclk_phase_ps++;
    #(hclk_phase_ps * 1ps);
    forever begin
      hclk = 1'b1;
      #(FabricPeriod / 2) hclk = 1'b0;
      shift_ps = hclk_shift_ps;
      hclk_shift_ps = 0;
      #(FabricPeriod * 0.4 + shift_ps * 1ps);
      -> hclk_sample;
      #(FabricPeriod * 0.1);
    end
  end

  // Stream source
  task automatic beat(logic [255:0] data, bit last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(clk_sample); while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic coupling_frame();
    logic [255:0] header;
    header = '0;
    header[7:0] = 8'h01;
    header[24:16] = 9'($urandom_range(511));
    beat(header, 1'b0);
    for (int b = 0; b < 8; b++) begin
      beat({8{$urandom}}, b == 7);
    end
  endtask

  // Reader
  // While reading is set the master keeps a FRAMES read in every address
  // phase, so each fabric cycle with HREADYOUT high completes one read.
  bit          reading = 1'b0;
  bit          data_phase = 1'b0;
  logic [31:0] last_read;
  int          reads = 0;

  always @(negedge hclk) begin
    ahb_hsel = reading;
    ahb_htrans = reading ? 2'b10 : 2'b00;
  end

  // Checks of one trial
  int          trial;
  int          frames_expected;
  bit          watching = 1'b0;
  bit          fallen = 1'b0;
  bit          zero_after_fall = 1'b0;
  realtime     fall_time;
  int          bad_reads = 0;
  int          bad_trials = 0;
  int          trial_bad = 0;
  int          errors = 0;

  function automatic void report(string text);
    $display("%0.3f ns, trial %0d: %s", $realtime, trial, text);
  endfunction

  function automatic void bad_read(logic [31:0] value, string why);
    bad_reads++;
    trial_bad++;
    if (fallen) begin
      report($sformatf("FRAMES read 0x%0h with K = %0d, %0.3f ns after rst_n fell (%s)", value,
                       frames_expected, $realtime - fall_time, why));
    end else begin
      report($sformatf("FRAMES read 0x%0h with K = %0d before rst_n fell (%s)", value,
                       frames_expected, why));
    end
  endfunction

  always @(hclk_sample) begin
    if (ahb_hreadyout === 1'b1) begin
      if (data_phase) begin
        last_read = ahb_hrdata;
        reads++;
        if (watching) begin
          if (ahb_hresp !== 1'b0) begin
            bad_read(ahb_hrdata, $sformatf("HRESP %b", ahb_hresp));
          end else if ($isunknown(ahb_hrdata)) begin
            bad_read(ahb_hrdata, "unknown bits");
          end else if (!fallen) begin
            if (ahb_hrdata != 32'(frames_expected)) bad_read(ahb_hrdata, "not K");
          end else if (ahb_hrdata == 32'd0) begin
            zero_after_fall = 1'b1;
          end else if (ahb_hrdata != 32'(frames_expected)) begin
            bad_read(ahb_hrdata, "neither K nor 0");
          end else if (zero_after_fall) begin
            bad_read(ahb_hrdata, "K again after 0");
          end
        end
      end
      data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // Random offset in ps from now that lands on no clock edge
  function automatic int clear_of_edges(int offset_ps);
    longint at_ps;
    at_ps = longint'($realtime / 1ps) + offset_ps;
    if (at_ps % 500 == 0 || (at_ps - hclk_phase_ps) % 1250 == 0) return offset_ps + 1;
    return offset_ps;
  endfunction

  // Both resets, with a new hclk phase
  task automatic reset_both();
    int shift_ps;
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;

    // Keep hclk edges off clk edges, which they meet at any multiple of 250 ps of phase
    shift_ps = $urandom_range(FabricPeriodPs - 1, 1);
    if ((hclk_phase_ps + shift_ps) % 250 == 0) shift_ps++;
    hclk_phase_ps = (hclk_phase_ps + shift_ps) % FabricPeriodPs;
    hclk_shift_ps = shift_ps;

    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge hclk);
  endtask

  task automatic run_trial(int low_ps);
    int waited;
    int offset_ps;
    realtime rise_time;

    frames_expected = $urandom_range(12, 5);
    reset_both();
    beat('0, 1'b1);
    repeat (frames_expected) coupling_frame();

    // Count settled
    reading = 1'b1;
    waited = 0;
    do begin
      @(hclk_sample);
      waited++;
    end while (last_read !== 32'(frames_expected) && waited < 400);
    if (last_read !== 32'(frames_expected)) begin
      errors++;
      report($sformatf("FRAMES reads 0x%0h, not %0d, 400 fabric cycles after the last frame",
                       last_read, frames_expected));
    end

    // Core reset among the reads
    trial_bad = 0;
    fallen = 1'b0;
    zero_after_fall = 1'b0;
    watching = 1'b1;
    repeat ($urandom_range(8, 3)) @(posedge hclk);
    offset_ps = $urandom_range(FabricPeriodPs - 1, 1);
    offset_ps = clear_of_edges(offset_ps);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    fall_time = $realtime;
    fallen = 1'b1;
    #(clear_of_edges(low_ps) * 1ps);
    rst_n = 1'b1;
    rise_time = $realtime;
    repeat (CyclesAfterRise) @(posedge hclk);
    @(hclk_sample);
    watching = 1'b0;
    reading = 1'b0;
    repeat (2) @(hclk_sample);

    if (last_read !== 32'd0 || !zero_after_fall) begin
      errors++;
      report($sformatf("FRAMES reads 0x%0h %0.3f ns after rst_n rose, expected 0 (0 seen: %b)",
                       last_read, $realtime - rise_time, zero_after_fall));
    end
    if (trial_bad > 0) bad_trials++;
  endtask

  initial begin
    int trials;
    int low_ps;

    if (!$value$plusargs("trials=%d", trials)) trials = 500;
    fork
      begin
        #(trials * 2us + 10us);
        $error("watchdog");
        $display("FRAMES RESET FAIL");
        $finish;
      end
    join_none

    // Half the trials hold rst_n low 7 ns, the rest 5 to 15 ns
    for (trial = 0; trial < trials; trial++) begin
      low_ps = trial % 2 == 0 ? 7000 : $urandom_range(15000, 5000);
      run_trial(low_ps);
    end

    $display("frames reset: %0d trials, %0d with a bad read, %0d bad reads, %0d other errors, %0d reads",
             trials, bad_trials, bad_reads, errors, reads);
    if (bad_trials == 0 && errors == 0) begin
      $display("FRAMES RESET PASS");
    end else begin
      $error("FRAMES read a value other than the count or 0");
      $display("FRAMES RESET FAIL");
    end
    $finish;
  end

endmodule
