// ============================================================================
// acl_and_tree.sv
// Two-stage AND of the tables' live words
// ============================================================================

module acl_and_tree
  import acl_pkg::*;
#(
  parameter int FIRST_ROW = 6
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       read_valid,
  input  logic [RULES_PER_SLICE-1:0] live_word [KEY_BYTES],
  output logic                       match_valid,
  output logic [RULES_PER_SLICE-1:0] match
);

  // --------------------------------------------------------------------------
  // Partial AND, one register per SRAM row
  // --------------------------------------------------------------------------
  // Tables below FIRST_ROW stand in the row next to the logic band.
  logic [RULES_PER_SLICE-1:0] first_row;
  logic [RULES_PER_SLICE-1:0] second_row;
  logic [RULES_PER_SLICE-1:0] first_partial;
  logic [RULES_PER_SLICE-1:0] second_partial;
  logic                       partial_valid;

  always_comb begin
    first_row  = '1;
    second_row = '1;
    for (int t = 0; t < KEY_BYTES; t++) begin
      if (t < FIRST_ROW) begin
        first_row = first_row & live_word[t];
      end else begin
        second_row = second_row & live_word[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      first_partial  <= first_row;
      second_partial <= second_row;
    end
  end

  // --------------------------------------------------------------------------
  // Final AND
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      match <= first_partial & second_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      match_valid   <= 1'b0;
    end else begin
      partial_valid <= read_valid;
      match_valid   <= partial_valid;
    end
  end

endmodule
