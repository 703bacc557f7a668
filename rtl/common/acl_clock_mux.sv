// ============================================================================
// acl_clock_mux.sv
// Static clock mux of kit cells for one clock domain
// ============================================================================

module acl_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  logic test_mode_n;

  // The kit has no mux cell. test_mode is static in every mode, so an AND-OR
  // gate serves, and the constraints name the output pin u_gate/Y.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_gate (
    .A1 (clock_functional),
    .A2 (test_mode_n),
    .B1 (clock_test),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
