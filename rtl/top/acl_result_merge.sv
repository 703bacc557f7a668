// ============================================================================
// acl_result_merge.sv
// Tag pipeline, cross-slice merge and action table
// ============================================================================

module acl_result_merge
  import acl_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic                               lookup_valid,
  input  logic [TAG_WIDTH-1:0]               lookup_tag,
  input  logic                               lookup_slot,
  input  logic                               lookup_credit,
  input  logic                               commit_token,

  input  logic [SLICES-1:0]                  slice_hit,
  input  logic [SLICES-1:0][LOCAL_BITS-1:0]  slice_index,

  output logic                               merge_slot,
  output logic                               merge_credit,
  output logic                               merge_commit,
  input  logic                               action_write,
  input  logic [7:0]                         action_address,
  input  logic [ACTION_WIDTH-1:0]            action_data,
  input  logic                               answer_take,
  input  logic [2:0]                         answer_kind,
  input  logic [1:0]                         answer_status,
  input  logic [TAG_WIDTH-1:0]               answer_tag,
  input  logic [7:0]                         answer_index,
  input  logic [ACTION_WIDTH-1:0]            answer_data,
  output logic                               credit_release,

  output logic                               result_valid,
  output logic [2:0]                         result_kind,
  output logic [1:0]                         result_status,
  output logic [TAG_WIDTH-1:0]               result_tag,
  output logic                               result_hit,
  output logic [7:0]                         result_index,
  output logic [ACTION_WIDTH-1:0]            result_action
);

  // Edges 2 to 9 of the top's own pipeline
  localparam int STAGES = 8;

  logic [STAGES-1:0]    stage_valid;
  logic [STAGES-1:0]    stage_slot;
  logic [STAGES-1:0]    stage_credit;
  logic [STAGES-1:0]    stage_commit;
  logic [TAG_WIDTH-1:0] stage_tag [STAGES];

  // --------------------------------------------------------------------------
  // Tag pipeline (edges 2 to 9)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid  <= '0;
      stage_slot   <= '0;
      stage_credit <= '0;
      stage_commit <= '0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:0], lookup_valid};
      stage_slot   <= {stage_slot[STAGES-2:0], lookup_slot};
      stage_credit <= {stage_credit[STAGES-2:0], lookup_credit};
      stage_commit <= {stage_commit[STAGES-2:0], commit_token};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= lookup_tag;
    for (int i = 1; i < STAGES; i++) begin
      stage_tag[i] <= stage_tag[i-1];
    end
  end

  assign merge_slot   = stage_slot[STAGES-1];
  assign merge_credit = stage_credit[STAGES-1];
  assign merge_commit = stage_commit[STAGES-1];

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  // The lowest slice with a hit holds the lowest global index
  logic       lookup_merge;
  logic       hit_any;
  logic [7:0] merged_index;

  assign lookup_merge = stage_valid[STAGES-1];
  assign hit_any      = |slice_hit;

  always_comb begin
    merged_index = 8'(3 * RULES_PER_SLICE) + 8'(slice_index[3]);
    for (int k = SLICES - 2; k >= 0; k--) begin
      if (slice_hit[k]) begin
        merged_index = 8'(k * RULES_PER_SLICE) + 8'(slice_index[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Action table (address sampled at edge 10)
  // --------------------------------------------------------------------------
  // Update slots carry no key, so a write never meets a lookup read
  logic                    table_enable;
  logic [7:0]              table_address;
  logic [ACTION_WIDTH-1:0] table_data;

  assign table_enable  = (lookup_merge & hit_any) | action_write;
  assign table_address = action_write ? action_address : merged_index;

  acl_action_ram u_action_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (action_write),
    .address    (table_address),
    .write_data (action_data),
    .read_data  (table_data)
  );

  assign credit_release = merge_slot & merge_credit & ~answer_take;

  // --------------------------------------------------------------------------
  // Merge register (edge 10)
  // --------------------------------------------------------------------------
  logic                 answer_valid;
  logic                 lookup_valid_late;
  logic                 lookup_hit;
  logic [7:0]           lookup_index;
  logic [TAG_WIDTH-1:0] lookup_tag_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_late <= 1'b0;
      answer_valid      <= 1'b0;
      lookup_hit        <= 1'b0;
    end else begin
      lookup_valid_late <= lookup_merge;
      answer_valid      <= answer_take;
      lookup_hit        <= lookup_merge & hit_any;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index    <= merged_index;
    lookup_tag_late <= stage_tag[STAGES-1];
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // The answer register holds its fields until the edge after the take, and
  // a miss returns index and action 0
  assign result_valid  = lookup_valid_late | answer_valid;
  assign result_kind   = answer_valid ? answer_kind : KIND_LOOKUP;
  assign result_status = answer_valid ? answer_status : STATUS_OK;
  assign result_tag    = answer_valid ? answer_tag : lookup_tag_late;
  assign result_hit    = lookup_hit;
  assign result_index  = answer_valid ? answer_index : (lookup_hit ? lookup_index : 8'd0);
  assign result_action = answer_valid ? answer_data : (lookup_hit ? table_data : '0);

endmodule
