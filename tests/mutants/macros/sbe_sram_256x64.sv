// Proof copy of the macro wrapper. The macro ignores its address and data pins
// while idle and changes its read data only on an enabled edge, so the pins
// are held at 0 while they are ignored and the read data is held between reads.
module sbe_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_edge;
  logic [63:0] macro_data;
  logic [63:0] held_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (enable & write),
    .addr_in (enable ? addr : '0),
    .wd_in   ((enable & write) ? write_data : '0),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    read_edge <= enable;
    if (read_edge) begin
      held_data <= macro_data;
    end
  end

  assign read_data = read_edge ? macro_data : held_data;

endmodule
