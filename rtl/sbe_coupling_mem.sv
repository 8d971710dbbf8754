// Eight coupling macros, read together in passes and written one at a time by the loader
module sbe_coupling_mem
  import sbe_pkg::*;
(
  input  logic                                      clk,

  input  logic                                      read_enable,
  input  logic [COUPLING_ADDR_BITS-1:0]             read_addr,

  input  logic                                      load_valid,
  input  logic                                      load_state,
  input  logic [2:0]                                load_macro,
  input  logic [COUPLING_ADDR_BITS-1:0]             load_addr,
  input  logic [COUPLING_WIDTH-1:0]                 load_data,

  output logic [COUPLING_MACROS*COUPLING_WIDTH-1:0] read_data
);

  logic                          load_coupling;
  logic [COUPLING_ADDR_BITS-1:0] macro_addr;
  logic [COUPLING_MACROS-1:0]    macro_write;
  logic [COUPLING_MACROS-1:0]    macro_enable;

  assign load_coupling = load_valid & ~load_state;
  assign macro_addr = load_coupling ? load_addr : read_addr;

  always_comb begin
    for (int m = 0; m < COUPLING_MACROS; m++) begin
      macro_write[m] = load_coupling & (load_macro == 3'(m));
      macro_enable[m] = read_enable | macro_write[m];
    end
  end

  // Even half
  sbe_sram_256x64 u_macro0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[0*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  sbe_sram_256x64 u_macro1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[1*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  sbe_sram_256x64 u_macro2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[2*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  sbe_sram_256x64 u_macro3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[3*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  // Odd half
  sbe_sram_256x64 u_macro4 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[4*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  sbe_sram_256x64 u_macro5 (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[5*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  sbe_sram_256x64 u_macro6 (
    .clk        (clk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[6*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

  sbe_sram_256x64 u_macro7 (
    .clk        (clk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .addr       (macro_addr),
    .write_data (load_data),
    .read_data  (read_data[7*COUPLING_WIDTH +: COUPLING_WIDTH])
  );

endmodule
