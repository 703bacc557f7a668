// ============================================================================
// acl_table_sram.sv
// Wrapper of one 256x128 table SRAM
// ============================================================================

module acl_table_sram
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [TABLE_WIDTH-1:0] write_data,
  output logic [TABLE_WIDTH-1:0] read_data
);

  // The macro is disabled during shift, because the chains carry random data
  // into its enable, write and address pins.
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
