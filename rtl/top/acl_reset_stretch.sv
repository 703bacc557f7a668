// ============================================================================
// acl_reset_stretch.sv
// Core reset held for sixteen cycles after release
// ============================================================================

module acl_reset_stretch (
  input  logic clk,
  input  logic reset_sync_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  localparam int STRETCH_CYCLES = 16;

  logic [4:0] count;
  logic       released;

  // The stretch outlasts the reset pipeline to the slices and the return of
  // their done pulses, so a done from before the reset cannot clear a busy
  // mark that the reset has just set.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      count    <= '0;
      released <= 1'b0;
    end else if (count == 5'(STRETCH_CYCLES - 1)) begin
      released <= 1'b1;
    end else begin
      count <= count + 5'd1;
    end
  end

  acl_reset_mux u_bypass (
    .reset_functional_n (released),
    .reset_test_n       (rst_n),
    .test_mode          (test_mode),
    .reset_out_n        (reset_n)
  );

endmodule
