// Top level of the SBE engine, the shared units of the south strip and the ring of eight tiles
module sbe_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Problem port
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  // Register port
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         irq_done,

  // Scan
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  import sbe_pkg::*;

  logic         core_rst_n;
  logic         fabric_rst_n;

  // Fabric side
  logic         start_write;
  logic         clear_write;
  logic         start_pending;
  logic         clear_pending;
  logic         start_refused_set;
  logic         core_reset_fabric;
  logic         busy_fabric;
  logic         done_fabric;
  logic         frame_short_fabric;
  logic         frame_long_fabric;
  logic         frame_type_fabric;
  logic [15:0]  frames_gray_fabric;
  logic         cfg_irq_enable;
  logic [15:0]  cfg_steps;
  logic [15:0]  cfg_dt;
  logic [15:0]  cfg_ramp;
  logic [15:0]  cfg_cscale;

  // Core side
  logic         cfg_irq_enable_core;
  logic [15:0]  cfg_steps_core;
  logic [15:0]  cfg_dt_core;
  logic [15:0]  cfg_ramp_core;
  logic [15:0]  cfg_cscale_core;
  logic         start_pulse;
  logic         clear_pulse;
  logic         start_accept;
  logic         busy;
  logic         done;
  logic         loader_idle;
  logic         packet_sent;
  logic         busy_level;
  logic [15:0]  steps;
  logic         frame_short;
  logic         frame_long;
  logic         frame_type;
  logic [15:0]  frames_gray;
  logic         stream_ready;
  logic         m_tvalid;
  logic         irq;
  logic [31:0]  run_cycles;
  logic [3:0]   latency;
  logic         best_final;
  logic [31:0]  best_energy;
  logic [15:0]  best_step;
  logic [511:0] best_signs;

  // Shared tile inputs
  logic         sched_pass;
  logic         sched_first;
  logic         sched_update;
  logic         sched_flush;
  logic [15:0]  sched_k1;
  logic [15:0]  sched_k2;
  logic [15:0]  sched_k3;
  logic [7:0]   load_valid;
  logic         load_state;
  logic [2:0]   load_macro;
  logic [7:0]   load_addr;
  logic [63:0]  load_data;

  // Tile outputs
  logic         ring_valid [TILES];
  logic [63:0]  ring_data [TILES];
  logic [3:0]   tile_scan [TILES];
  logic         result_valid;
  logic [191:0] result_energy;
  logic [511:0] result_signs;
  logic [3:0]   perf_latency;

  // Reset synchronizers
  sbe_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  sbe_reset_sync u_fabric_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .sync_rst_n  (fabric_rst_n)
  );

  // Handshake outputs go idle as soon as their domain enters reset
  assign s_axis_tready = stream_ready & core_rst_n;
  assign m_axis_tvalid = m_tvalid & core_rst_n;
  assign irq_done = irq & core_rst_n;

  sbe_ahb_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (fabric_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .start_write       (start_write),
    .clear_write       (clear_write),
    .start_pending     (start_pending),
    .clear_pending     (clear_pending),
    .start_refused_set (start_refused_set),
    .core_reset        (core_reset_fabric),
    .busy              (busy_fabric),
    .done              (done_fabric),
    .frame_short       (frame_short_fabric),
    .frame_long        (frame_long_fabric),
    .frame_type        (frame_type_fabric),
    .frames_gray       (frames_gray_fabric),
    .irq_enable        (cfg_irq_enable),
    .steps             (cfg_steps),
    .dt                (cfg_dt),
    .ramp              (cfg_ramp),
    .cscale            (cfg_cscale),
    .core_best_energy  (best_energy),
    .core_best_step    (best_step),
    .core_run_cycles   (run_cycles),
    .core_latency      (latency)
  );

  sbe_cdc u_cdc (
    .hclk                (hclk),
    .fabric_rst_n        (fabric_rst_n),
    .start_write         (start_write),
    .clear_write         (clear_write),
    .start_pending       (start_pending),
    .clear_pending       (clear_pending),
    .start_refused_set   (start_refused_set),
    .core_reset_fabric   (core_reset_fabric),
    .busy_fabric         (busy_fabric),
    .done_fabric         (done_fabric),
    .frame_short_fabric  (frame_short_fabric),
    .frame_long_fabric   (frame_long_fabric),
    .frame_type_fabric   (frame_type_fabric),
    .frames_gray_fabric  (frames_gray_fabric),
    .cfg_irq_enable      (cfg_irq_enable),
    .cfg_steps           (cfg_steps),
    .cfg_dt              (cfg_dt),
    .cfg_ramp            (cfg_ramp),
    .cfg_cscale          (cfg_cscale),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .start_accept        (start_accept),
    .busy                (busy_level),
    .done                (done),
    .frame_short         (frame_short),
    .frame_long          (frame_long),
    .frame_type          (frame_type),
    .frames_gray         (frames_gray),
    .start_pulse         (start_pulse),
    .clear_pulse         (clear_pulse),
    .cfg_irq_enable_core (cfg_irq_enable_core),
    .cfg_steps_core      (cfg_steps_core),
    .cfg_dt_core         (cfg_dt_core),
    .cfg_ramp_core       (cfg_ramp_core),
    .cfg_cscale_core     (cfg_cscale_core)
  );

  sbe_sched u_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start_pulse  (start_pulse),
    .loader_idle  (loader_idle),
    .packet_sent  (packet_sent),
    .start_accept (start_accept),
    .busy         (busy),
    .busy_level   (busy_level),
    .cfg_steps    (cfg_steps_core),
    .cfg_dt       (cfg_dt_core),
    .cfg_ramp     (cfg_ramp_core),
    .cfg_cscale   (cfg_cscale_core),
    .steps        (steps),
    .sched_pass   (sched_pass),
    .sched_first  (sched_first),
    .sched_update (sched_update),
    .sched_flush  (sched_flush),
    .sched_k1     (sched_k1),
    .sched_k2     (sched_k2),
    .sched_k3     (sched_k3)
  );

  sbe_loader u_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .stream_ready  (stream_ready),
    .busy          (busy),
    .start_accept  (start_accept),
    .clear         (clear_pulse),
    .loader_idle   (loader_idle),
    .frame_short   (frame_short),
    .frame_long    (frame_long),
    .frame_type    (frame_type),
    .frames_gray   (frames_gray),
    .load_valid    (load_valid),
    .load_state    (load_state),
    .load_macro    (load_macro),
    .load_addr     (load_addr),
    .load_data     (load_data)
  );

  sbe_energy u_energy (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_accept  (start_accept),
    .steps         (steps),
    .result_valid  (result_valid),
    .result_energy (result_energy),
    .result_signs  (result_signs),
    .best_final    (best_final),
    .best_energy   (best_energy),
    .best_step     (best_step),
    .best_signs    (best_signs)
  );

  sbe_result u_result (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start_accept   (start_accept),
    .clear          (clear_pulse),
    .busy           (busy),
    .cfg_irq_enable (cfg_irq_enable_core),
    .steps          (steps),
    .best_final     (best_final),
    .best_energy    (best_energy),
    .best_step      (best_step),
    .best_signs     (best_signs),
    .m_tdata        (m_axis_tdata),
    .m_tvalid       (m_tvalid),
    .m_tlast        (m_axis_tlast),
    .m_tuser        (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .packet_sent    (packet_sent),
    .done           (done),
    .irq            (irq),
    .perf_latency   (perf_latency),
    .run_cycles     (run_cycles),
    .latency        (latency)
  );

  // Tile ring in ring order, closed from tile 7 back to tile 0.
  // The tiles run in lockstep, so tile 0's result_valid and perf_latency stand for all of them.

  sbe_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (tile_scan[0]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .load_valid     (load_valid[0]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (result_valid),
    .result_energy  (result_energy[23:0]),
    .result_signs   (result_signs[63:0]),
    .perf_latency   (perf_latency)
  );

  sbe_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[0]),
    .scan_out       (tile_scan[1]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .load_valid     (load_valid[1]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[47:24]),
    .result_signs   (result_signs[127:64]),
    .perf_latency   ()
  );

  sbe_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[1]),
    .scan_out       (tile_scan[2]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .load_valid     (load_valid[2]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[71:48]),
    .result_signs   (result_signs[191:128]),
    .perf_latency   ()
  );

  sbe_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[2]),
    .scan_out       (tile_scan[3]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .load_valid     (load_valid[3]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[95:72]),
    .result_signs   (result_signs[255:192]),
    .perf_latency   ()
  );

  sbe_tile u_tile4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[3]),
    .scan_out       (tile_scan[4]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .load_valid     (load_valid[4]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[119:96]),
    .result_signs   (result_signs[319:256]),
    .perf_latency   ()
  );

  sbe_tile u_tile5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[4]),
    .scan_out       (tile_scan[5]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .load_valid     (load_valid[5]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[143:120]),
    .result_signs   (result_signs[383:320]),
    .perf_latency   ()
  );

  sbe_tile u_tile6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[5]),
    .scan_out       (tile_scan[6]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .load_valid     (load_valid[6]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[167:144]),
    .result_signs   (result_signs[447:384]),
    .perf_latency   ()
  );

  sbe_tile u_tile7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[6]),
    .scan_out       (tile_scan[7]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .load_valid     (load_valid[7]),
    .load_state     (load_state),
    .load_macro     (load_macro),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .sched_pass     (sched_pass),
    .sched_first    (sched_first),
    .sched_update   (sched_update),
    .sched_flush    (sched_flush),
    .sched_k1       (sched_k1),
    .sched_k2       (sched_k2),
    .sched_k3       (sched_k3),
    .result_valid   (),
    .result_energy  (result_energy[191:168]),
    .result_signs   (result_signs[511:448]),
    .perf_latency   ()
  );

  // The top's own chains are stitched after placement
  assign scan_out = {2'b00, tile_scan[TILES-1]};

endmodule
