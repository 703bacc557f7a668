// ============================================================================
// acl_misr.sv
// Multiple-input signature register for BIST read data
// ============================================================================

module acl_misr #(
  parameter int               WIDTH      = 128,
  parameter logic [WIDTH-1:0] POLYNOMIAL = '0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             shift,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] signature
);

  // Internal feedback, one stage per bit
  logic             feedback;
  logic [WIDTH-1:0] shifted;
  logic [WIDTH-1:0] next_signature;

  assign feedback       = signature[WIDTH-1];
  assign shifted        = {signature[WIDTH-2:0], 1'b0};
  assign next_signature = shifted ^ (POLYNOMIAL & {WIDTH{feedback}}) ^ data;

  always_ff @(posedge clk) begin
    if (clear) begin
      signature <= '0;
    end else if (shift) begin
      signature <= next_signature;
    end
  end

endmodule
