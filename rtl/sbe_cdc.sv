// Crossings between the fabric and core clocks.
// START and CLEAR each run a four-phase handshake: the fabric raises a request,
// the core acts once on the synchronized request and acknowledges, and the
// fabric drops the request when it sees the acknowledge. The core copies the
// run settings when it first sees a start request and commits the start a few
// cycles later, unless the fabric was reset meanwhile. Status levels cross
// through two-flop synchronizers and the Gray frame count through three flops,
// and each half of a handshake falls back to idle while the other domain is in
// reset.
module sbe_cdc (
  // Fabric side
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        start_write,
  input  logic        clear_write,
  output logic        start_pending,
  output logic        clear_pending,
  output logic        start_refused_set,
  output logic        core_reset_fabric,
  output logic        busy_fabric,
  output logic        done_fabric,
  output logic        frame_short_fabric,
  output logic        frame_long_fabric,
  output logic        frame_type_fabric,
  output logic [15:0] frames_gray_fabric,
  input  logic        cfg_irq_enable,
  input  logic [15:0] cfg_steps,
  input  logic [15:0] cfg_dt,
  input  logic [15:0] cfg_ramp,
  input  logic [15:0] cfg_cscale,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        start_accept,
  input  logic        busy,
  input  logic        done,
  input  logic        frame_short,
  input  logic        frame_long,
  input  logic        frame_type,
  input  logic [15:0] frames_gray,
  output logic        start_pulse,
  output logic        clear_pulse,
  output logic        cfg_irq_enable_core,
  output logic [15:0] cfg_steps_core,
  output logic [15:0] cfg_dt_core,
  output logic [15:0] cfg_ramp_core,
  output logic [15:0] cfg_cscale_core
);

  localparam int COMMIT_DELAY = 4;

  logic start_request;
  logic clear_request;
  logic start_queued;
  logic start_launch;
  logic start_ack_fabric;
  logic clear_ack_fabric;
  logic [15:0] frames_gray_second;

  logic start_request_core;
  logic clear_request_core;
  logic fabric_reset_core;
  logic start_ack;
  logic clear_ack;
  logic start_refused;
  logic start_live;
  logic start_capture;
  logic [2:0] start_wait;
  logic cfg_clk;

  // Into the fabric
  // The core-in-reset level keeps sampling through the fabric reset, so that a
  // START in the first cycle after hresetn already sees a core still in reset.
  sbe_sync #(.WIDTH(8), .RESET_MASK(8'b1101_1111)) u_sync_fabric (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .async_in ({start_ack, clear_ack, ~core_rst_n, busy, done, frame_short, frame_long, frame_type}),
    .sync_out ({start_ack_fabric, clear_ack_fabric, core_reset_fabric, busy_fabric, done_fabric,
                frame_short_fabric, frame_long_fabric, frame_type_fabric})
  );

  // A core reset clears every bit of the count at once. The count takes one
  // stage more than the core-in-reset level, so the fabric masks FRAMES before
  // a cleared bit can come through.
  sbe_sync #(.WIDTH(16)) u_sync_frames (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .async_in (frames_gray),
    .sync_out (frames_gray_second)
  );

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      frames_gray_fabric <= '0;
    end else begin
      frames_gray_fabric <= frames_gray_second;
    end
  end

  // Fabric half
  // START written together with CLEAR waits in start_queued until the clear has finished.
  assign start_launch = (start_write & ~clear_write)
                      | (start_queued & ~clear_request & ~clear_ack_fabric);

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n || core_reset_fabric) begin
      start_queued <= 1'b0;
      start_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      start_queued <= (start_write & clear_write) | (start_queued & ~start_launch);
      start_request <= start_launch | (start_request & ~start_ack_fabric);
      clear_request <= clear_write | (clear_request & ~clear_ack_fabric);
    end
  end

  assign start_pending = (start_queued | start_request | start_ack_fabric) & ~core_reset_fabric;
  assign clear_pending = (clear_request | clear_ack_fabric) & ~core_reset_fabric;

  // The core's refusal flag is taken without a synchronizer. It changes only in
  // the core cycle that raises the acknowledge, and holds through a core reset
  // until the next committed start, so it is settled by the time the
  // synchronized acknowledge arrives.
  assign start_refused_set = start_request & start_ack_fabric & start_refused & ~core_reset_fabric;

  // Into the core
  sbe_sync #(.WIDTH(3)) u_sync_core (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in ({start_request, clear_request, ~fabric_rst_n}),
    .sync_out ({start_request_core, clear_request_core, fabric_reset_core})
  );

  // Core half
  // A fabric reset clears the settings at its first fabric edge, which can fall
  // just before the core copies them. The start is therefore committed only
  // COMMIT_DELAY cycles after the copy, once the fabric-in-reset synchronizer
  // has had time to report such a reset, and is dropped without an acknowledge
  // if the reset shows up first. This holds while the reset reaches the
  // synchronizer less than two core cycles after it reaches the settings.
  assign start_live = start_request_core & ~fabric_reset_core;
  assign start_capture = start_live & ~start_ack & (start_wait == '0);
  assign start_pulse = start_live & (start_wait == 3'(COMMIT_DELAY));
  assign clear_pulse = clear_request_core & ~clear_ack & ~fabric_reset_core;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_wait <= '0;
      start_ack <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      if (!start_live || start_pulse) begin
        start_wait <= '0;
      end else if (start_capture || start_wait != '0) begin
        start_wait <= start_wait + 1'b1;
      end
      start_ack <= start_live & (start_ack | start_pulse);
      clear_ack <= clear_request_core & ~fabric_reset_core;
    end
  end

  // The fabric can take the refusal after a core reset has begun, so the flag
  // takes no reset and changes only on a committed start.
  always_ff @(posedge clk) begin
    if (start_pulse && core_rst_n) begin
      start_refused <= ~start_accept;
    end
  end

  // Settings of the start, held until the next request
  sbe_clock_gate u_cfg_gate (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (start_capture),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!core_rst_n) begin
      cfg_irq_enable_core <= 1'b0;
      cfg_steps_core <= '0;
      cfg_dt_core <= '0;
      cfg_ramp_core <= '0;
      cfg_cscale_core <= '0;
    end else begin
      cfg_irq_enable_core <= cfg_irq_enable;
      cfg_steps_core <= cfg_steps;
      cfg_dt_core <= cfg_dt;
      cfg_ramp_core <= cfg_ramp;
      cfg_cscale_core <= cfg_cscale;
    end
  end

endmodule
