// ============================================================================
// acl_shift_divider.sv
// Four staggered shift clocks from the scan clock
// ============================================================================

module acl_shift_divider (
  input  logic       scan_clk,
  input  logic       test_mode,
  output logic [3:0] shift_clk
);

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------
  // Each stage copies the one before it, and stage 0 takes the inverse of
  // stage 1. From the cleared state stage 0 rises on the first edge after
  // test_mode rises, and after two edges the ring holds two adjacent ones
  // that rotate with a period of four edges.
  logic [3:0] ring;

  always_ff @(posedge scan_clk) begin
    if (!test_mode) begin
      ring <= '0;
    end else begin
      ring <= {ring[2:0], ~ring[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  // The generated clocks are defined on these buffer outputs
  BUFx4_ASAP7_75t_R u_buffer0 (
    .A (ring[0]),
    .Y (shift_clk[0])
  );

  BUFx4_ASAP7_75t_R u_buffer1 (
    .A (ring[1]),
    .Y (shift_clk[1])
  );

  BUFx4_ASAP7_75t_R u_buffer2 (
    .A (ring[2]),
    .Y (shift_clk[2])
  );

  BUFx4_ASAP7_75t_R u_buffer3 (
    .A (ring[3]),
    .Y (shift_clk[3])
  );

endmodule
