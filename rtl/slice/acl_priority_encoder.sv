// ============================================================================
// acl_priority_encoder.sv
// Lowest matching local bit into the slice result
// ============================================================================

module acl_priority_encoder
  import acl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       match_valid,
  input  logic [RULES_PER_SLICE-1:0] match,
  output logic                       res_valid,
  output logic                       res_hit,
  output logic [LOCAL_BITS-1:0]      res_index
);

  localparam int LEAVES = 1 << LOCAL_BITS;

  // --------------------------------------------------------------------------
  // Find-first tree
  // --------------------------------------------------------------------------
  // Level k holds LEAVES >> k nodes, each with a found flag and the index of
  // its lowest set bit, k bits wide. Node 0 of the last level is the result.
  logic                  found [LOCAL_BITS+1][LEAVES];
  logic [LOCAL_BITS-1:0] index [LOCAL_BITS+1][LEAVES];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      found[0][leaf] = (leaf < RULES_PER_SLICE) ? match[leaf % RULES_PER_SLICE] : 1'b0;
      index[0][leaf] = '0;
    end
    for (int level = 1; level <= LOCAL_BITS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        found[level][node] = 1'b0;
        index[level][node] = '0;
        if (node < (LEAVES >> level)) begin
          found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
          index[level][node] = found[level-1][2*node] ? index[level-1][2*node] : index[level-1][2*node+1];
          index[level][node][level-1] = ~found[level-1][2*node];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------
  // The index is 0 on a miss.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
      res_index <= '0;
    end else begin
      res_valid <= match_valid;
      res_hit   <= match_valid & found[LOCAL_BITS][0];
      res_index <= (match_valid & found[LOCAL_BITS][0]) ? index[LOCAL_BITS][0] : '0;
    end
  end

endmodule
