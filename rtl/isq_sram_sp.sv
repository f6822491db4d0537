// Single-port 32x46 SRAM wrapper with a BIST access port.
module isq_sram_sp
  import isq_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [SRAM_ADDR_W-1:0] address,
  input  logic [SRAM_W-1:0]      write_data,
  output logic [SRAM_W-1:0]      read_data,
  input  bist_access_t           bist
);

  logic                   chip_enable;
  logic                   write_enable;
  logic [SRAM_ADDR_W-1:0] macro_address;
  logic [SRAM_W-1:0]      macro_data;

  // BIST OR FUNCTION
  assign chip_enable = bist.enable ? (bist.read | bist.write) : enable;
  assign write_enable = bist.enable ? bist.write : write;
  assign macro_address = bist.enable ? bist.address : address;
  assign macro_data = bist.enable ? bist.data : write_data;

  // MACRO
  fakeram_32x46 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(macro_address),
    .wd_in  (macro_data),
    .rd_out (read_data)
  );

endmodule
