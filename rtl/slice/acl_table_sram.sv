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

  // The macro's clock runs only in cycles in which it is enabled, because
  // its clock pin draws the same energy on every edge, enabled or not. The
  // test enable stays low, so that no memory clock runs during shift, and
  // the scan swap leaves it so. The gate is sized for the macro's 25 fF
  // clock pin.
  logic macro_clock;

  ICGx6p67DC_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (macro_enable),
    .SE   (1'b0),
    .GCLK (macro_clock)
  );

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (macro_enable)
  );

endmodule
