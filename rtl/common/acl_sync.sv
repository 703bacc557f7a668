// ============================================================================
// acl_sync.sv
// Two-flop synchronizer for a level signal
// ============================================================================

module acl_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], data_in};
    end
  end

  assign data_out = stages[1];

endmodule
