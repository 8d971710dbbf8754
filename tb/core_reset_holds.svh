  // Results and START_REFUSED across a core reset just after they are set

  localparam int HOLD_READS = 60;
  localparam int HOLD_STALL = 20;

  // Register of read k in the back-to-back sequence
  function automatic logic [7:0] hold_register(int k);
    case (k % 5)
      0: return REG_STATUS;
      1: return REG_BEST_ENERGY;
      2: return REG_BEST_STEP;
      3: return REG_RUN_CYCLES;
      default: return REG_LATENCY;
    endcase
  endfunction

  function automatic string hold_register_name(int k);
    case (k % 5)
      0: return "STATUS";
      1: return "BEST_ENERGY";
      2: return "BEST_STEP";
      3: return "RUN_CYCLES";
      default: return "LATENCY";
    endcase
  endfunction

  // One run whose third beat waits HOLD_STALL cycles and is taken on edge T,
  // with rst_n low from T + fall_delay for low_time. The host reads STATUS
  // and the four result registers back to back from before T.
  task automatic results_trial(sbe_model model, int steps, real fall_delay, real low_time,
                               inout int trials_seen);
    result_t expected;
    logic [31:0] values [4];
    logic [31:0] status;
    longint commit;
    longint third_edge;
    string name;
    string first_wrong;
    bit accepted;
    bit seen;
    int taken;
    int waited;
    int wrong;
    int after;

    name = $sformatf("rst_n falls %0.1f ns after the third beat (S %0d, low %0.1f ns)", fall_delay, steps, low_time);
    expected = model.run(steps, run_dt, run_ramp, run_cscale);
    configure(steps);
    sink_flush();
    @(negedge clk);
    sink_manual = 1'b1;
    m_axis_tready = 1'b1;
    wait_stream_ready();

    // The commit edge is the last with s_axis_tready high
    commit = -1;
    fork
      start(accepted);
      begin
        waited = 0;
        while (commit < 0 && waited < 400) begin
          @(clk_sample);
          waited++;
          if (s_axis_tready !== 1'b1) commit = core_cycle;
        end
      end
    join
    check(accepted && commit > 0, $sformatf("%s: START accepted", name));
    if (!accepted || commit <= 0) begin
      sink_manual = 1'b0;
      return;
    end

    // Beats 0 and 1 taken at once, beat 2 held
    taken = 0;
    waited = 0;
    while (taken < 2 && waited < run_limit(steps)) begin
      @(clk_sample);
      waited++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) taken++;
    end
    @(negedge clk);
    m_axis_tready = 1'b0;
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 20) begin
      @(clk_sample);
      waited++;
    end
    if (taken < 2 || m_axis_tvalid !== 1'b1) begin
      check(0, $sformatf("%s: result beats 0 to 2 offered", name));
      sink_manual = 1'b0;
      return;
    end

    for (int k = 0; k < HOLD_READS; k++) begin
      ahb_seq_addr[k] = hold_register(k);
      ahb_seq_write[k] = 1'b0;
    end
    third_edge = -1;
    fork
      ahb_sequence(HOLD_READS);
      begin
        repeat (HOLD_STALL) @(negedge clk);
        m_axis_tready = 1'b1;
        @(clk_sample);
        third_edge = core_cycle + 1;
        @(posedge clk);
        #(fall_delay);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
      end
    join

    // Reads from the first STATUS that shows DONE
    values[0] = expected.energy;
    values[1] = 32'(expected.step);
    values[2] = 32'(third_edge - commit);
    values[3] = 32'd5;
    seen = 1'b0;
    wrong = 0;
    after = 0;
    first_wrong = "";
    for (int k = 0; k < HOLD_READS; k++) begin
      if (k % 5 == 0) begin
        if (ahb_seq_rdata[k][ST_DONE] === 1'b1) seen = 1'b1;
      end else if (seen) begin
        after++;
        if (ahb_seq_rdata[k] !== values[k % 5 - 1]) begin
          if (wrong == 0) begin
            first_wrong = $sformatf(", first %s read 0x%08h, run's 0x%08h at %0.2f ns after T", hold_register_name(k),
                                    ahb_seq_rdata[k], values[k % 5 - 1], (ahb_seq_done_cycle[k] - third_edge) * clk_period);
          end
          wrong++;
        end
      end
    end
    if (seen) trials_seen++;
    else note($sformatf("%s: no STATUS read showed DONE", name));
    check(wrong == 0, $sformatf("%s: the four registers hold the run's values after a read showed DONE (%0d of %0d reads wrong%s)",
                                name, wrong, after, first_wrong));
    if (sink_beats.size() >= 3) compare_packet(name, expected);
    else check(0, $sformatf("%s: three beats taken", name));
    sink_manual = 1'b0;

    send_null_frame();
    wait_status(32'h1FF, 32'h0, 10, $sformatf("%s: STATUS idle after the core reset", name), status);
  endtask

  task automatic test_core_reset_results();
    sbe_model model;
    int trials_seen;

    model = new();
    random_problem(model, 300, 500);
    run_dt = 16384;
    run_ramp = 8192;
    run_cscale = 600;
    run_irq = 1'b0;
    bring_up();
    load_couplings(model);
    load_state(model);
    expect_frames(OSC_COUNT + TILE_COUNT, "results hold: problem loaded");

    trials_seen = 0;
    for (int trial = 0; trial < 25; trial++) begin
      results_trial(model, trial % 3, 0.5 * (trial + 1), 6.0 + 0.5 * (trial % 5), trials_seen);
    end
    check(trials_seen > 0, $sformatf("results hold: DONE read before the registers in %0d of 25 trials", trials_seen));
    run_check("results hold: run after the sweep", model, 1);
  endtask

  // The fabric takes the core's refusal flag without a synchronizer, in the
  // one cycle in which its start request and the synchronized acknowledge are
  // both high, and sets START_REFUSED on that edge. A STATUS read whose address
  // phase is on that edge is the first to show the bit, so back-to-back reads
  // of a START that no reset disturbs give the edge (take_offset from the
  // clock alignment). The acknowledge was sampled two fabric edges before it,
  // so an rst_n that falls after that sample, less than two fabric cycles
  // before the take edge, reaches the fabric's synchronizer too late to mask
  // the refusal, and START_REFUSED must then read 1.
  task automatic refusal_trial(real lead, inout real take_offset, inout int takes_seen);
    logic [255:0] payload;
    logic [31:0] status;
    realtime aligned;
    string name;
    bit reset_trial;
    int first;
    longint reference_cycle;

    reset_trial = lead > 0.0;
    name = reset_trial ? $sformatf("rst_n %0.2f ns before the refusal edge", lead) : "refusal without a reset";
    clear_flags();
    stream_beat(coupling_header(300), 1'b0);
    payload = '0;
    for (int b = 0; b < 2; b++) stream_beat(payload, 1'b0);

    align_clocks(reference_cycle);
    aligned = $realtime;
    fork
      begin
        repeat (START_LEAD) @(negedge hclk);
        ahb_write(REG_CTRL, 32'h1);
        if (!reset_trial) begin
          for (int k = 0; k < 16; k++) begin
            ahb_seq_addr[k] = REG_STATUS;
            ahb_seq_write[k] = 1'b0;
          end
          ahb_sequence(16);
        end
      end
      if (reset_trial) begin
        #(take_offset - lead);
        rst_n = 1'b0;
        #(6.0);
        rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge hclk);

    if (!reset_trial) begin
      first = -1;
      for (int k = 0; k < 16; k++) begin
        if (first < 0 && ahb_seq_rdata[k][ST_START_REFUSED] === 1'b1) first = k;
      end
      check(first > 0, $sformatf("%s: back-to-back STATUS reads show START_REFUSED rise (read %0d of 16)", name,
                                 first));
      if (first > 0) take_offset = ahb_seq_address_edge[first] - aligned;
      note($sformatf("%s: START_REFUSED first read on the edge %0.2f ns after the alignment", name, take_offset));
      read_status(status);
      check(status[ST_START_REFUSED] === 1'b1, $sformatf("%s: START_REFUSED reads 1 (STATUS 0x%03h)", name, status));
      for (int b = 2; b < 8; b++) stream_beat(payload, b == 7);
      return;
    end

    send_null_frame();
    wait_status(32'h1 << ST_CORE_RESET, 32'h0, 10, $sformatf("%s: core out of reset", name), status);
    if (lead < 2.0 * HCLK_PERIOD - 0.05) begin
      takes_seen++;
      check(status[ST_START_REFUSED] === 1'b1,
            $sformatf("%s: START_REFUSED reads 1, the reset reaching the fabric after the refusal (STATUS 0x%03h)",
                      name, status));
    end else begin
      note($sformatf("%s: START_REFUSED %b, the reset may reach the fabric first", name,
                     status[ST_START_REFUSED]));
    end
  endtask

  task automatic test_core_reset_refusal();
    real take_offset;
    int takes_seen;

    run_irq = 1'b0;
    bring_up();
    take_offset = 0.0;
    takes_seen = 0;
    refusal_trial(0.0, take_offset, takes_seen);
    for (int k = 1; k <= 24; k++) refusal_trial(0.25 * k, take_offset, takes_seen);
    check(takes_seen == 19, $sformatf("refusal: %0d of 24 reset trials fall within two fabric cycles of the edge",
                                      takes_seen));
  endtask

  task automatic test_core_reset_holds(string only);
    part_run = "resets";
    if (part_begin(only, "core_reset_results")) begin
      test_core_reset_results();
      part_end("core_reset_results");
    end
    if (part_begin(only, "core_reset_refusal")) begin
      test_core_reset_refusal();
      part_end("core_reset_refusal");
    end
  endtask
