// Stream loader.
// Beats are registered at the port, wait in a two-entry skid buffer and are
// parsed into coupling rows and tile states. A coupling beat becomes four
// 64-bit writes and a state beat eight 28-bit writes on the shared load bus,
// with the coupling block rotated to b' = (b - t) mod 8 for its tile. Written
// frames are counted in Gray code for the fabric's FRAMES register.
module sbe_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Stream port
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         stream_ready,

  // Run control
  input  logic         busy,
  input  logic         start_accept,
  input  logic         clear,
  output logic         loader_idle,

  // Sticky frame errors
  output logic         frame_short,
  output logic         frame_long,
  output logic         frame_type,
  output logic [15:0]  frames_gray,

  // Load bus to the tiles
  output logic [7:0]   load_valid,
  output logic         load_state,
  output logic [2:0]   load_macro,
  output logic [7:0]   load_addr,
  output logic [63:0]  load_data
);

  import sbe_pkg::*;

  typedef enum logic [1:0] {
    PARSE_SYNC,
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_DROP
  } parse_state_t;

  logic         port_clk;
  logic         port_valid;
  logic         port_last;
  logic [255:0] port_data;
  logic         port_ready;
  logic         port_beat;

  logic [1:0]   entry_clk;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         ready_next;
  logic         reset_done;

  logic [255:0] head_data;
  logic         head_last;
  logic         work;
  logic [7:0]   header_type;
  logic         type_known;
  logic         null_frame;
  logic [15:0]  frames;
  logic [15:0]  frames_next;
  logic         count_clk;
  logic         short_payload;
  logic         write_now;
  logic         last_write;
  logic         last_beat;
  logic         pop;
  logic         set_short;
  logic         set_long;
  logic         set_type;
  logic         clear_flags;

  parse_state_t parse_state;
  parse_state_t parse_next;

  logic         frame_clk;
  logic         frame_is_state;
  logic [2:0]   frame_tile;
  logic [5:0]   frame_row;
  logic [2:0]   beat;
  logic [2:0]   word;
  logic [2:0]   rotated;
  logic [63:0]  chunk;
  logic [27:0]  lane;
  logic         bus_clk;

  // Port registers
  sbe_clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stream_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_last <= s_axis_tlast;
      port_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= stream_ready;
    end
  end

  assign port_beat = port_valid & port_ready;

  // Skid buffer
  for (genvar e = 0; e < 2; e++) begin : g_entry
    sbe_clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (port_beat & (write_pointer == e[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [255:0] data;
    logic         last;

    always_ff @(posedge entry_clk[e]) begin
      if (!rst_n) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= port_data;
        last <= port_last;
      end
    end
  end

  assign head_data = read_pointer ? g_entry[1].data : g_entry[0].data;
  assign head_last = read_pointer ? g_entry[1].last : g_entry[0].last;

  // Ready leaves room for the beat that may be on the port now and one more.
  // It first rises two cycles after the reset releases, so that no beat is
  // taken in the cycle after the release.
  assign count_next = count + {1'b0, port_beat} - {1'b0, pop};
  assign ready_next = reset_done & ~busy & ~start_accept & ((count_next + {1'b0, stream_ready}) <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      stream_ready <= 1'b0;
    end else begin
      reset_done <= 1'b1;
      write_pointer <= write_pointer ^ port_beat;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      stream_ready <= ready_next;
    end
  end

  // Frame parser, frozen while a run is in progress
  assign work = (count != '0) & ~busy;
  assign header_type = head_data[7:0];
  assign type_known = (header_type == FRAME_COUPLING) | (header_type == FRAME_STATE);
  assign null_frame = (header_type == FRAME_NULL) & head_last;
  assign short_payload = head_last & (beat != 3'd7);
  assign write_now = work & (parse_state == PARSE_PAYLOAD) & ~short_payload;
  assign last_write = write_now & (word == (frame_is_state ? 3'd7 : 3'd3));
  assign last_beat = last_write & (beat == 3'd7);
  assign pop = work & ((parse_state != PARSE_PAYLOAD) | short_payload | last_write);

  always_comb begin
    parse_next = parse_state;
    case (parse_state)
      PARSE_HEADER: begin
        if (work && !type_known && !head_last) begin
          parse_next = PARSE_DROP;
        end else if (work && type_known && !head_last) begin
          parse_next = PARSE_PAYLOAD;
        end
      end
      PARSE_PAYLOAD: begin
        if (work && short_payload) begin
          parse_next = PARSE_HEADER;
        end else if (last_beat) begin
          parse_next = head_last ? PARSE_HEADER : PARSE_DROP;
        end
      end
      default: begin
        if (work && head_last) begin
          parse_next = PARSE_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_SYNC;
    end else begin
      parse_state <= parse_next;
    end
  end

  // Between frames with nothing buffered. The drop after a reset counts as between frames,
  // so that a run can start after a core reset without a frame.
  assign loader_idle = ((parse_state == PARSE_HEADER) | (parse_state == PARSE_SYNC))
                     & (count == '0) & ~port_beat;

  // Frame errors
  assign set_type = work & (parse_state == PARSE_HEADER) & ~type_known & ~null_frame;
  assign set_short = work & (((parse_state == PARSE_HEADER) & type_known & head_last)
                           | ((parse_state == PARSE_PAYLOAD) & short_payload));
  assign set_long = last_beat & ~head_last;
  assign clear_flags = clear | start_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_short <= 1'b0;
      frame_long <= 1'b0;
      frame_type <= 1'b0;
    end else begin
      frame_short <= (frame_short & ~clear_flags) | set_short;
      frame_long <= (frame_long & ~clear_flags) | set_long;
      frame_type <= (frame_type & ~clear_flags) | set_type;
    end
  end

  // Written frames, in Gray code so that the fabric can sample the count at any time
  assign frames_next = frames + 1'b1;

  sbe_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (last_beat),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frames <= '0;
      frames_gray <= '0;
    end else begin
      frames <= frames_next;
      frames_gray <= frames_next ^ (frames_next >> 1);
    end
  end

  // Header fields
  sbe_clock_gate u_frame_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (work & (parse_state == PARSE_HEADER) & type_known),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_is_state <= 1'b0;
      frame_tile <= '0;
      frame_row <= '0;
    end else begin
      frame_is_state <= (header_type == FRAME_STATE);
      frame_tile <= (header_type == FRAME_STATE) ? head_data[18:16] : head_data[24:22];
      frame_row <= head_data[21:16];
    end
  end

  // Beat and word counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      word <= '0;
    end else begin
      if (work && parse_state == PARSE_HEADER) begin
        beat <= '0;
      end else if (last_write) begin
        beat <= beat + 1'b1;
      end
      if (last_write) begin
        word <= '0;
      end else if (write_now) begin
        word <= word + 1'b1;
      end
    end
  end

  // Load bus
  assign rotated = beat - frame_tile;
  assign chunk = head_data[64*word[1:0] +: 64];
  assign lane = head_data[32*word +: 28];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= write_now ? (8'd1 << frame_tile) : 8'd0;
    end
  end

  sbe_clock_gate u_bus_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // A state write uses only load_data[27:0], so the upper bits keep the coupling chunk
  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      load_state <= 1'b0;
      load_macro <= '0;
      load_addr <= '0;
      load_data <= '0;
    end else begin
      load_state <= frame_is_state;
      load_macro <= {rotated[0], word[1:0]};
      load_addr <= frame_is_state ? {2'b00, beat, word} : {frame_row, rotated[2:1]};
      load_data <= {chunk[63:28], frame_is_state ? lane : chunk[27:0]};
    end
  end

endmodule
