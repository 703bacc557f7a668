// ============================================================================
// acl_reset_sync.sv
// Reset synchronizer, asserted asynchronously, released on clock
// ============================================================================

module acl_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan controls the reset directly from the pin
  acl_reset_mux u_bypass (
    .reset_functional_n (stages[1]),
    .reset_test_n       (reset_in_n),
    .test_mode          (test_mode),
    .reset_out_n        (reset_out_n)
  );

endmodule
