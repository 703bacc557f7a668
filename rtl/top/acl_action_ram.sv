// ============================================================================
// acl_action_ram.sv
// Wrapper of the 256x64 action table SRAM
// ============================================================================

module acl_action_ram
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    write,
  input  logic [7:0]              address,
  input  logic [ACTION_WIDTH-1:0] write_data,
  output logic [ACTION_WIDTH-1:0] read_data
);

  // Held off during shift, when the chains drive random values into the
  // enable, write and address nets
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~scan_en;
  assign macro_write  = write & ~scan_en;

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

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (macro_enable)
  );

endmodule
