// One-read one-write 32x46 SRAM wrapper with a BIST access port.
module isq_sram_1r1w
  import isq_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic [SRAM_ADDR_W-1:0] write_address,
  input  logic [SRAM_W-1:0]      write_data,
  input  logic                   read_enable,
  input  logic [SRAM_ADDR_W-1:0] read_address,
  output logic [SRAM_W-1:0]      read_data,
  input  bist_access_t           bist
);

  logic                   macro_write_enable;
  logic [SRAM_ADDR_W-1:0] macro_write_address;
  logic [SRAM_W-1:0]      macro_write_data;
  logic                   macro_read_enable;
  logic [SRAM_ADDR_W-1:0] macro_read_address;

  // BIST OR FUNCTION
  assign macro_write_enable = bist.enable ? bist.write : write_enable;
  assign macro_write_address = bist.enable ? bist.address : write_address;
  assign macro_write_data = bist.enable ? bist.data : write_data;
  assign macro_read_enable = bist.enable ? bist.read : read_enable;
  assign macro_read_address = bist.enable ? bist.address : read_address;

  // MACRO
  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .ren_in   (macro_read_enable),
    .raddr_in (macro_read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (macro_write_enable),
    .waddr_in (macro_write_address),
    .wdata_in (macro_write_data),
    .wmask_in ({SRAM_W{1'b1}})
  );

endmodule
