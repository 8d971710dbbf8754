  // Resets on the bus whose only slave is the engine (ahb_hready is ahb_hreadyout)

  localparam logic [7:0] SINGLE_UNMAPPED = 8'h68;
  localparam logic [31:0] SINGLE_WRITE_DATA = 32'h0000_EEBF;
  localparam int SINGLE_IDLE_EDGES = 8;

  // HWDATA of a master in reset. No value is 0 or SINGLE_WRITE_DATA in its
  // low half, so a write completed with it shows in any register.
  logic [31:0] single_wdata_state = 32'h1357_9BDF;
  bit single_wdata_running = 1'b0;

  function automatic logic [31:0] single_next_wdata();
    single_wdata_state ^= single_wdata_state << 13;
    single_wdata_state ^= single_wdata_state >> 17;
    single_wdata_state ^= single_wdata_state << 5;
    if (single_wdata_state[15:0] == 16'h0 || single_wdata_state[15:0] == SINGLE_WRITE_DATA[15:0]) begin
      return single_wdata_state ^ 32'h0000_5A5A;
    end
    return single_wdata_state;
  endfunction

  always @(negedge hclk) begin
    if (single_wdata_running) ahb_hwdata = single_next_wdata();
  end

  // Responses at every edge, sampled just before it: in reset, and after it
  // while the master is idle
  bit single_watch = 1'b0;
  bit single_power_up = 1'b0;
  int single_reset_edges = 0;
  int single_reset_wrong = 0;
  int single_idle_edges = 0;
  int single_idle_wrong = 0;
  string single_first_wrong = "";

  always @(hclk_sample) begin
    bit ready_wrong;
    bit resp_wrong;
    if (single_watch) begin
      if (hresetn === 1'b0) begin
        single_reset_edges++;
        // After power-up HREADYOUT is known from the first edge in reset and
        // HRESP from the second. The samples come just before the edges, so
        // the first is not checked and the second checks HREADYOUT alone.
        ready_wrong = (ahb_hreadyout !== 1'b1) && !(single_power_up && single_reset_edges == 1);
        resp_wrong = (ahb_hresp !== 1'b0) && !(single_power_up && single_reset_edges <= 2);
        if (ready_wrong || resp_wrong) begin
          single_reset_wrong++;
          if (single_first_wrong == "") begin
            single_first_wrong = $sformatf("edge %0d in reset: ahb_hreadyout %b, ahb_hresp %b",
                                           single_reset_edges, ahb_hreadyout, ahb_hresp);
          end
        end
      end else begin
        single_idle_edges++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          single_idle_wrong++;
          if (single_first_wrong == "") begin
            single_first_wrong = $sformatf("IDLE %0d after the reset: ahb_hreadyout %b, ahb_hresp %b",
                                           single_idle_edges, ahb_hreadyout, ahb_hresp);
          end
        end
        if (single_idle_edges == SINGLE_IDLE_EDGES) single_watch = 1'b0;
      end
    end
  end

  task automatic single_watch_start(bit power_up = 1'b0);
    single_power_up = power_up;
    single_reset_edges = 0;
    single_reset_wrong = 0;
    single_idle_edges = 0;
    single_idle_wrong = 0;
    single_first_wrong = "";
    single_watch = 1'b1;
  endtask

  // Master idle after the reset, then back to the bench master
  task automatic single_idle_after_reset();
    wait (!single_watch);
    @(negedge hclk);
    single_wdata_running = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = '0;
  endtask

  task automatic single_check_edges(string name, int reset_edges);
    check(single_reset_edges == reset_edges && single_reset_wrong == 0,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 at every edge in reset%s (%0d of %0d wrong, %0d expected)",
                    name, single_power_up ? " from power-up, HREADYOUT from the first and HRESP from the second" : "",
                    single_reset_wrong, single_reset_edges, reset_edges));
    check(single_idle_edges == SINGLE_IDLE_EDGES && single_idle_wrong == 0,
          $sformatf("%s: zero-wait OKAY on every IDLE after the reset (%0d of %0d wrong)", name,
                    single_idle_wrong, single_idle_edges));
    if (single_first_wrong != "") note($sformatf("%s: first wrong %s", name, single_first_wrong));
  endtask

  // Power-up: hresetn is low from time 0 and the master drives IDLE with
  // HSEL high. The RTL's flops start at 0 or X here, while the sign-off runs
  // of the netlists start them from random values and from all ones, so this
  // part must come before anything else drives the port.
  task automatic single_slave_power_up();
    localparam realtime Rise = 14.2ns;
    logic [7:0] registers [5] = '{REG_IRQ_ENABLE, REG_STEPS, REG_DT, REG_RAMP, REG_CSCALE};
    logic [31:0] value;
    logic ready_second;
    logic resp_second;
    string name;

    name = "power-up";
    if ($realtime != 0.0) check(0, $sformatf("%s: the part starts at time 0", name));
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_STEPS;
    ahb_hwdata = single_next_wdata();
    single_wdata_running = 1'b1;
    single_watch_start(1'b1);
    repeat (2) @(hclk_sample);
    ready_second = ahb_hreadyout;
    resp_second = ahb_hresp;
    @(hclk_sample);
    check(hresetn === 1'b0 && ready_second === 1'b1 && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("%s: ahb_hreadyout 1 after the first hclk edge in reset, ahb_hresp 0 after the second (%b%b, then %b%b)",
                    name, ready_second, resp_second, ahb_hreadyout, ahb_hresp));

    #(Rise - $realtime);
    hresetn = 1'b1;
    single_idle_after_reset();
    single_check_edges(name, 5);  // edges at 2.5 to 12.5 ns

    foreach (registers[index]) begin
      ahb_seq_addr[0] = registers[index];
      ahb_seq_write[0] = 1'b0;
      ahb_sequence(1);
      value = ahb_seq_rdata[0];
      check(value === 32'h0 && !ahb_seq_error[0],
            $sformatf("%s: 0x%02h reads its reset value 0 with OKAY (0x%08h, %s)", name, registers[index], value,
                      ahb_seq_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  // The master hands the port an address phase on edge 0, and a bus reset
  // falls 0.5 ns later and lasts hold ns. The master abandons the transfer:
  // it drives IDLE with other write data from the fall on.
  task automatic single_cut_trial(string name, bit write, logic [7:0] address, real hold);
    int reset_edges;
    realtime fall;
    realtime sample;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(hclk_sample);
    if (ahb_hreadyout !== 1'b1) check(0, $sformatf("%s: address phase taken on edge 0", name));
    @(posedge hclk);
    #0.1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? SINGLE_WRITE_DATA : single_next_wdata();
    #0.4;
    hresetn = 1'b0;
    fall = $realtime;
    ahb_hwdata = single_next_wdata();
    single_wdata_running = 1'b1;
    single_watch_start();
    #0.05;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 as hresetn falls (%b, %b)", name, ahb_hreadyout,
                    ahb_hresp));
    #(hold - 0.05);
    hresetn = 1'b1;

    // Edges from edge 1 on whose sample comes before the rise
    reset_edges = 0;
    sample = fall - 0.5 + 0.9 * HCLK_PERIOD;
    while (sample < fall + hold) begin
      reset_edges++;
      sample += HCLK_PERIOD;
    end
    single_idle_after_reset();
    single_check_edges(name, reset_edges);
  endtask

  task automatic single_slave_bus_reset_write();
    real holds [5] = '{7.5, 8.2, 8.9, 9.45, 10.0};
    logic [31:0] value;
    string name;

    foreach (holds[index]) begin
      name = $sformatf("write of STEPS cut by a bus reset of %0.2f ns", holds[index]);
      single_cut_trial(name, 1'b1, REG_STEPS, holds[index]);
      ahb_seq_addr[0] = REG_STEPS;
      ahb_seq_write[0] = 1'b0;
      ahb_sequence(1);
      value = ahb_seq_rdata[0];
      check((value === 32'h0 || value === SINGLE_WRITE_DATA) && !ahb_seq_error[0],
            $sformatf("%s: STEPS reads 0 or 0x%04h (0x%08h)", name, SINGLE_WRITE_DATA[15:0], value));
    end
  endtask

  task automatic single_slave_bus_reset_unmapped();
    real holds [3] = '{7.5, 8.6, 10.0};
    string name;

    foreach (holds[index]) begin
      name = $sformatf("unmapped read cut by a bus reset of %0.2f ns", holds[index]);
      single_cut_trial(name, 1'b0, SINGLE_UNMAPPED, holds[index]);
    end

    // The port still answers an unmapped offset afterwards
    ahb_seq_addr[0] = SINGLE_UNMAPPED;
    ahb_seq_write[0] = 1'b0;
    ahb_sequence(1);
    check(ahb_seq_error[0] && ahb_seq_error_first[0] && ahb_seq_waits[0] == 1,
          "unmapped read after the bus resets gives a two-cycle ERROR response");
  endtask

  // Resets of the block alone: hresetn falls and rises while the master goes
  // on issuing transfers back to back. A trial counts time from a reference
  // edge, edge n at n * HCLK_PERIOD, and keeps every change of hresetn out of
  // the gap between a sample and its edge, so that a sample's hresetn is the
  // edge's.
  localparam int SINGLE_TRIAL_EDGES = 64;
  localparam int SINGLE_REFUSED = 0;
  localparam int SINGLE_HELD = 1;
  localparam int SINGLE_CUT = 2;
  localparam int SINGLE_PLAIN = 3;

  real single_fall [2];
  real single_rise [2];
  int single_resets = 0;
  int single_kind [AHB_SEQ_MAX];
  bit single_error [AHB_SEQ_MAX];
  int single_address_edge [AHB_SEQ_MAX];
  int single_end_edge [AHB_SEQ_MAX];
  logic [31:0] single_expected_data [AHB_SEQ_MAX];
  logic [31:0] single_model [16];

  bit single_trial_watch = 1'b0;
  realtime single_trial_zero = 0.0;
  int single_last_sample = 0;
  logic single_sample_ready [SINGLE_TRIAL_EDGES];
  logic single_sample_resp [SINGLE_TRIAL_EDGES];
  logic single_sample_resetn [SINGLE_TRIAL_EDGES];

  // Sample n comes just before edge n
  always @(hclk_sample) begin
    int edge_number;
    if (single_trial_watch) begin
      edge_number = int'(($realtime - single_trial_zero) / HCLK_PERIOD);
      if (edge_number > 0 && edge_number < SINGLE_TRIAL_EDGES) begin
        single_sample_ready[edge_number] = ahb_hreadyout;
        single_sample_resp[edge_number] = ahb_hresp;
        single_sample_resetn[edge_number] = hresetn;
        single_last_sample = edge_number;
      end
    end
  end

  function automatic bit single_low_at(int edge_number);
    for (int r = 0; r < single_resets; r++) begin
      if (edge_number * HCLK_PERIOD > single_fall[r] && edge_number * HCLK_PERIOD < single_rise[r]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Last edge before the latest rise of hresetn ahead of edge_number, or -1
  function automatic int single_rise_edge(int edge_number);
    int rise_edge;
    rise_edge = -1;
    for (int r = 0; r < single_resets; r++) begin
      if (single_rise[r] < edge_number * HCLK_PERIOD) rise_edge = $rtoi(single_rise[r] / HCLK_PERIOD);
    end
    return rise_edge;
  endfunction

  function automatic bit single_mapped(logic [7:0] address);
    return address[7:6] == 2'b00 && address[5:2] <= REG_FRAMES[5:2];
  endfunction

  function automatic bit single_fall_between(int from_edge, int to_edge, output int fall_edge);
    for (int r = 0; r < single_resets; r++) begin
      if (single_fall[r] > from_edge * HCLK_PERIOD && single_fall[r] < to_edge * HCLK_PERIOD) begin
        fall_edge = $rtoi(single_fall[r] / HCLK_PERIOD);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Outcome of each transfer in ahb_seq_*, from the edge of its address
  // phase. Taken with hresetn low: refused, ERROR ending on the second edge
  // after it. Taken on the first or second edge after a rise: held to the
  // fourth edge after the rise (ERROR on the fourth and fifth if unmapped).
  // Otherwise zero-wait OKAY, or the two-cycle ERROR if unmapped. A fall of
  // hresetn in the data phase cuts the transfer, with OKAY on the first edge
  // after the fall and no effect, unless the fall comes in the second cycle
  // of an ERROR, which then runs to its end. The model keeps the settings
  // registers, cleared by every fall, so that every read has an expected
  // value.
  function automatic void single_expect(int first, int count);
    int edge_number;
    int rise_edge;
    int first_cycle_end;
    int fall_edge;
    int last_end;
    int ignored;
    logic [3:0] index;

    foreach (single_model[r]) single_model[r] = 32'h0;
    single_model[REG_ID[5:2]] = ENGINE_ID;
    edge_number = first;
    last_end = first;
    for (int k = 0; k < count; k++) begin
      single_address_edge[k] = edge_number;
      single_error[k] = !single_mapped(ahb_seq_addr[k]);
      rise_edge = single_rise_edge(edge_number);
      if (single_low_at(edge_number)) begin
        single_kind[k] = SINGLE_REFUSED;
        single_error[k] = 1'b1;
        single_end_edge[k] = edge_number + 2;
      end else begin
        if (rise_edge >= 0 && edge_number - rise_edge <= 2) begin
          single_kind[k] = SINGLE_HELD;
          single_end_edge[k] = rise_edge + 4 + single_error[k];
        end else begin
          single_kind[k] = SINGLE_PLAIN;
          single_end_edge[k] = edge_number + 1 + single_error[k];
        end
        first_cycle_end = single_end_edge[k] - single_error[k];
        if (single_fall_between(edge_number, first_cycle_end, fall_edge)) begin
          single_kind[k] = SINGLE_CUT;
          single_error[k] = 1'b0;
          single_end_edge[k] = fall_edge + 1;
        end
      end
      if (single_fall_between(last_end, single_end_edge[k], ignored)) begin
        foreach (single_model[r]) if (r != REG_ID[5:2]) single_model[r] = 32'h0;
      end
      index = ahb_seq_addr[k][5:2];
      single_expected_data[k] = 'x;
      if ((single_kind[k] == SINGLE_HELD || single_kind[k] == SINGLE_PLAIN) && !single_error[k]) begin
        if (ahb_seq_write[k]) single_model[index] = {16'h0, ahb_seq_data[k][15:0]};
        else single_expected_data[k] = single_model[index];
      end
      last_end = single_end_edge[k];
      edge_number = single_end_edge[k];
    end
  endfunction

  function automatic string single_transfer(int k);
    return $sformatf("%s 0x%02h", ahb_seq_write[k] ? "write to" : "read of", ahb_seq_addr[k]);
  endfunction

  function automatic string single_expected(int k);
    string response;
    response = single_error[k] ? "ERROR" : "OKAY";
    case (single_kind[k])
      SINGLE_REFUSED: return $sformatf("taken on edge %0d with hresetn low, two-cycle ERROR ending on edge %0d",
                                       single_address_edge[k], single_end_edge[k]);
      SINGLE_HELD: return $sformatf("taken on edge %0d after hresetn rises, held, %s ending on edge %0d",
                                    single_address_edge[k], response, single_end_edge[k]);
      SINGLE_CUT: return $sformatf("taken on edge %0d and cut by hresetn, OKAY on edge %0d", single_address_edge[k],
                                   single_end_edge[k]);
      default: return $sformatf("taken on edge %0d, %s", single_address_edge[k],
                                single_error[k] ? $sformatf("two-cycle ERROR ending on edge %0d", single_end_edge[k]) :
                                  "zero-wait OKAY");
    endcase
  endfunction

  task automatic single_set_resets(real fall, real rise, real second_fall = 0.0, real second_rise = 0.0);
    single_fall[0] = fall;
    single_rise[0] = rise;
    single_fall[1] = second_fall;
    single_rise[1] = second_rise;
    single_resets = second_fall > 0.0 ? 2 : 1;
  endtask

  task automatic single_set(int k, logic [7:0] address, bit write, logic [31:0] data = '0);
    ahb_seq_addr[k] = address;
    ahb_seq_write[k] = write;
    ahb_seq_data[k] = data;
  endtask

  // One trial of the transfers given by single_set and the resets given by
  // single_set_resets, with the first address phase on edge first
  task automatic single_block_trial(string name, int first, int count);
    realtime zero;
    int end_edge [AHB_SEQ_MAX];
    int error_cycle [SINGLE_TRIAL_EDGES];
    int last_end;
    int reset_samples;
    int reset_expected;
    int reset_wrong;
    int error_samples;
    int error_wrong;
    int idle_samples;
    int idle_wrong;
    logic [7:0] written [$];
    bit ok;

    single_expect(first, count);
    foreach (single_sample_ready[n]) begin
      single_sample_ready[n] = 'x;
      single_sample_resp[n] = 'x;
      single_sample_resetn[n] = 'x;
    end
    single_last_sample = 0;
    @(posedge hclk);
    zero = $realtime;
    single_trial_zero = zero;
    single_trial_watch = 1'b1;
    fork
      begin
        for (int r = 0; r < single_resets; r++) begin
          #(zero + single_fall[r] - $realtime);
          hresetn = 1'b0;
          #(zero + single_rise[r] - $realtime);
          hresetn = 1'b1;
        end
      end
      begin
        #((first - 1) * HCLK_PERIOD + 0.1);
        ahb_sequence(count);
      end
    join

    for (int k = 0; k < count; k++) end_edge[k] = int'((ahb_seq_address_edge[k] - zero) / HCLK_PERIOD) + 1;
    last_end = end_edge[count - 1];
    if (last_end < 0 || last_end + SINGLE_IDLE_EDGES >= SINGLE_TRIAL_EDGES) begin
      last_end = SINGLE_TRIAL_EDGES - 1 - SINGLE_IDLE_EDGES;
    end
    while (single_last_sample < last_end + SINGLE_IDLE_EDGES) @(negedge hclk);
    single_trial_watch = 1'b0;

    // Each transfer
    for (int k = 0; k < count; k++) begin
      // A held transfer waits before its ERROR, whose form the samples below
      // check
      if (single_error[k]) begin
        ok = ahb_seq_error[k] && end_edge[k] == single_end_edge[k] &&
             (single_kind[k] == SINGLE_HELD || (ahb_seq_error_first[k] && ahb_seq_waits[k] == 1));
      end else begin
        ok = !ahb_seq_error[k] && end_edge[k] == single_end_edge[k] &&
             (ahb_seq_write[k] || single_kind[k] == SINGLE_CUT || ahb_seq_rdata[k] === single_expected_data[k]);
      end
      check(ok, $sformatf("%s: %s %s (%s on edge %0d after %0d waits, HRESP %b in the first%s)", name,
                          single_transfer(k), single_expected(k), ahb_seq_error[k] ? "ERROR" : "OKAY", end_edge[k],
                          ahb_seq_waits[k], ahb_seq_error_first[k],
                          ahb_seq_write[k] || single_error[k] || single_kind[k] == SINGLE_CUT ? "" :
                            $sformatf(", data 0x%08h, expected 0x%08h", ahb_seq_rdata[k], single_expected_data[k])));
    end

    // Every sample: the expected ERROR cycles, the rest of the reset, and the
    // IDLEs after the last transfer
    foreach (error_cycle[n]) error_cycle[n] = 0;
    for (int k = 0; k < count; k++) begin
      if (single_error[k]) begin
        error_cycle[single_end_edge[k] - 1] = 1;
        error_cycle[single_end_edge[k]] = 2;
      end
    end
    reset_samples = 0;
    reset_expected = 0;
    reset_wrong = 0;
    error_samples = 0;
    error_wrong = 0;
    idle_samples = 0;
    idle_wrong = 0;
    for (int n = 1; n <= last_end + SINGLE_IDLE_EDGES; n++) begin
      if (error_cycle[n] == 0 && single_low_at(n)) reset_expected++;
      if (error_cycle[n] != 0) begin
        error_samples++;
        if (single_sample_ready[n] !== (error_cycle[n] == 2) || single_sample_resp[n] !== 1'b1) error_wrong++;
      end else if (single_sample_resetn[n] === 1'b0) begin
        reset_samples++;
        if (single_sample_ready[n] !== 1'b1 || single_sample_resp[n] !== 1'b0) reset_wrong++;
      end else if (n > last_end) begin
        idle_samples++;
        if (single_sample_ready[n] !== 1'b1 || single_sample_resp[n] !== 1'b0) idle_wrong++;
      end
    end
    check(error_samples > 0 && error_wrong == 0,
          $sformatf("%s: ahb_hreadyout 0 then 1 with ahb_hresp 1 in every ERROR (%0d of %0d samples wrong)", name,
                    error_wrong, error_samples));
    // Refusals back to back can fill a reset
    if (reset_expected > 0 || reset_samples > 0) begin
      check(reset_samples == reset_expected && reset_wrong == 0,
            $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 at every other edge with hresetn low (%0d of %0d wrong, %0d expected)",
                      name, reset_wrong, reset_samples, reset_expected));
    end
    check(idle_samples == SINGLE_IDLE_EDGES && idle_wrong == 0,
          $sformatf("%s: zero-wait OKAY on every IDLE after the reset (%0d of %0d wrong)", name, idle_wrong,
                    idle_samples));

    // Every written register holds its last performed write, or 0
    for (int k = 0; k < count; k++) begin
      bit listed;
      listed = 1'b0;
      foreach (written[w]) if (written[w] == ahb_seq_addr[k]) listed = 1'b1;
      if (ahb_seq_write[k] && !listed) written.push_back(ahb_seq_addr[k]);
    end
    foreach (written[w]) begin
      ahb_seq_addr[w] = written[w];
      ahb_seq_write[w] = 1'b0;
    end
    ahb_sequence(written.size());
    foreach (written[w]) begin
      check(ahb_seq_rdata[w] === single_model[written[w][5:2]] && !ahb_seq_error[w],
            $sformatf("%s: 0x%02h reads 0x%08h after the trial (expected 0x%08h, %s)", name, written[w],
                      ahb_seq_rdata[w], single_model[written[w][5:2]], ahb_seq_error[w] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic single_slave_block_reset();
    string name;

    // Address phase 12.5 ns after the last edge before the fall. The write
    // behind it is taken on the edge 0.2 ns before the rise.
    name = "block reset 30.8 to 47.7 ns, writes from edge 17";
    single_set_resets(30.8, 47.7);
    single_set(0, REG_CSCALE, 1'b1, 32'h0000_1A2B);
    single_set(1, REG_STEPS, 1'b1, 32'h0000_0033);
    single_set(2, REG_RAMP, 1'b1, 32'h0000_4C5D);
    single_set(3, REG_RAMP, 1'b0);
    single_set(4, REG_CSCALE, 1'b0);
    single_set(5, REG_STEPS, 1'b0);
    single_block_trial(name, 17, 6);

    // Address phase on the first edge 12.5 ns after the fall. Its ERROR ends
    // on the first edge after the rise, which takes the read behind it.
    name = "block reset 30.8 to 47.7 ns, writes from edge 18";
    single_set_resets(30.8, 47.7);
    single_set(0, REG_STEPS, 1'b1, 32'h0000_2B3C);
    single_set(1, REG_ID, 1'b0);
    single_set(2, REG_CSCALE, 1'b1, 32'h0000_0F0E);
    single_set(3, REG_CSCALE, 1'b0);
    single_set(4, REG_STEPS, 1'b0);
    single_block_trial(name, 18, 5);

    name = "block reset 21.9 to 36.6 ns, three refusals";
    single_set_resets(21.9, 36.6);
    single_set(0, REG_STEPS, 1'b1, 32'h0000_3C4D);
    single_set(1, REG_CSCALE, 1'b1, 32'h0000_5E6F);
    single_set(2, REG_CSCALE, 1'b0);
    single_set(3, REG_DT, 1'b1, 32'h0000_0123);
    single_set(4, REG_DT, 1'b0);
    single_set(5, REG_STEPS, 1'b0);
    single_set(6, REG_CSCALE, 1'b0);
    single_block_trial(name, 10, 7);

    name = "block reset 26.2 to 37.9 ns, from the first edge of the reset";
    single_set_resets(26.2, 37.9);
    single_set(0, REG_ID, 1'b0);
    single_set(1, REG_CSCALE, 1'b1, 32'h0000_6A7B);
    single_set(2, REG_STEPS, 1'b1, 32'h0000_7B8C);
    single_set(3, REG_ID, 1'b0);
    single_set(4, REG_CSCALE, 1'b0);
    single_set(5, REG_STEPS, 1'b0);
    single_block_trial(name, 11, 6);

    // A write held from the second edge after the rise is cut in its wait by
    // a new fall, and its repeat meets hresetn low
    name = "block resets 30.8 to 47.7 and 53.3 to 61.2 ns, held write cut";
    single_set_resets(30.8, 47.7, 53.3, 61.2);
    single_set(0, REG_STEPS, 1'b1, 32'h0000_1111);
    single_set(1, REG_CSCALE, 1'b1, 32'h0000_2222);
    single_set(2, REG_RAMP, 1'b1, 32'h0000_3333);
    single_set(3, REG_RAMP, 1'b1, 32'h0000_3333);
    single_set(4, REG_ID, 1'b0);
    single_set(5, REG_RAMP, 1'b0);
    single_set(6, REG_CSCALE, 1'b0);
    single_set(7, REG_STEPS, 1'b0);
    single_block_trial(name, 17, 8);

    // A write held from the first edge after the rise, cut in its second wait
    name = "block resets 20.8 to 29.1 and 33.5 to 41.3 ns, held write cut";
    single_set_resets(20.8, 29.1, 33.5, 41.3);
    single_set(0, REG_CSCALE, 1'b1, 32'h0000_4444);
    single_set(1, REG_STEPS, 1'b1, 32'h0000_5555);
    single_set(2, REG_ID, 1'b0);
    single_set(3, REG_DT, 1'b1, 32'h0000_0666);
    single_set(4, REG_DT, 1'b0);
    single_set(5, REG_STEPS, 1'b0);
    single_set(6, REG_CSCALE, 1'b0);
    single_block_trial(name, 10, 7);
  endtask

  // hresetn and the port's outputs at a time after the reference edge of
  // the next trial
  logic [2:0] single_probe_value;

  task automatic single_probe(real offset);
    single_probe_value = 'x;
    wait (single_trial_watch);
    #(single_trial_zero + offset - $realtime);
    single_probe_value = {hresetn, ahb_hreadyout, ahb_hresp};
  endtask

  // Data phases that a reset of the block alone meets, with the master
  // running: an ERROR in its first or second cycle, a held write or read in
  // its last cycle, and unmapped offsets refused or held
  task automatic single_slave_block_reset_cut();
    string name;

    // ERROR of the read of 0x68 in its first cycle at the fall
    name = "block reset 28.0 to 38.6 ns, unmapped read in the first ERROR cycle";
    single_set_resets(28.0, 38.6);
    single_set(0, REG_CSCALE, 1'b1, 32'h0000_1A1A);
    single_set(1, SINGLE_UNMAPPED, 1'b0);
    single_set(2, REG_STEPS, 1'b1, 32'h0000_2B2B);
    single_set(3, SINGLE_UNMAPPED, 1'b0);
    single_set(4, SINGLE_UNMAPPED, 1'b0);
    single_set(5, REG_STEPS, 1'b1, 32'h0000_3C3C);
    single_set(6, REG_STEPS, 1'b0);
    single_set(7, REG_CSCALE, 1'b0);
    single_block_trial(name, 10, 8);

    // The same read with the fall in its second cycle
    name = "block reset 30.6 to 41.1 ns, unmapped read in the second ERROR cycle";
    single_set_resets(30.6, 41.1);
    single_set(0, REG_DT, 1'b1, 32'h0000_0D0D);
    single_set(1, SINGLE_UNMAPPED, 1'b0);
    single_set(2, REG_DT, 1'b1, 32'h0000_0E0E);
    single_set(3, REG_ID, 1'b0);
    single_set(4, REG_RAMP, 1'b1, 32'h0000_0F0F);
    single_set(5, REG_RAMP, 1'b0);
    single_set(6, REG_DT, 1'b0);
    single_block_trial(name, 10, 7);

    // A write held from the first edge after the rise at 29.1 ns. After
    // edge 14 it is no longer held and waits only for edge 15, and the new
    // fall comes in that cycle.
    name = "block resets 20.8 to 29.1 and 35.6 to 43.4 ns, held write in its last cycle";
    single_set_resets(20.8, 29.1, 35.6, 43.4);
    single_set(0, REG_ID, 1'b0);
    single_set(1, REG_DT, 1'b1, 32'h0000_0777);
    single_set(2, REG_DT, 1'b0);
    single_set(3, REG_DT, 1'b1, 32'h0000_0888);
    single_set(4, REG_DT, 1'b1, 32'h0000_0999);
    single_set(5, REG_DT, 1'b0);
    single_set(6, REG_STEPS, 1'b0);
    fork
      single_probe(35.4);
      single_block_trial(name, 10, 7);
    join
    check(single_probe_value === 3'b110,
          $sformatf("%s: the held write's last cycle has begun before the fall (hresetn, ahb_hreadyout, ahb_hresp %b at 35.4 ns)",
                    name, single_probe_value));

    // A read of ID held from the second edge after the rise, the same way
    name = "block resets 20.8 to 29.1 and 36.1 to 45.3 ns, held read in its last cycle";
    single_set_resets(20.8, 29.1, 36.1, 45.3);
    single_set(0, REG_STEPS, 1'b1, 32'h0000_4D4D);
    single_set(1, REG_ID, 1'b0);
    single_set(2, REG_STEPS, 1'b1, 32'h0000_5E5E);
    single_set(3, REG_ID, 1'b0);
    single_set(4, REG_STEPS, 1'b1, 32'h0000_6F6F);
    single_set(5, REG_STEPS, 1'b0);
    fork
      single_probe(35.9);
      single_block_trial(name, 11, 6);
    join
    check(single_probe_value === 3'b110,
          $sformatf("%s: the held read's last cycle has begun before the fall (hresetn, ahb_hreadyout, ahb_hresp %b at 35.9 ns)",
                    name, single_probe_value));
  endtask

  // A bus reset cuts a write held after an earlier rise of hresetn. A first
  // bus reset rises 0.5 ns after edge R, the write of STEPS is taken on edge
  // R + taken_edge, and the bus reset falls 0.5 ns after edge R + 2, while
  // the write waits. The master is reset with it and drives IDLE. With
  // stop_clock, hclk stops after the fall for 20 ns and hresetn rises after
  // the second edge once it runs again.
  task automatic single_held_cut_trial(string name, int taken_edge, bit stop_clock);
    longint fall_cycle;
    int reset_edges;
    int stopped_samples;
    int stopped_wrong;
    logic [31:0] value;

    // First bus reset
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_STEPS;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;

    // Write taken on edge R + taken_edge
    if (taken_edge == 2) @(posedge hclk);
    @(negedge hclk);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(hclk_sample);
    if (ahb_hreadyout !== 1'b1) check(0, $sformatf("%s: address phase taken on edge %0d", name, taken_edge));
    @(posedge hclk);
    #0.1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = SINGLE_WRITE_DATA;
    if (taken_edge == 1) begin
      @(posedge hclk);
      #0.1;
    end

    // Bus reset 0.5 ns after edge R + 2
    #0.4;
    check(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0,
          $sformatf("%s: the write waits with ahb_hreadyout low before the fall (%b, %b)", name, ahb_hreadyout,
                    ahb_hresp));
    hresetn = 1'b0;
    fall_cycle = fabric_cycle;
    single_watch_start();
    #0.05;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 as hresetn falls (%b, %b)", name, ahb_hreadyout,
                    ahb_hresp));

    // The master's HWDATA changes only after the first edge in reset, because
    // the bench's rule check still expects the waiting write's data up to it
    if (stop_clock) begin
      hclk_running = 1'b0;
      stopped_samples = 0;
      stopped_wrong = 0;
      repeat (20) begin
        #1.0;
        stopped_samples++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) stopped_wrong++;
      end
      check(stopped_wrong == 0 && fabric_cycle == fall_cycle,
            $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 while hclk is stopped (%0d of %0d samples wrong, %0d edges)",
                      name, stopped_wrong, stopped_samples, fabric_cycle - fall_cycle));
      hclk_running = 1'b1;
      @(posedge hclk);
      single_wdata_running = 1'b1;
      @(posedge hclk);
    end else begin
      @(posedge hclk);
      single_wdata_running = 1'b1;
      repeat (3) @(posedge hclk);
    end
    #0.5;
    hresetn = 1'b1;
    reset_edges = int'(fabric_cycle - fall_cycle);

    single_idle_after_reset();
    single_check_edges(name, reset_edges);

    ahb_seq_addr[0] = REG_STEPS;
    ahb_seq_write[0] = 1'b0;
    ahb_sequence(1);
    value = ahb_seq_rdata[0];
    check(value === 32'h0 && !ahb_seq_error[0],
          $sformatf("%s: the write has no effect (STEPS reads 0x%08h, %s)", name, value,
                    ahb_seq_error[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic single_slave_bus_reset_held();
    single_held_cut_trial("bus reset cuts the write held from edge 1 after a rise", 1, 1'b0);
    single_held_cut_trial("bus reset cuts the write held from edge 2 after a rise", 2, 1'b0);
    single_held_cut_trial("bus reset with hclk stopped cuts the write held from edge 1 after a rise", 1, 1'b1);
    single_held_cut_trial("bus reset with hclk stopped cuts the write held from edge 2 after a rise", 2, 1'b1);
  endtask

  task automatic test_single_slave_resets(string only);
    part_run = "resets";
    if (part_begin(only, "single_slave_bus_reset_write")) begin
      single_slave_bus_reset_write();
      part_end("single_slave_bus_reset_write");
    end
    if (part_begin(only, "single_slave_bus_reset_unmapped")) begin
      single_slave_bus_reset_unmapped();
      part_end("single_slave_bus_reset_unmapped");
    end
    if (part_begin(only, "single_slave_block_reset")) begin
      single_slave_block_reset();
      part_end("single_slave_block_reset");
    end
    if (part_begin(only, "single_slave_block_reset_cut")) begin
      single_slave_block_reset_cut();
      part_end("single_slave_block_reset_cut");
    end
    if (part_begin(only, "single_slave_bus_reset_held")) begin
      single_slave_bus_reset_held();
      part_end("single_slave_bus_reset_held");
    end
  endtask
