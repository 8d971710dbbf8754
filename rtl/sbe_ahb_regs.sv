// AHB-Lite register file on the fabric clock.
// The address phase is registered, and read data is selected from the raw
// address and registered, so that every output leaves from a flop. A write
// waits in its data phase while a start or clear handshake is in flight, and
// an unmapped offset gets the two-cycle ERROR response. A read in the transfer
// right after a write is sampled at the edge that completes the write, so it
// takes the written value and the write's effect on STATUS from the data phase.
// STATUS shows BUSY and hides DONE from the START write until the handshake has
// ended, because the core's new levels reach the fabric only through the
// synchronizers.
// The address phase flops follow the bus whenever HREADY is high, and only
// the data phase flags take hresetn itself, so the port holds no data phase
// through a fabric reset. A transfer that the bus hands over while hresetn is
// low gets the ERROR response, and one handed over while the register file is
// still in reset after hresetn rises is held in its data phase and performed
// once the reset ends.
module sbe_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Handshakes
  output logic        start_write,
  output logic        clear_write,
  input  logic        start_pending,
  input  logic        clear_pending,
  input  logic        start_refused_set,

  // Synchronized core status
  input  logic        core_reset,
  input  logic        busy,
  input  logic        done,
  input  logic        frame_short,
  input  logic        frame_long,
  input  logic        frame_type,
  input  logic [15:0] frames_gray,

  // Run settings
  output logic        irq_enable,
  output logic [15:0] steps,
  output logic [15:0] dt,
  output logic [15:0] ramp,
  output logic [15:0] cscale,

  // Core results, held while done is set
  input  logic [31:0] core_best_energy,
  input  logic [15:0] core_best_step,
  input  logic [31:0] core_run_cycles,
  input  logic [3:0]  core_latency
);

  localparam logic [3:0] REG_CTRL        = 4'd0;
  localparam logic [3:0] REG_STATUS      = 4'd1;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd2;
  localparam logic [3:0] REG_STEPS       = 4'd3;
  localparam logic [3:0] REG_DT          = 4'd4;
  localparam logic [3:0] REG_RAMP        = 4'd5;
  localparam logic [3:0] REG_CSCALE      = 4'd6;
  localparam logic [3:0] REG_BEST_ENERGY = 4'd7;
  localparam logic [3:0] REG_BEST_STEP   = 4'd8;
  localparam logic [3:0] REG_RUN_CYCLES  = 4'd9;
  localparam logic [3:0] REG_LATENCY     = 4'd10;
  localparam logic [3:0] REG_ID          = 4'd11;
  localparam logic [3:0] REG_FRAMES      = 4'd12;
  localparam logic [31:0] ID_VALUE = 32'h5BE0_0100;

  logic        address_phase;
  logic        mapped;
  logic [3:0]  address_index;
  logic [31:0] read_value;
  logic [31:0] status;
  logic        start_view;
  logic        refused_next;
  logic        forward;
  logic [15:0] frames;

  logic        phase_clk;
  logic        read_clk;
  logic        odd_next;
  logic        even_phase;
  logic        odd_phase;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_mapped;
  logic [3:0]  phase_index;
  logic        phase_next;
  logic        held;
  logic        read_now;
  logic [3:0]  read_index;
  logic        write_valid;
  logic        error_first;
  logic        write_stall;
  logic        write_strobe;
  logic        ctrl_write;
  logic        error_second;
  logic        even_refused;
  logic        odd_refused;
  logic        refusal;
  logic        refusal_second;
  logic [1:0]  core_reset_tail;
  logic        frames_hidden;

  logic        start_refused;
  logic        done_seen;
  logic        done_rise;

  logic        steps_clk;
  logic        dt_clk;
  logic        ramp_clk;
  logic        cscale_clk;
  logic        result_clk;
  logic [31:0] best_energy;
  logic [15:0] best_step;
  logic [31:0] run_cycles;
  logic [3:0]  latency;

  // Address phase decode
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_index = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[7:6] == 2'b00) & (address_index <= REG_FRAMES);

  // Status
  assign start_view = start_write | start_pending;
  assign status = {23'd0,
                   frame_type & ~core_reset,
                   frame_long & ~core_reset,
                   frame_short & ~core_reset,
                   refused_next,
                   clear_write | clear_pending,
                   start_view,
                   core_reset,
                   done & ~start_view & ~core_reset,
                   (busy | start_view) & ~core_reset};

  // Frame count from Gray
  // A core reset clears the count in one step. The cleared bits come through
  // at least one fabric cycle after CORE_RESET and at most two cycles after it
  // clears, so FRAMES stays hidden that much longer.
  always_ff @(posedge hclk) begin
    core_reset_tail <= {core_reset_tail[0], core_reset};
  end

  assign frames_hidden = core_reset | core_reset_tail[0] | core_reset_tail[1];

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_frames
    assign frames[bit_index] = ^frames_gray[15:bit_index] & ~frames_hidden;
  end

  assign forward = write_strobe & (phase_index == address_index);

  always_comb begin
    case (read_index)
      REG_STATUS:      read_value = status;
      REG_IRQ_ENABLE:  read_value = {31'd0, forward ? ahb_hwdata[0] : irq_enable};
      REG_STEPS:       read_value = {16'd0, forward ? ahb_hwdata[15:0] : steps};
      REG_DT:          read_value = {16'd0, forward ? ahb_hwdata[15:0] : dt};
      REG_RAMP:        read_value = {16'd0, forward ? ahb_hwdata[15:0] : ramp};
      REG_CSCALE:      read_value = {16'd0, forward ? ahb_hwdata[15:0] : cscale};
      REG_BEST_ENERGY: read_value = best_energy;
      REG_BEST_STEP:   read_value = {16'd0, best_step};
      REG_RUN_CYCLES:  read_value = run_cycles;
      REG_LATENCY:     read_value = {28'd0, latency};
      REG_ID:          read_value = ID_VALUE;
      REG_FRAMES:      read_value = {16'd0, frames};
      default:         read_value = 32'd0;
    endcase
  end

  // Data phase registers, advanced only when the bus is ready
  sbe_clock_gate u_phase_gate (
    .clk         (hclk),
    .rst_n       (1'b1),
    .enable      (ahb_hready),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // Data phase flags
  // Transfers take the even and the odd flag in turn, so the flag of a new
  // address phase is always clear before its edge. The turn is kept apart
  // from the flags, which hresetn clears, and returns to even only at an edge
  // in reset that takes no address phase. The flags are cleared
  // asynchronously, so that no data phase left by the bus or by power-up
  // outlives a reset, even one in which hclk does not run.
  always_ff @(posedge phase_clk) begin
    odd_next <= address_phase ? ~odd_next : odd_next & rst_n;
  end

  always_ff @(posedge phase_clk or negedge hresetn) begin
    if (!hresetn) begin
      even_phase <= 1'b0;
      odd_phase <= 1'b0;
    end else begin
      even_phase <= address_phase & ~odd_next;
      odd_phase <= address_phase & odd_next;
    end
  end

  assign phase_valid = even_phase | odd_phase;

  always_ff @(posedge phase_clk) begin
    phase_write <= ahb_hwrite;
    phase_mapped <= mapped;
    phase_index <= address_index;
  end

  // A data phase that the reset overlaps is held until the first edge out of
  // reset, which takes a held read's data; the transfer then goes on as usual.
  assign phase_next = ahb_hready ? address_phase : phase_valid;

  always_ff @(posedge hclk) begin
    held <= phase_next & ~rst_n;
  end

  // Refusal in reset
  // An address phase that hresetn keeps out of its flag gets the two-cycle
  // ERROR response. Each refused flop takes the address phases of its flag
  // and is cleared as soon as that flag is set, so the flag alone decides
  // between a refusal and a data phase that hresetn cuts later, which ends
  // with OKAY. The refusal's flops run in reset and take none of it, so after
  // power-up the response is known from the second edge.
  always_ff @(posedge hclk or posedge even_phase) begin
    if (even_phase) begin
      even_refused <= 1'b0;
    end else begin
      even_refused <= address_phase & ~odd_next;
    end
  end

  always_ff @(posedge hclk or posedge odd_phase) begin
    if (odd_phase) begin
      odd_refused <= 1'b0;
    end else begin
      odd_refused <= address_phase & odd_next;
    end
  end

  assign refusal = ((even_refused & ~even_phase) | (odd_refused & ~odd_phase)) & ~rst_n;

  always_ff @(posedge hclk) begin
    refusal_second <= refusal;
  end

  assign read_index = held ? phase_index : address_index;
  assign read_now = held ? phase_valid & phase_mapped & ~phase_write
                         : address_phase & mapped & ~ahb_hwrite;

  sbe_clock_gate u_read_gate (
    .clk         (hclk),
    .rst_n       (rst_n),
    .enable      (ahb_hready | held),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_now ? read_value : 32'd0;
    end
  end

  // ERROR response, one cycle waiting and one cycle ready
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= held ? phase_valid & ~phase_mapped : address_phase & ~mapped;
      error_second <= (held ? phase_valid & ~phase_mapped : address_phase & ~mapped) | error_first;
    end
  end

  // A reset cuts an ERROR in its first cycle, and the second runs to its end
  assign ahb_hresp = (error_second & (rst_n | ~error_first)) | refusal | refusal_second;

  // Writes wait for the reset to end and for the handshakes
  assign write_valid = phase_valid & phase_write & phase_mapped & ~held & rst_n;
  assign write_stall = write_valid & (start_pending | clear_pending);
  assign write_strobe = write_valid & ~start_pending & ~clear_pending;
  assign ahb_hreadyout = ~(phase_valid & held) & ~refusal & ~(error_first & rst_n) & ~write_stall;

  assign ctrl_write = write_strobe & (phase_index == REG_CTRL);
  assign start_write = ctrl_write & ahb_hwdata[0] & ~core_reset;
  assign clear_write = ctrl_write & ahb_hwdata[1] & ~core_reset;

  // CLEAR acts before a START written with it
  assign refused_next = (start_refused & ~(ctrl_write & ahb_hwdata[1]))
                      | start_refused_set
                      | (ctrl_write & ahb_hwdata[0] & core_reset);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      start_refused <= 1'b0;
      irq_enable <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      start_refused <= refused_next;
      if (write_strobe && phase_index == REG_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[0];
      end
      done_seen <= done;
    end
  end

  // Run settings
  sbe_clock_gate u_steps_gate (
    .clk         (hclk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (phase_index == REG_STEPS)),
    .test_enable (scan_en),
    .gated_clk   (steps_clk)
  );

  sbe_clock_gate u_dt_gate (
    .clk         (hclk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (phase_index == REG_DT)),
    .test_enable (scan_en),
    .gated_clk   (dt_clk)
  );

  sbe_clock_gate u_ramp_gate (
    .clk         (hclk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (phase_index == REG_RAMP)),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  sbe_clock_gate u_cscale_gate (
    .clk         (hclk),
    .rst_n       (rst_n),
    .enable      (write_strobe & (phase_index == REG_CSCALE)),
    .test_enable (scan_en),
    .gated_clk   (cscale_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (!rst_n) begin
      steps <= '0;
    end else begin
      steps <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge dt_clk) begin
    if (!rst_n) begin
      dt <= '0;
    end else begin
      dt <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      ramp <= '0;
    end else begin
      ramp <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge cscale_clk) begin
    if (!rst_n) begin
      cscale <= '0;
    end else begin
      cscale <= ahb_hwdata[15:0];
    end
  end

  // Result copies, taken when the synchronized DONE rises
  assign done_rise = done & ~done_seen & ~core_reset;

  sbe_clock_gate u_result_gate (
    .clk         (hclk),
    .rst_n       (rst_n),
    .enable      (done_rise),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      best_energy <= '0;
      best_step <= '0;
      run_cycles <= '0;
      latency <= '0;
    end else begin
      best_energy <= core_best_energy;
      best_step <= core_best_step;
      run_cycles <= core_run_cycles;
      latency <= core_latency;
    end
  end

endmodule
