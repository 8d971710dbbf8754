// Proof copy of the macro wrapper. The macro ignores its address and data pins
// while idle and changes its read data only on an enabled edge, so the pins
// are held at 0 while they are ignored and the read data is held between reads.
module sbe_sram_64x28 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic        read_edge;
  logic [27:0] macro_data;
  logic [27:0] held_data;

  fakeram7_64x28 u_macro (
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
