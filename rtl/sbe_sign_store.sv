// Sign storage of the tile. Three local buffers rotate between the roles
// written, current and one-step-old. Each stage is told which buffer its
// pass writes and derives the other roles from it. Blocks from the ring
// land in the receive buffer, which is copied to the remote snapshot once
// a pass, and the snapshot and current buffer supply the signs of a word.
module sbe_sign_store
  import sbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    sign_write,
  input  logic [5:0]              sign_write_osc,
  input  logic [1:0]              sign_write_buffer,
  input  logic                    sign_value,

  input  logic                    receive_write,
  input  logic [2:0]              receive_block,
  input  logic [OSC_PER_TILE-1:0] receive_data,
  input  logic                    snapshot_load,

  input  logic [1:0]              select_word,
  input  logic [1:0]              select_buffer,
  output logic [127:0]            select_signs,

  input  logic [5:0]              field_osc,
  input  logic [1:0]              field_buffer,
  output logic                    sign_current,
  output logic                    sign_old,
  output logic [OSC_PER_TILE-1:0] vector_signs,

  input  logic [1:0]              pass_buffer,
  output logic [OSC_PER_TILE-1:0] send_signs
);

  localparam int LOCAL_BUFFERS = 3;
  localparam int REMOTE_BLOCKS = TILES - 1;

  function automatic logic [1:0] previous_buffer(input logic [1:0] buffer);
    return (buffer == 2'd0) ? 2'd2 : buffer - 2'd1;
  endfunction

  function automatic logic [1:0] older_buffer(input logic [1:0] buffer);
    return (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  // Index 3 never occurs
  function automatic logic [OSC_PER_TILE-1:0] buffer_signs(
    input logic [OSC_PER_TILE-1:0] signs [LOCAL_BUFFERS],
    input logic [1:0]              buffer
  );
    case (buffer)
      2'd0: return signs[0];
      2'd1: return signs[1];
      default: return signs[2];
    endcase
  endfunction

  // Local buffers, one bit written a slot
  logic [OSC_PER_TILE-1:0] local_signs [LOCAL_BUFFERS];

  for (genvar b = 0; b < LOCAL_BUFFERS; b++) begin : g_local
    logic                    buffer_clk;
    logic [OSC_PER_TILE-1:0] buffer_q;
    logic [OSC_PER_TILE-1:0] buffer_next;

    sbe_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (sign_write & (sign_write_buffer == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_comb begin
      buffer_next = buffer_q;
      buffer_next[sign_write_osc] = sign_value;
    end

    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        buffer_q <= '0;
      end else begin
        buffer_q <= buffer_next;
      end
    end

    assign local_signs[b] = buffer_q;
  end

  // Receive buffer, rotated blocks 1 to 7
  logic [OSC_PER_TILE-1:0] receive_signs [1:REMOTE_BLOCKS];

  for (genvar b = 1; b <= REMOTE_BLOCKS; b++) begin : g_receive
    logic                    block_clk;
    logic [OSC_PER_TILE-1:0] block_q;

    sbe_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (receive_write & (receive_block == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (!rst_n) begin
        block_q <= '0;
      end else begin
        block_q <= receive_data;
      end
    end

    assign receive_signs[b] = block_q;
  end

  // Remote snapshot
  logic [OSC_PER_TILE-1:0] remote_signs [1:REMOTE_BLOCKS];
  logic                    snapshot_clk;

  sbe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      remote_signs <= '{default: '0};
    end else begin
      remote_signs <= receive_signs;
    end
  end

  // Signs of the word, chosen in R and registered for T1. The macro data
  // then meets signs straight from flops, which keeps the wide select off
  // the T1 path.
  logic [OSC_PER_TILE-1:0] select_local;
  logic [127:0]            select_next;

  assign select_local = buffer_signs(local_signs, previous_buffer(select_buffer));

  always_comb begin
    case (select_word)
      2'd0: select_next = {remote_signs[1], select_local};
      2'd1: select_next = {remote_signs[3], remote_signs[2]};
      2'd2: select_next = {remote_signs[5], remote_signs[4]};
      default: select_next = {remote_signs[7], remote_signs[6]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_signs <= '0;
    end else begin
      select_signs <= select_next;
    end
  end

  // Energy signs at F
  logic [OSC_PER_TILE-1:0] current_signs;
  logic [OSC_PER_TILE-1:0] old_signs;

  assign current_signs = buffer_signs(local_signs, previous_buffer(field_buffer));
  assign old_signs = buffer_signs(local_signs, older_buffer(field_buffer));
  assign sign_current = current_signs[field_osc];
  assign sign_old = old_signs[field_osc];

  // The buffer a new pass is about to write still holds the vector being reported
  assign vector_signs = buffer_signs(local_signs, field_buffer);

  // Ring send
  assign send_signs = buffer_signs(local_signs, previous_buffer(pass_buffer));

endmodule
