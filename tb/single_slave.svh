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
  endtask
