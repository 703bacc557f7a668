// ============================================================================
// acl_slot_scheduler.sv
// Update slot grant, one clock edge in four
// ============================================================================

module acl_slot_scheduler (
  input  logic clk,
  input  logic reset_n,
  input  logic update_work,
  input  logic bist_running,
  output logic slot_next
);

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Decided one edge ahead, because in_ready is a register
  assign slot_next = update_work & ~bist_running & (phase == 2'd2);

endmodule
