// ============================================================================
// acl_reset_mux.sv
// Test-mode reset bypass of kit cells
// ============================================================================

module acl_reset_mux (
  input  logic reset_functional_n,
  input  logic reset_test_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic test_mode_n;

  // Kit cells keep the bypass a gate of its own through synthesis, so case
  // analysis on test_mode cuts the pin's path at this gate in functional
  // modes instead of inside merged logic.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_gate (
    .A1 (reset_functional_n),
    .A2 (test_mode_n),
    .B1 (reset_test_n),
    .B2 (test_mode),
    .Y  (reset_out_n)
  );

endmodule
