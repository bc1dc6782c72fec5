// ======================================================================
// rfe_halo_ram.sv  Halo word memory of one tile
// ======================================================================

module rfe_halo_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  // Bits 127:0
  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

  // Bits 159:128
  fakeram7_256x32 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[159:128]),
    .rd_out  (rdata[159:128])
  );

endmodule
