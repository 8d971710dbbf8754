  // START across a fabric or core reset, swept over the edge that commits it

  // Fabric clock edge that completes the last START write
  realtime start_write_edge = 0.0;
  bit start_write_phase = 1'b0;

  always @(hclk_sample) begin
    if (start_write_phase && ahb_hreadyout === 1'b1 && ahb_hwdata[0] === 1'b1) begin
      start_write_edge = $realtime + HCLK_PERIOD * 0.1;
    end
    if (ahb_hreadyout === 1'b1) begin
      start_write_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr[7:2] == REG_CTRL[7:2];
    end
  end

  // Stream and interrupt of one trial, in core cycles from the clock alignment.
  // A beat counts at the edge that takes it, the levels at the cycle sampled.
  bit commit_watch = 1'b0;
  longint commit_reference = 0;
  int commit_taken [$];
  int commit_ready_high [$];
  int commit_irq_low [$];

  always @(clk_sample) begin
    int cycle;
    if (commit_watch) begin
      cycle = int'(core_cycle - commit_reference);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) commit_taken.push_back(cycle + 1);
      if (s_axis_tready === 1'b1) commit_ready_high.push_back(cycle);
      if (irq_done !== 1'b1) commit_irq_low.push_back(cycle);
    end
  end

  task automatic commit_watch_start(longint reference);
    commit_taken.delete();
    commit_ready_high.delete();
    commit_irq_low.delete();
    commit_reference = reference;
    commit_watch = 1'b1;
  endtask

  function automatic int ready_high_between(int first, int last);
    int count;
    count = 0;
    foreach (commit_ready_high[k]) begin
      if (commit_ready_high[k] >= first && commit_ready_high[k] <= last) count++;
    end
    return count;
  endfunction

  function automatic int taken_between(int first, int last);
    int count;
    count = 0;
    foreach (commit_taken[k]) begin
      if (commit_taken[k] >= first && commit_taken[k] <= last) count++;
    end
    return count;
  endfunction

  // Couplings that the fabric part leaves in the macros for the core part
  sbe_model commit_couplings;
  bit commit_couplings_valid = 1'b0;

  task automatic commit_problem(sbe_model model, output int frames);
    if (commit_couplings_valid) begin
      model.coupling = commit_couplings.coupling;
      frames = 0;
    end else begin
      random_problem(model, 300, 500);
      load_couplings(model);
      frames = OSC_COUNT;
    end
    random_state(model, 300, 500);
    load_state(model);
    frames += TILE_COUNT;
    expect_frames(frames, "reset commit: problem loaded");
  endtask

  function automatic string from_commit(int offset, int commit);
    return $sformatf("%s%0d", (offset >= commit) ? "+" : "-", (offset >= commit) ? offset - commit : commit - offset);
  endfunction

  function automatic string beat_place(bit on_commit);
    if (on_commit) return "beat on the commit edge";
    return "beat before the commit edge";
  endfunction

  function automatic int first_cycle_after(realtime moment, realtime fall);
    return int'($floor((moment - fall) / clk_period)) + 1;
  endfunction

  // START with neither a reset nor a beat. s_axis_tready places the commit
  // edge and RUN_CYCLES must count from the same edge.
  task automatic commit_calibrate(string name, sbe_model model, output int commit, output int first_offset,
                                  output int energy);
    result_t expected;
    longint reference;
    realtime fall;
    bit accepted;
    int run_first;

    commit = -1;
    first_offset = -1;
    expected = model.run(1, run_dt, run_ramp, run_cscale);
    energy = expected.energy;
    configure(1);
    wait_stream_ready();
    align_clocks(reference);
    fall = clk_fall_time;
    commit_watch_start(reference);
    accepted = 1'b0;
    fork
      begin
        repeat (START_LEAD) @(negedge hclk);
        start(accepted);
      end
      begin
        int waited;
        waited = 0;
        while (commit < 0 && waited < 200) begin
          @(clk_sample);
          waited++;
          if (s_axis_tready !== 1'b1) commit = int'(core_cycle - reference);
        end
      end
    join
    commit_watch = 1'b0;
    first_offset = first_cycle_after(start_write_edge, fall);
    check(accepted && commit > 0 && start_write_edge > fall,
          $sformatf("%s: calibration START accepted, s_axis_tready low from cycle %0d", name, commit));
    if (!accepted || commit <= 0) return;
    finish_run($sformatf("%s: calibration run", name), expected);
    run_first = int'(last_beat_cycle + 1 - run_cycles_read - reference);
    check(run_first == commit,
          $sformatf("%s: RUN_CYCLES counts from edge %0d, s_axis_tready falls after edge %0d", name, run_first, commit));
    note($sformatf("%s: START written before the negedge of cycle %0d, commit edge %0d", name, first_offset, commit));
  endtask

  // The core sees hresetn two or three edges after it falls, and a start
  // whose commit edge meets the edge that reports it is left open by the
  // interface. 0: dropped, 1: runs, 2: either.
  function automatic int fabric_reset_outcome(int offset, int commit);
    if (offset + 3 < commit) return 0;
    if (offset + 2 > commit) return 1;
    return 2;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "dropped";
      1: return "runs";
      default: return "either";
    endcase
  endfunction

  task automatic fabric_commit_trial(sbe_model model, int offset, bit on_commit, int commit, int first_offset,
                                     int row, inout int frames, inout int last_energy, output bit ran);
    sbe_model trial;
    sbe_model with_row;
    result_t expected;
    result_t changed;
    logic [31:0] first_status;
    logic [31:0] run_status;
    logic [31:0] status;
    logic [31:0] first_steps;
    logic [31:0] value;
    logic ready_at [4];
    longint reference;
    realtime fall;
    string name;
    string fate;
    string said;
    bit first_error;
    bit arrived;
    bit outcome_ok;
    int header_edge;
    int outcome;
    int run_frames;
    int beats_before;
    int third;
    int payload_edge;
    int run_first;
    int count;

    name = $sformatf("fabric reset in cycle %0d (commit %s), %s", offset, from_commit(offset, commit),
                     beat_place(on_commit));
    header_edge = on_commit ? commit : ((offset + 1 < commit - 1) ? offset + 1 : commit - 1);
    outcome = on_commit ? fabric_reset_outcome(offset, commit) : 0;

    trial = new();
    with_row = new();
    trial.copy_from(model);
    with_row.copy_from(model);
    randomize_row(with_row, row);
    expected = trial.run(1, run_dt, run_ramp, run_cscale);

    configure(1);
    sink_flush();
    beats_before = beats_total;
    check(irq_done === 1'b1, $sformatf("%s: irq_done high from the run before", name));
    wait_stream_ready();
    align_clocks(reference);
    fall = clk_fall_time;
    commit_watch_start(reference);
    fork
      begin
        repeat (START_LEAD) @(negedge hclk);
        ahb_write(REG_CTRL, 32'h1);
      end

      begin
        repeat (offset) @(negedge clk);
        hresetn = 1'b0;
        repeat (3) @(negedge hclk);

        // Write in the first fabric cycle after hresetn rises, then read back
        release_fabric_reset();
        ahb_seq_addr[0] = REG_STEPS;
        ahb_seq_data[0] = 32'd3;
        ahb_seq_write[0] = 1'b1;
        ahb_seq_addr[1] = REG_STEPS;
        ahb_seq_write[1] = 1'b0;
        ahb_seq_addr[2] = REG_STATUS;
        ahb_seq_write[2] = 1'b0;
        fork
          ahb_sequence(3);
          for (int e = 0; e < 4; e++) begin
            @(hclk_sample);
            ready_at[e] = ahb_hreadyout;
          end
        join
        first_steps = ahb_seq_rdata[1];
        first_status = ahb_seq_rdata[2];
        first_error = ahb_seq_error[0] || ahb_seq_error[1] || ahb_seq_error[2];

        // Core levels through the synchronizers
        repeat (4) @(negedge hclk);
        read_status(run_status);
        read_frames(run_frames);
      end

      begin
        repeat (header_edge - 1) @(negedge clk);
        send_row(with_row, row);
      end
    join
    commit_watch = 1'b0;

    if (beats_total < beats_before + 3 && run_status[ST_BUSY] === 1'b1) wait_packet(run_limit(1), arrived);
    ran = beats_total >= beats_before + 3;

    check(first_cycle_after(start_write_edge, fall) == first_offset,
          $sformatf("%s: START written in the calibrated cycle", name));
    outcome_ok = (outcome == 2) || (ran == (outcome == 1));
    said = "no run, refused or dropped";
    if (on_commit) said = outcome_name(outcome);
    check(outcome_ok, $sformatf("%s: %s, the interface says %s", name, ran ? "ran   " : "no run", said));

    // Stream and interrupt as the outcome has them
    payload_edge = (commit_taken.size() > 1) ? commit_taken[1] : -1;
    if (ran) begin
      third = int'(last_beat_cycle + 1 - reference);
      check(commit_taken.size() == 9 && commit_taken[0] == commit && payload_edge > third,
            $sformatf("%s: header taken on edge %0d, payload 0 on edge %0d after the third result beat on edge %0d",
                      name, commit_taken.size() > 0 ? commit_taken[0] : -1, payload_edge, third));
      check(ready_high_between(commit, third - 1) == 0,
            $sformatf("%s: s_axis_tready low from cycle %0d until the third result beat", name, commit));
      check(commit_irq_low.size() > 0 && commit_irq_low[0] == commit && irq_rise_cycle == last_beat_cycle + 1,
            $sformatf("%s: irq_done falls on the commit edge and rises after the third beat", name));
      check(run_status[ST_BUSY] === 1'b1 && run_status[ST_DONE] === 1'b0 && run_frames == frames,
            $sformatf("%s: BUSY 1, DONE 0 and FRAMES %0d in the run (STATUS 0x%03h, FRAMES %0d)", name, frames,
                      run_status, run_frames));
      compare_packet(name, expected);
      changed = with_row.run(1, run_dt, run_ramp, run_cscale);
      check(changed.energy != expected.energy || changed.signs != expected.signs,
            $sformatf("%s: the held row would change the result", name));
      fate = $sformatf("held, payload 0 on edge %0d after the third beat on %0d", payload_edge, third);
    end else begin
      check(commit_taken.size() == 9 && commit_taken[0] == header_edge && payload_edge <= header_edge + 4 &&
            commit_taken[commit_taken.size() - 1] <= header_edge + 40,
            $sformatf("%s: header taken on edge %0d, payload 0 on edge %0d, the frame goes on", name,
                      commit_taken.size() > 0 ? commit_taken[0] : -1, payload_edge));
      check(commit_irq_low.size() == 0 && irq_done === 1'b1, $sformatf("%s: irq_done stays high", name));
      check(run_status[ST_BUSY] === 1'b0 && run_status[ST_DONE] === 1'b1,
            $sformatf("%s: BUSY 0 and DONE 1 kept (STATUS 0x%03h)", name, run_status));
      check(beats_total == beats_before, $sformatf("%s: no result packet", name));
      fate = $sformatf("written at once, header on edge %0d, payload 0 on edge %0d",
                       commit_taken.size() > 0 ? commit_taken[0] : -1, payload_edge);
    end

    // The first-cycle write is taken on the first edge, and its data phase
    // waits until the register file is out of reset
    check(ready_at[0] === 1'b1 && ready_at[1] === 1'b0 && ready_at[2] === 1'b0 && ready_at[3] === 1'b1,
          $sformatf("%s: first-cycle write taken, its data phase held for two edges (%b%b%b%b)", name,
                    ready_at[0], ready_at[1], ready_at[2], ready_at[3]));
    check(!first_error && first_steps === 32'd3,
          $sformatf("%s: first-cycle write performed, STEPS reads %0d", name, first_steps));
    check((first_status & 32'h1FC) === 32'h0,
          $sformatf("%s: no START_PENDING, START_REFUSED or flag after hresetn (STATUS 0x%03h)", name, first_status));

    frames++;
    repeat (10) @(negedge hclk);
    read_frames(count);
    check(count == frames, $sformatf("%s: the frame is written and counted, FRAMES %0d", name, count));
    read_status(status);
    check((status & 32'h1FF) === 32'h1 << ST_DONE,
          $sformatf("%s: DONE, no BUSY, START_REFUSED or flag (STATUS 0x%03h)", name, status));
    if (ran) last_energy = expected.energy;
    ahb_read(REG_BEST_ENERGY, value);
    check($signed(value) === last_energy, $sformatf("%s: BEST_ENERGY of the last run that ran", name));
    if (ran) begin
      ahb_read(REG_RUN_CYCLES, value);
      run_first = int'(last_beat_cycle + 1 - value - reference);
      check(run_first == commit, $sformatf("%s: RUN_CYCLES counts from edge %0d", name, run_first));
      model.copy_from(trial);
    end
    model.coupling[row] = with_row.coupling[row];

    note($sformatf("sweep fabric %s %s: %s, beat %s, START_REFUSED %0d, FRAMES %0d", from_commit(offset, commit),
                   on_commit ? "on-commit" : "before   ", ran ? "ran    " : "no run ", fate,
                   status[ST_START_REFUSED], count));
  endtask

  task automatic test_fabric_reset_commit();
    sbe_model model;
    int commit;
    int first_offset;
    int frames;
    int last_energy;
    int trials;
    int row;
    int first_run;
    int last_drop;
    bit ran;

    model = new();
    run_dt = 16384;
    run_ramp = 8192;
    run_cscale = 600;
    run_irq = 1'b1;
    sink_manual = 1'b0;
    sink_hold = 1'b0;
    sink_ready_percent = 100;
    stream_gap_percent = 0;
    bring_up();
    sink_flush();
    commit_problem(model, frames);
    commit_calibrate("fabric reset commit", model, commit, first_offset, last_energy);
    if (commit <= 0) return;

    // Every offset, with the beat before and on the commit edge
    trials = 0;
    first_run = commit + 4;
    last_drop = first_offset - 1;
    for (int offset = first_offset; offset <= commit + 3; offset++) begin
      for (int variant = 0; variant < 2; variant++) begin
        row = (97 * trials + 13) % OSC_COUNT;
        fabric_commit_trial(model, offset, variant == 1, commit, first_offset, row, frames, last_energy, ran);
        if (variant == 1 && ran && offset < first_run) first_run = offset;
        if (variant == 1 && !ran) last_drop = offset;
        trials++;
      end
    end
    check(last_drop >= first_offset && first_run <= commit + 3 && last_drop < first_run,
          $sformatf("fabric reset commit: dropped up to cycle %0d, runs from cycle %0d", last_drop, first_run));

    // Full problem from a new state
    random_state(model, 300, 500);
    load_state(model);
    frames += TILE_COUNT;
    expect_frames(frames, "fabric reset commit: state loaded after the sweep");
    run_check("fabric reset commit: full problem", model, 3);

    if (failures == part_failures) begin
      if (commit_couplings == null) commit_couplings = new();
      commit_couplings.coupling = model.coupling;
      commit_couplings_valid = 1'b1;
    end
  endtask

  task automatic core_commit_trial(sbe_model model, int offset, bit on_commit, int commit, int first_offset,
                                   int row);
    sbe_model with_row;
    logic [31:0] reset_status;
    logic [31:0] first_status;
    logic [31:0] status;
    logic [31:0] refused_mask;
    longint reference;
    realtime fall;
    string name;
    string outcome;
    string fate;
    bit outputs_idle;
    bit refusal_open;
    int header_edge;
    int irq_fall;
    int release_cycle;
    int reset_frames;
    int drop_frames;
    int last_edge;
    int beats_before;
    int count;

    name = $sformatf("core reset in cycle %0d (commit %s), %s", offset, from_commit(offset, commit),
                     beat_place(on_commit));
    header_edge = on_commit ? commit : ((offset + 1 < commit - 1) ? offset + 1 : commit - 1);
    if (offset < commit) outcome = "abandoned";
    else if (on_commit) outcome = "run cut";
    else outcome = "refused";

    // A start that the core refused just before the reset may or may not reach START_REFUSED
    refusal_open = !on_commit && offset >= commit;
    refused_mask = refusal_open ? ~(32'h1 << ST_START_REFUSED) : 32'hFFFF_FFFF;

    with_row = new();
    with_row.copy_from(model);
    randomize_row(with_row, row);

    configure(1);
    sink_flush();
    beats_before = beats_total;
    check(irq_done === 1'b1, $sformatf("%s: irq_done high from the run before", name));
    wait_stream_ready();
    align_clocks(reference);
    fall = clk_fall_time;
    commit_watch_start(reference);
    fork
      begin
        repeat (START_LEAD) @(negedge hclk);
        ahb_write(REG_CTRL, 32'h1);
      end

      begin
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        #(clk_period * 0.05);
        outputs_idle = s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0 && irq_done === 1'b0;
        repeat (3) @(posedge hclk);
        read_status(reset_status);
        read_frames(reset_frames);
        release_core_reset();
        release_cycle = int'(core_cycle - reference);

        // STATUS in the first fabric cycle after rst_n rises
        read_status(first_status);
      end

      begin
        repeat (header_edge - 1) @(negedge clk);
        send_row(with_row, row);
      end
    join
    commit_watch = 1'b0;

    check(first_cycle_after(start_write_edge, fall) == first_offset,
          $sformatf("%s: START written in the calibrated cycle", name));
    check(outputs_idle, $sformatf("%s: s_axis_tready, m_axis_tvalid and irq_done low at once", name));

    // irq_done falls at an accepted start, else with the reset
    irq_fall = (on_commit && offset > commit) ? commit : offset;
    check(commit_irq_low.size() > 0 && commit_irq_low[0] == irq_fall,
          $sformatf("%s: irq_done falls in cycle %0d (first low %0d)", name, irq_fall,
                    commit_irq_low.size() > 0 ? commit_irq_low[0] : -1));
    if (on_commit && offset > commit) begin
      check(commit_taken.size() > 0 && commit_taken[0] == commit && ready_high_between(commit, offset) == 0,
            $sformatf("%s: header taken on the commit edge, s_axis_tready low from the run until the reset", name));
    end

    // The beat offered across the reset waits for the synchronizer
    count = taken_between(offset + 1, release_cycle + 3);
    check(count == 0, $sformatf("%s: no beat taken from rst_n to edge %0d (%0d taken)", name, release_cycle + 3,
                                count));
    if (header_edge <= offset) begin
      check(commit_taken.size() > 0 && commit_taken[0] == header_edge,
            $sformatf("%s: header taken on edge %0d before the reset", name, header_edge));
    end
    last_edge = (commit_taken.size() > 0) ? commit_taken[commit_taken.size() - 1] : -1;
    check(commit_taken.size() == 9 && last_edge <= release_cycle + 48,
          $sformatf("%s: the frame is taken whole, %0d beats up to edge %0d", name, commit_taken.size(), last_edge));

    check((reset_status & refused_mask & 32'h1FF) === 32'h1 << ST_CORE_RESET && reset_frames == 0,
          $sformatf("%s: in reset STATUS 0x%03h without START_PENDING, FRAMES %0d", name, reset_status, reset_frames));
    check((first_status & refused_mask & 32'h1FB) === 32'h0,
          $sformatf("%s: first STATUS after rst_n 0x%03h", name, first_status));
    check(beats_total == beats_before, $sformatf("%s: no result packet", name));

    // Null frame, then the row again
    send_null_frame();
    repeat (10) @(negedge hclk);
    read_frames(drop_frames);
    check(drop_frames == 0, $sformatf("%s: the frame in flight is dropped, FRAMES %0d", name, drop_frames));
    read_status(status);
    check((status & refused_mask & 32'h1FF) === 32'h0, $sformatf("%s: idle, no flag (STATUS 0x%03h)", name, status));
    fate = $sformatf("header on edge %0d, dropped after the reset", commit_taken.size() > 0 ? commit_taken[0] : -1);
    if (header_edge <= offset) fate = $sformatf("header on edge %0d, frame cut", header_edge);
    note($sformatf("sweep core %s %s: %s, beat %s, START_REFUSED %0d, FRAMES %0d in reset, %0d after the drop",
                   from_commit(offset, commit), on_commit ? "on-commit" : "before   ", outcome, fate,
                   status[ST_START_REFUSED], reset_frames, drop_frames));
    if (status[ST_START_REFUSED] === 1'b1) clear_flags();

    send_row(with_row, row);
    expect_frames(1, $sformatf("%s: the row sent again is counted", name));
    model.coupling[row] = with_row.coupling[row];
    run_check($sformatf("%s: run after the reset", name), model, 0);
  endtask

  task automatic test_core_reset_commit();
    sbe_model model;
    result_t expected;
    logic [256:0] cut [$];
    logic [31:0] status;
    bit accepted;
    bit offered;
    int commit;
    int first_offset;
    int frames;
    int energy;
    int trials;
    int taken;
    int waited;
    int release_cycle;
    int null_edge;
    int cut_beats;
    int packets_before;
    int dropped_before;

    model = new();
    run_dt = 16384;
    run_ramp = 8192;
    run_cscale = 600;
    run_irq = 1'b1;
    sink_manual = 1'b0;
    sink_hold = 1'b0;
    sink_ready_percent = 100;
    stream_gap_percent = 0;
    bring_up();
    sink_flush();
    commit_problem(model, frames);
    commit_calibrate("core reset commit", model, commit, first_offset, energy);
    if (commit <= 0) return;

    trials = 0;
    for (int offset = first_offset; offset <= commit + 3; offset++) begin
      for (int variant = 0; variant < 2; variant++) begin
        core_commit_trial(model, offset, variant == 1, commit, first_offset, (61 * trials + 29) % OSC_COUNT);
        trials++;
      end
    end

    // Packet cut with beat 1 offered
    expected = model.run(0, run_dt, run_ramp, run_cscale);
    configure(0);
    sink_manual = 1'b1;
    @(negedge clk);
    m_axis_tready = 1'b1;
    packets_before = receiver_lengths.size();
    dropped_before = receiver_dropped;
    start(accepted);
    check(accepted, "core reset commit: packet run START accepted");
    if (!accepted) begin
      sink_manual = 1'b0;
      return;
    end
    take_beats(1, run_limit(0), taken);
    @(negedge clk);
    m_axis_tready = 1'b0;
    offered = 1'b0;
    waited = 0;
    while (!offered && waited < 20) begin
      @(clk_sample);
      offered = (m_axis_tvalid === 1'b1);
      waited++;
    end
    check(taken == 1 && offered && partial_is(expected, 1), "core reset commit: beat 0 taken, beat 1 offered");
    assert_core_reset_between_edges();
    #(clk_period * 0.05);
    check(m_axis_tvalid === 1'b0 && irq_done === 1'b0, "core reset commit: the packet ends without TLAST");
    cut = receiver_partial;
    cut_beats = beats_total;
    repeat (4) @(negedge clk);

    // A beat and a STATUS read in the first cycle after rst_n rises
    release_core_reset();
    release_cycle = int'(core_cycle);
    null_edge = -1;
    m_axis_tready = 1'b1;
    fork
      begin
        @(negedge clk);
        s_axis_tdata = '0;
        s_axis_tlast = 1'b1;
        s_axis_tvalid = 1'b1;
        waited = 0;
        while (null_edge < 0 && waited < 100) begin
          @(clk_sample);
          waited++;
          if (s_axis_tready === 1'b1) null_edge = int'(core_cycle + 1);
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
      read_status(status);
    join
    check(null_edge >= release_cycle + 4,
          $sformatf("core reset commit: null frame offered from the first cycle taken %0d edges after the release",
                    null_edge - release_cycle));
    check((status & 32'h1FB) === 32'h0, $sformatf("core reset commit: first STATUS after rst_n 0x%03h", status));
    repeat (PASS_CYCLES) @(clk_sample);
    check(beats_total == cut_beats && irq_done === 1'b0,
          "core reset commit: the cut packet is not resumed and raises no interrupt");
    sink_manual = 1'b0;
    sink_flush();

    run_after_cut("core reset commit: full problem", model, 3, cut, packets_before, dropped_before);
  endtask
