  // AHB-Lite bus with a default slave and one other slave, for the bus parts

  localparam int SLAVE_DEFAULT = 0;
  localparam int SLAVE_ENGINE = 1;
  localparam int SLAVE_OTHER = 2;

  // The engine decodes 0x000 to 0x0FF and the other slave 0x100 to 0x1FF
  localparam logic [11:0] BUS_OTHER_ADDR = 12'h104;
  localparam logic [11:0] BUS_PARK_ADDR = 12'h140;
  localparam logic [31:0] BUS_OTHER_DATA = 32'hA5A5_0104;
  localparam logic [11:0] BUS_UNMAPPED = 12'h040;
  localparam real BUS_OUTPUT_DELAY = 0.1;
  localparam int BUS_MAX = 64;

  function automatic int bus_decode(logic [11:0] addr);
    if (addr[11:8] == 4'h0) return SLAVE_ENGINE;
    if (addr[11:8] == 4'h1) return SLAVE_OTHER;
    return SLAVE_DEFAULT;
  endfunction

  // Reset of the bus: hresetn (bus-wide) or held high (the engine alone).
  // bus_master_early lets the master out of its reset one edge ahead of the
  // slaves, so that it can drive a NONSEQ in the cycle in which hresetn rises.
  bit bus_shared_reset = 1'b0;
  bit bus_master_early = 1'b0;
  logic bus_resetn;
  logic bus_master_resetn;

  assign bus_resetn = bus_shared_reset ? hresetn : 1'b1;
  assign bus_master_resetn = bus_resetn | bus_master_early;

  // Transfers of the master and what each got
  logic [11:0] bus_addr [BUS_MAX];
  bit          bus_write [BUS_MAX];
  logic [31:0] bus_wdata [BUS_MAX];
  logic [31:0] bus_rdata [BUS_MAX];
  bit          bus_error [BUS_MAX];
  int          bus_waits [BUS_MAX];
  bit          bus_first_hresp [BUS_MAX];
  bit          bus_taken_in_reset [BUS_MAX];
  longint      bus_address_edge [BUS_MAX];
  longint      bus_end_edge [BUS_MAX];
  int bus_count = 0;
  int bus_release = 0;
  int bus_refusals = 0;

  // Master registers
  int bus_next = 0;
  int bus_address_index = -1;
  int bus_data_index = -1;
  logic [11:0] bus_master_addr = BUS_PARK_ADDR;
  logic [1:0]  bus_master_trans = 2'b00;
  bit          bus_master_write = 1'b0;
  logic [31:0] bus_master_wdata = '0;

  // Multiplexor select of the data phase, and the other slave's wait count
  int bus_select = SLAVE_DEFAULT;
  int bus_other_waits = 0;
  int bus_other_left = 0;

  logic        bus_hresp;
  logic [31:0] bus_hrdata;

  assign bus_hready = (bus_select == SLAVE_ENGINE) ? ahb_hreadyout :
                      (bus_select == SLAVE_OTHER) ? (bus_other_left == 0) : 1'b1;
  assign bus_hresp = (bus_select == SLAVE_ENGINE) ? ahb_hresp : 1'b0;
  assign bus_hrdata = (bus_select == SLAVE_ENGINE) ? ahb_hrdata :
                      (bus_select == SLAVE_OTHER) ? BUS_OTHER_DATA : 32'h0;

  // Number of the last hclk edge, valid from BUS_OUTPUT_DELAY after it
  longint bus_edge = 0;
  event bus_tick;

  // Every register of the bus samples at the edge and its output changes
  // BUS_OUTPUT_DELAY later, as a flop's would. The engine's own flops sample
  // the same edge, so the bench never races them.
  always @(posedge hclk) begin
    bit ready;
    int select;
    int other_left;
    int address_index;
    int data_index;
    int next;
    logic [11:0] addr;
    logic [1:0] trans;
    bit write;
    logic [31:0] wdata;
    if (bus_active) begin
      ready = (bus_hready === 1'b1);
      select = bus_select;
      other_left = bus_other_left;
      address_index = bus_address_index;
      data_index = bus_data_index;
      next = bus_next;
      addr = bus_master_addr;
      trans = bus_master_trans;
      write = bus_master_write;
      wdata = bus_master_wdata;

      // Multiplexor and other slave
      if (bus_resetn !== 1'b1) begin
        select = SLAVE_DEFAULT;
        other_left = 0;
      end else if (ready) begin
        select = bus_decode(bus_master_addr);
        other_left = (select == SLAVE_OTHER && bus_master_trans[1]) ? bus_other_waits : 0;
      end else if (other_left > 0) begin
        other_left--;
      end

      // Master
      if (bus_master_resetn !== 1'b1) begin
        address_index = -1;
        data_index = -1;
        addr = BUS_PARK_ADDR;
        trans = 2'b00;
        write = 1'b0;
        wdata = '0;
      end else if (ready) begin
        if (data_index >= 0) begin
          bus_rdata[data_index] = bus_hrdata;
          bus_error[data_index] = (bus_hresp === 1'b1);
          bus_end_edge[data_index] = bus_edge + 1;
        end
        data_index = address_index;
        if (address_index >= 0) begin
          bus_address_edge[address_index] = bus_edge + 1;
          bus_taken_in_reset[address_index] = (hresetn === 1'b0);
          if (hresetn === 1'b0 && bus_decode(bus_addr[address_index]) == SLAVE_ENGINE) bus_refusals++;
        end
        if (next < bus_release && next < bus_count) begin
          address_index = next;
          next++;
          addr = bus_addr[address_index];
          trans = 2'b10;
          write = bus_write[address_index];
        end else begin
          address_index = -1;
          addr = BUS_PARK_ADDR;
          trans = 2'b00;
          write = 1'b0;
        end
        wdata = (data_index >= 0 && bus_write[data_index]) ? bus_wdata[data_index] : '0;
      end else if (data_index >= 0) begin
        if (bus_waits[data_index] == 0) bus_first_hresp[data_index] = (bus_hresp === 1'b1);
        bus_waits[data_index]++;
      end

      #(BUS_OUTPUT_DELAY);
      bus_edge++;
      bus_select = select;
      bus_other_left = other_left;
      bus_address_index = address_index;
      bus_data_index = data_index;
      bus_next = next;
      bus_master_addr = addr;
      bus_master_trans = trans;
      bus_master_write = write;
      bus_master_wdata = wdata;
      ahb_hsel = (bus_decode(addr) == SLAVE_ENGINE);
      ahb_haddr = addr[7:0];
      ahb_htrans = trans;
      ahb_hwrite = write;
      ahb_hwdata = wdata;
      -> bus_tick;
    end
  end

  // Both resets assert at once
  always @(negedge bus_resetn) begin
    if (bus_active) begin
      bus_select = SLAVE_DEFAULT;
      bus_other_left = 0;
    end
  end

  always @(negedge bus_master_resetn) begin
    if (bus_active) begin
      bus_address_index = -1;
      bus_data_index = -1;
      bus_master_addr = BUS_PARK_ADDR;
      bus_master_trans = 2'b00;
      bus_master_write = 1'b0;
      bus_master_wdata = '0;
      ahb_hsel = 1'b0;
      ahb_haddr = BUS_PARK_ADDR[7:0];
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = '0;
    end
  end

  // Protocol of the engine's port on this bus. A slave drives HREADYOUT high
  // and HRESP low throughout a reset, except in the ERROR that refuses a
  // transfer taken while hresetn is low, and ERROR takes two cycles.
  int bus_reset_samples = 0;
  int bus_reset_wrong = 0;
  int bus_refusal_samples = 0;
  int bus_errors = 0;
  int bus_error_wrong = 0;
  int bus_refusal_errors = 0;
  bit bus_error_first = 1'b0;

  function automatic bit bus_engine_data_phase();
    return bus_data_index >= 0 && bus_decode(bus_addr[bus_data_index]) == SLAVE_ENGINE;
  endfunction

  always @(hclk_sample) begin
    bit engine_phase;
    bit refusal_phase;
    if (bus_active) begin
      engine_phase = bus_engine_data_phase();
      refusal_phase = engine_phase && bus_taken_in_reset[bus_data_index];
      if (hresetn === 1'b0) begin
        if (refusal_phase) begin
          bus_refusal_samples++;
        end else begin
          bus_reset_samples++;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) bus_reset_wrong++;
        end
      end
      if (engine_phase && ahb_hresp === 1'b1) begin
        if (ahb_hreadyout !== 1'b1) begin
          if (bus_error_first) bus_error_wrong++;
          bus_error_first = 1'b1;
        end else begin
          if (!bus_error_first) begin
            bus_error_wrong++;
          end else begin
            bus_errors++;
            if (refusal_phase) bus_refusal_errors++;
          end
          bus_error_first = 1'b0;
        end
      end else begin
        if (bus_error_first) bus_error_wrong++;
        bus_error_first = 1'b0;
      end
    end
  end

  task automatic bus_attach(bit shared);
    @(negedge hclk);
    bus_shared_reset = shared;
    bus_master_early = 1'b0;
    bus_count = 0;
    bus_release = 0;
    bus_next = 0;
    bus_address_index = -1;
    bus_data_index = -1;
    bus_master_addr = BUS_PARK_ADDR;
    bus_master_trans = 2'b00;
    bus_master_write = 1'b0;
    bus_master_wdata = '0;
    bus_select = SLAVE_DEFAULT;
    bus_other_waits = 0;
    bus_other_left = 0;
    bus_refusals = 0;
    bus_reset_samples = 0;
    bus_reset_wrong = 0;
    bus_refusal_samples = 0;
    bus_errors = 0;
    bus_error_wrong = 0;
    bus_refusal_errors = 0;
    bus_error_first = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = BUS_PARK_ADDR[7:0];
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    bus_active = 1'b1;
  endtask

  task automatic bus_detach();
    int waited;
    waited = 0;
    while ((bus_next < bus_release || bus_address_index >= 0 || bus_data_index >= 0) && waited < 100) begin
      @(bus_tick);
      waited++;
    end
    @(negedge hclk);
    bus_active = 1'b0;
    bus_shared_reset = 1'b0;
    bus_master_early = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  endtask

  // Queue a transfer; the master issues it once bus_release passes it
  function automatic int bus_add(logic [11:0] addr, bit write, logic [31:0] data = '0);
    int index;
    index = bus_count;
    bus_addr[index] = addr;
    bus_write[index] = write;
    bus_wdata[index] = data;
    bus_rdata[index] = 'x;
    bus_error[index] = 1'b0;
    bus_waits[index] = 0;
    bus_first_hresp[index] = 1'b0;
    bus_taken_in_reset[index] = 1'b0;
    bus_address_edge[index] = -1;
    bus_end_edge[index] = -1;
    bus_count++;
    return index;
  endfunction

  task automatic bus_wait_edge(longint edge_number);
    while (bus_edge < edge_number) @(bus_tick);
  endtask

  task automatic bus_wait_end(int index, int limit, string name);
    int waited;
    waited = 0;
    while (bus_end_edge[index] < 0 && waited < limit) begin
      @(bus_tick);
      waited++;
    end
    if (bus_end_edge[index] < 0) check(0, $sformatf("%s: data phase ends within %0d fabric cycles", name, limit));
  endtask

  // One transfer issued and finished with both resets high
  task automatic bus_access(logic [11:0] addr, bit write, logic [31:0] data, output int index);
    index = bus_add(addr, write, data);
    bus_release = bus_count;
    bus_wait_end(index, 50, $sformatf("access to 0x%03h", addr));
  endtask

  function automatic string bus_response(int index);
    return bus_error[index] ? "ERROR" : "OKAY";
  endfunction

  // The transfer ends OKAY by the fourth edge after hresetn rises. Edges are
  // counted from rise_edge, the last edge before hresetn rose.
  function automatic void bus_check_end(string name, int index, longint rise_edge);
    check(bus_end_edge[index] >= 0 && bus_end_edge[index] <= rise_edge + 4 && !bus_error[index],
          $sformatf("%s: data phase ends OKAY by the fourth edge after hresetn rises (%s on edge %0d, address phase on edge %0d)",
                    name, bus_response(index), bus_end_edge[index] - rise_edge, bus_address_edge[index] - rise_edge));
  endfunction

  // A data phase that meets hresetn low at an edge ends on that edge, here
  // end_edge, with OKAY. A write then changes nothing, so its register reads
  // the reset value 0, and a read's data are not valid.
  task automatic bus_check_cut(string name, int index, longint end_edge);
    int back;
    check(bus_end_edge[index] == end_edge && !bus_error[index],
          $sformatf("%s: data phase ends OKAY on edge %0d, in reset (%s on edge %0d)", name, end_edge,
                    bus_response(index), bus_end_edge[index]));
    if (bus_write[index]) begin
      bus_access(bus_addr[index], 1'b0, '0, back);
      check(bus_rdata[back] === 32'h0 && !bus_error[back],
            $sformatf("%s: the write has no effect (0x%02h reads 0x%08h, written 0x%08h)", name,
                      bus_addr[index][7:0], bus_rdata[back], bus_wdata[index]));
    end
  endtask

  task automatic bus_check_effect(string name, int index);
    int back;
    if (bus_write[index]) begin
      bus_access(bus_addr[index], 1'b0, '0, back);
      check(bus_rdata[back] === bus_wdata[index] && !bus_error[back],
            $sformatf("%s: the write takes effect (0x%02h reads 0x%08h, written 0x%08h)", name,
                      bus_addr[index][7:0], bus_rdata[back], bus_wdata[index]));
    end else begin
      check(bus_rdata[index] === ENGINE_ID,
            $sformatf("%s: the read returns ID (0x%08h)", name, bus_rdata[index]));
    end
  endtask

  // Scenario that a case sets up on the bus, reported only when it is not met
  function automatic void bus_expect(bit met, string what);
    if (!met) check(0, what);
  endfunction

  // Unmapped access, so that the ERROR form is seen in every bus part, then
  // the checks of the port's protocol
  task automatic bus_protocol_checks(string part);
    int index;
    bus_access(BUS_UNMAPPED, 1'b0, '0, index);
    check(bus_error[index] && bus_waits[index] == 1,
          $sformatf("%s: unmapped read answers ERROR after one wait (%0d waits)", part, bus_waits[index]));
    check(bus_reset_samples > 0 && bus_reset_wrong == 0,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 at every edge with hresetn low outside the refusals (%0d of %0d samples wrong, %0d refusal samples left out)",
                    part, bus_reset_wrong, bus_reset_samples, bus_refusal_samples));
    check(bus_errors > 0 && bus_error_wrong == 0 && bus_refusal_errors == bus_refusals,
          $sformatf("%s: ERROR responses in their two-cycle form (%0d seen, %0d wrong, %0d of %0d refusals among them)",
                    part, bus_errors, bus_error_wrong, bus_refusal_errors, bus_refusals));
  endtask

  // Bus-wide reset released just after edge 0. With early set the master is
  // out of reset at edge 0 and the address phase is taken on edge 1, else the
  // master drives IDLE on the other slave up to edge 1 and it is taken on edge 2.
  task automatic bus_reset_case(string name, bit write, bit early, logic [31:0] value);
    longint zero;
    int index;

    hresetn = 1'b0;
    repeat (4) @(bus_tick);
    index = bus_add(write ? {4'h0, REG_STEPS} : {4'h0, REG_ID}, write, value);
    zero = bus_edge + 2;
    bus_wait_edge(zero - 1);
    if (early) begin
      bus_master_early = 1'b1;
      bus_release = bus_count;
    end
    bus_wait_edge(zero);
    hresetn = 1'b1;
    bus_release = bus_count;
    bus_wait_end(index, 30, name);
    bus_master_early = 1'b0;
    bus_expect(bus_address_edge[index] == zero + (early ? 1 : 2),
               $sformatf("%s: address phase taken on edge %0d after edge 0", name, bus_address_edge[index] - zero));
    note($sformatf("%s: address phase on edge %0d, data phase ended on edge %0d with %s", name,
                   bus_address_edge[index] - zero, bus_end_edge[index] - zero, bus_response(index)));
    bus_check_end(name, index, zero);
    bus_check_effect(name, index);
  endtask

  task automatic test_bus_reset_address_phase();
    bring_up();
    bus_attach(1'b1);
    bus_reset_case("bus reset, write of STEPS taken on edge 2", 1'b1, 1'b0, 32'h0000_1357);
    bus_reset_case("bus reset, write of STEPS taken on edge 1", 1'b1, 1'b1, 32'h0000_2468);
    bus_reset_case("bus reset, read of ID taken on edge 2", 1'b0, 1'b0, '0);
    bus_reset_case("bus reset, read of ID taken on edge 1", 1'b0, 1'b1, '0);
    bus_protocol_checks("bus_reset_address_phase");
    bus_detach();
  endtask

  // hresetn alone, with the bus running. The other slave holds its data phase
  // for BUS_RUNNING_WAITS edges while the engine's first transfer (first),
  // queued behind it (other), waits in its address phase. hresetn falls just
  // after edge F and stays low for hold ns, and the other slave's HREADYOUT
  // rises after edge F (taken_edge 1) or F + 1 (taken_edge 2), so the bus
  // takes the engine's address phase on that edge of the reset. rise_edge is
  // the last edge before hresetn rises.
  localparam int BUS_RUNNING_WAITS = 6;

  task automatic bus_running_reset(string name, int other, int first, int taken_edge, real hold,
                                   output longint fall, output longint rise_edge);
    longint start;
    longint ready_rise;

    bus_other_waits = BUS_RUNNING_WAITS;
    @(bus_tick);
    bus_release = bus_count;
    start = bus_edge + 1;
    ready_rise = start + 1 + BUS_RUNNING_WAITS;
    fall = ready_rise - (taken_edge - 1);
    bus_wait_edge(fall - 1);
    #(HCLK_PERIOD - BUS_OUTPUT_DELAY + 0.05);
    hresetn = 1'b0;
    #(hold);
    hresetn = 1'b1;
    rise_edge = bus_edge;
    bus_wait_end(bus_count - 1, 40, name);
    bus_expect(bus_address_edge[other] == start + 1 && bus_end_edge[other] == ready_rise + 1 &&
               bus_address_edge[first] == fall + taken_edge,
               $sformatf("%s: other slave's data phase ends and the engine's address phase is taken on edge %0d of the reset",
                         name, bus_address_edge[first] - fall));
    for (int index = first; index < bus_count; index++) begin
      note($sformatf("%s: hresetn low from edge %0d + 0.05 ns for %0.1f ns, 0x%03h address phase on edge %0d, data phase ended on edge %0d with %s",
                     name, fall, hold, bus_addr[index], bus_address_edge[index], bus_end_edge[index],
                     bus_response(index)));
    end
    bus_other_waits = 0;
  endtask

  // A transfer taken while hresetn is low gets the two-cycle ERROR, ending on
  // the second edge after its address phase, and has no effect. With
  // read_back a refused write's register is read afterwards and must hold
  // its reset value 0. An OKAY would be allowed only once the register file
  // is out of reset and with the transfer performed, so the message says
  // where a wrong OKAY ended.
  task automatic bus_check_refused(string name, int index, longint rise_edge, bit read_back);
    int back;
    logic [31:0] after;
    longint end_edge;
    string seen;

    after = 'x;
    if (read_back && bus_write[index]) begin
      bus_access(bus_addr[index], 1'b0, '0, back);
      after = bus_rdata[back];
    end
    end_edge = bus_end_edge[index];
    if (end_edge < 0) seen = "no end";
    else if (bus_error[index]) seen = $sformatf("ERROR after %0d waits, HRESP %b in the first", bus_waits[index],
                                                bus_first_hresp[index]);
    else if (end_edge <= rise_edge) seen = "OKAY with hresetn low";
    else if (end_edge <= rise_edge + 2) seen = "OKAY with the register file in reset";
    else if (!bus_write[index]) seen = $sformatf("OKAY after the reset, read data 0x%08h", bus_rdata[index]);
    else if (!read_back) seen = "OKAY after the reset";
    else if (after === bus_wdata[index]) seen = "OKAY after the reset, the write performed";
    else seen = "OKAY after the reset, the write not performed";
    check(bus_error[index] && bus_waits[index] == 1 && bus_first_hresp[index] &&
          end_edge == bus_address_edge[index] + 2,
          $sformatf("%s: two-cycle ERROR ending on the second edge after the address phase (%s, on edge %0d after it)",
                    name, seen, end_edge - bus_address_edge[index]));
    if (read_back && bus_write[index]) begin
      check(after === 32'h0 && !bus_error[back],
            $sformatf("%s: the refused write has no effect (0x%02h reads 0x%08h after the reset, written 0x%08h)",
                      name, bus_addr[index][7:0], after, bus_wdata[index]));
    end
  endtask

  // A transfer taken on the first or second edge after hresetn rises is held
  // and ends OKAY on the fourth edge after the rise
  function automatic void bus_check_held(string name, int index, longint rise_edge);
    check(bus_end_edge[index] == rise_edge + 4 && !bus_error[index],
          $sformatf("%s: taken on edge %0d after hresetn rises, held and ended OKAY on the fourth (%s on edge %0d)",
                    name, bus_address_edge[index] - rise_edge, bus_response(index), bus_end_edge[index] - rise_edge));
  endfunction

  task automatic bus_running_case(string name, bit write, int taken_edge, logic [31:0] value);
    longint fall;
    longint rise_edge;
    int other;
    int index;

    other = bus_add(BUS_OTHER_ADDR, 1'b0);
    index = bus_add(write ? {4'h0, REG_CSCALE} : {4'h0, REG_ID}, write, value);
    bus_running_reset(name, other, index, taken_edge, 6.0, fall, rise_edge);
    bus_check_refused(name, index, rise_edge, 1'b1);
  endtask

  // The master repeats the refused write at once, and its address phase,
  // taken on the edge that ends the first ERROR, still meets hresetn low. The
  // read of ID queued behind is taken on the first or second edge after the
  // rise, so it is held and returns ID.
  task automatic bus_running_back_to_back(string name, int taken_edge, logic [31:0] value);
    longint fall;
    longint rise_edge;
    int other;
    int write;
    int again;
    int read;

    other = bus_add(BUS_OTHER_ADDR, 1'b0);
    write = bus_add({4'h0, REG_CSCALE}, 1'b1, value);
    again = bus_add({4'h0, REG_CSCALE}, 1'b1, value);
    read = bus_add({4'h0, REG_ID}, 1'b0);
    bus_running_reset(name, other, write, taken_edge, 11.0, fall, rise_edge);
    bus_expect(bus_address_edge[again] == fall + taken_edge + 2 && rise_edge == fall + 4,
               $sformatf("%s: the repeat taken on edge %0d of the reset, hresetn rising after edge 4",
                         name, bus_address_edge[again] - fall));
    bus_check_refused($sformatf("%s, first write", name), write, rise_edge, 1'b0);
    bus_check_refused($sformatf("%s, repeat", name), again, rise_edge, 1'b1);
    bus_check_held($sformatf("%s, read of ID behind", name), read, rise_edge);
    bus_check_effect($sformatf("%s, read of ID behind", name), read);
  endtask

  // The master repeats the refused write at once, and the repeat is taken on
  // the edge that ends the ERROR, the first or second after the rise, so it
  // is held and takes effect
  task automatic bus_running_repeat(string name, int taken_edge, logic [31:0] value);
    longint fall;
    longint rise_edge;
    int other;
    int write;
    int again;

    other = bus_add(BUS_OTHER_ADDR, 1'b0);
    write = bus_add({4'h0, REG_CSCALE}, 1'b1, value);
    again = bus_add({4'h0, REG_CSCALE}, 1'b1, value);
    bus_running_reset(name, other, write, taken_edge, 6.0, fall, rise_edge);
    bus_expect(rise_edge == fall + 2, $sformatf("%s: hresetn rises after edge 2 of the reset (edge %0d)", name,
                                                rise_edge - fall));
    bus_check_refused($sformatf("%s, first write", name), write, rise_edge, 1'b0);
    bus_check_held($sformatf("%s, repeat", name), again, rise_edge);
    bus_check_effect($sformatf("%s, repeat", name), again);
  endtask

  task automatic test_fabric_reset_bus_running();
    bring_up();
    bus_attach(1'b0);
    bus_running_case("engine reset alone, write of CSCALE taken on edge 1 of the reset", 1'b1, 1, 32'h0000_0A51);
    bus_running_case("engine reset alone, write of CSCALE taken on edge 2 of the reset", 1'b1, 2, 32'h0000_0B62);
    bus_running_case("engine reset alone, read of ID taken on edge 1 of the reset", 1'b0, 1, '0);
    bus_running_case("engine reset alone, read of ID taken on edge 2 of the reset", 1'b0, 2, '0);
    bus_running_back_to_back("engine reset alone, write of CSCALE on edge 1 repeated in reset", 1, 32'h0000_0C84);
    bus_running_back_to_back("engine reset alone, write of CSCALE on edge 2 repeated in reset", 2, 32'h0000_0D95);
    bus_running_repeat("engine reset alone, write of CSCALE on edge 1 repeated after the rise", 1, 32'h0000_0EA6);
    bus_running_repeat("engine reset alone, write of CSCALE on edge 2 repeated after the rise", 2, 32'h0000_0FB7);
    bus_protocol_checks("fabric_reset_bus_running");
    bus_detach();
  endtask

  // hresetn falls in the engine's own data phase: a write stalled behind the
  // START handshake, and a plain write between its address and data edges
  task automatic test_fabric_reset_data_phase();
    logic [255:0] payload;
    longint fall_edge;
    longint rise_edge;
    string name;
    int start_index;
    int index;
    int waited;

    bring_up();
    bus_attach(1'b0);

    // A coupling frame left open makes the core refuse the START, so that
    // the handshake runs without starting a run on an empty problem
    stream_beat(coupling_header(17), 1'b0);
    payload = '0;
    stream_beat(payload, 1'b0);

    name = "write stalled behind START";
    start_index = bus_add({4'h0, REG_CTRL}, 1'b1, 32'h1);
    index = bus_add({4'h0, REG_CSCALE}, 1'b1, 32'h0000_0C73);
    bus_release = bus_count;
    waited = 0;
    while (bus_waits[index] < 2 && waited < 40) begin
      @(bus_tick);
      waited++;
    end
    bus_expect(bus_waits[index] >= 2 && bus_end_edge[index] < 0,
               $sformatf("%s: CSCALE write waits in its data phase (%0d waits)", name, bus_waits[index]));
    #(HCLK_PERIOD * 0.3);
    fall_edge = bus_edge;
    hresetn = 1'b0;
    #(6.0);
    hresetn = 1'b1;
    rise_edge = bus_edge;
    bus_wait_end(index, 30, name);
    note($sformatf("%s: START ended with %s; hresetn fell after edge %0d and rose after edge %0d; CSCALE write waited %0d edges, ended on edge %0d with %s",
                   name, bus_response(start_index), fall_edge, rise_edge, bus_waits[index], bus_end_edge[index],
                   bus_response(index)));
    bus_check_cut(name, index, fall_edge + 1);
    for (int b = 1; b < 8; b++) stream_beat(payload, b == 7);

    name = "write cut between its address and data edges";
    index = bus_add({4'h0, REG_STEPS}, 1'b1, 32'h0000_0D84);
    bus_release = bus_count;
    waited = 0;
    while (bus_address_edge[index] < 0 && waited < 20) begin
      @(bus_tick);
      waited++;
    end
    bus_expect(bus_address_edge[index] == bus_edge, $sformatf("%s: address phase taken", name));
    #(HCLK_PERIOD * 0.3);
    fall_edge = bus_edge;
    hresetn = 1'b0;
    #(6.0);
    hresetn = 1'b1;
    rise_edge = bus_edge;
    bus_wait_end(index, 30, name);
    note($sformatf("%s: address edge %0d, hresetn fell after edge %0d and rose after edge %0d, data phase ended on edge %0d with %s",
                   name, bus_address_edge[index], fall_edge, rise_edge, bus_end_edge[index], bus_response(index)));
    bus_check_cut(name, index, fall_edge + 1);

    bus_protocol_checks("fabric_reset_data_phase");
    bus_detach();
  endtask

  // A bus reset that cuts a write held after an earlier rise of hresetn. The
  // write of STEPS is taken on edge 1 (early) or 2 after the rise, as in
  // bus_reset_case, and hresetn falls again 0.45 ns after that edge, in the
  // write's first wait. The master abandons the write, setting HWDATA to 0
  // at once, and the bus idles on the other slave after the reset. A fall in
  // a later wait would change HWDATA after a sample with HREADY low, which
  // the bench's rule check of the master reports.
  task automatic bus_held_cut_case(string name, bit early, logic [31:0] value);
    longint zero;
    longint fall_edge;
    int index;
    int back;
    int reset_wrong;
    int idle_wrong;
    logic [1:0] waiting;

    // First bus reset
    hresetn = 1'b0;
    repeat (4) @(bus_tick);
    index = bus_add({4'h0, REG_STEPS}, 1'b1, value);
    zero = bus_edge + 2;
    bus_wait_edge(zero - 1);
    if (early) begin
      bus_master_early = 1'b1;
      bus_release = bus_count;
    end
    bus_wait_edge(zero);
    hresetn = 1'b1;
    bus_release = bus_count;
    bus_master_early = 1'b0;

    // Second bus reset
    bus_wait_edge(zero + (early ? 1 : 2));
    #0.35;
    waiting = {ahb_hreadyout, ahb_hresp};
    fall_edge = bus_edge;
    hresetn = 1'b0;
    #0.05;
    check(bus_address_edge[index] == zero + (early ? 1 : 2) && bus_end_edge[index] < 0 && waiting == 2'b00,
          $sformatf("%s: the write taken on edge %0d after the rise waits with ahb_hreadyout low before the fall (%b, %b)",
                    name, bus_address_edge[index] - zero, waiting[1], waiting[0]));
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 as hresetn falls (%b, %b)", name, ahb_hreadyout,
                    ahb_hresp));
    reset_wrong = 0;
    repeat (4) begin
      @(hclk_sample);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) reset_wrong++;
    end
    check(reset_wrong == 0 && bus_edge == fall_edge + 3,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 at the 4 edges of the bus reset (%0d wrong)", name,
                    reset_wrong));
    @(bus_tick);
    hresetn = 1'b1;

    idle_wrong = 0;
    repeat (8) begin
      @(hclk_sample);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) idle_wrong++;
    end
    check(idle_wrong == 0 && bus_end_edge[index] < 0 && bus_next == bus_count,
          $sformatf("%s: ahb_hreadyout 1 and ahb_hresp 0 at the 8 idle edges after the reset (%0d wrong)", name,
                    idle_wrong));
    bus_access({4'h0, REG_STEPS}, 1'b0, '0, back);
    check(bus_rdata[back] === 32'h0 && !bus_error[back] && bus_waits[back] == 0,
          $sformatf("%s: the write has no effect (STEPS reads 0x%08h with %s after %0d waits)", name,
                    bus_rdata[back], bus_response(back), bus_waits[back]));
  endtask

  task automatic test_bus_reset_held_cut();
    bring_up();
    bus_attach(1'b1);
    bus_held_cut_case("bus reset cuts the write of STEPS held from edge 1", 1'b1, 32'h0000_3579);
    bus_held_cut_case("bus reset cuts the write of STEPS held from edge 2", 1'b0, 32'h0000_468A);
    bus_protocol_checks("bus_reset_held_cut");
    bus_detach();
  endtask

  task automatic test_bus_resets(string only);
    part_run = "resets";
    run_irq = 1'b0;
    if (part_begin(only, "bus_reset_address_phase")) begin
      test_bus_reset_address_phase();
      part_end("bus_reset_address_phase");
    end
    if (part_begin(only, "fabric_reset_bus_running")) begin
      test_fabric_reset_bus_running();
      part_end("fabric_reset_bus_running");
    end
    if (part_begin(only, "fabric_reset_data_phase")) begin
      test_fabric_reset_data_phase();
      part_end("fabric_reset_data_phase");
    end
    if (part_begin(only, "bus_reset_held_cut")) begin
      test_bus_reset_held_cut();
      part_end("bus_reset_held_cut");
    end
  endtask
