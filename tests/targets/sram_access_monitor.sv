// ============================================================================
// sram_access_monitor.sv
// SRAM enable cycles over core clock cycles
// ============================================================================

module sram_access_counter #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic ce_in
);

  longint accesses = 0;
  longint edges    = 0;

  // A gated clock counts only the edges that reach the macro
  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce_in === 1'b1) begin
      accesses <= accesses + 1;
    end
  end

  final begin
    $display("ACCESSES %s %0d %0d %m", KIND, accesses, edges);
  end

endmodule

// One counter in every SRAM model, wherever the design places it
bind fakeram_256x128  sram_access_counter #(.KIND("fakeram_256x128"))  u_access_counter (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x256 sram_access_counter #(.KIND("fakeram7_256x256")) u_access_counter (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64   sram_access_counter #(.KIND("fakeram_256x64"))   u_access_counter (.clk(clk), .ce_in(ce_in));

module sram_access_monitor;

  longint cycles = 0;

  always @(posedge acl_tb.clk) begin
    cycles <= cycles + 1;
  end

  final begin
    $display("CYCLES %0d", cycles);
  end

endmodule
