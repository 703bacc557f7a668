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

  input  logic [SLICES-1:0]                  slice_hit,
  input  logic [SLICES-1:0][LOCAL_BITS-1:0]  slice_index,

  output logic                               merge_slot,
  input  logic                               action_write,
  input  logic [7:0]                         action_address,
  input  logic [ACTION_WIDTH-1:0]            action_data,

  input  logic                               answer_write,
  input  logic [2:0]                         answer_kind,
  input  logic [1:0]                         answer_status,
  input  logic [TAG_WIDTH-1:0]               answer_tag,
  input  logic [7:0]                         answer_index,
  input  logic [ACTION_WIDTH-1:0]            answer_data,
  output logic                               answer_space,
  output logic                               answer_waiting,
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

  logic                 answer_mark;
  logic [STAGES-1:0]    stage_valid;
  logic [STAGES-1:0]    stage_slot;
  logic [STAGES-1:0]    stage_credit;
  logic [STAGES-1:0]    stage_answer;
  logic [TAG_WIDTH-1:0] stage_tag [STAGES];

  // --------------------------------------------------------------------------
  // Tag pipeline (edges 2 to 9)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid  <= '0;
      stage_slot   <= '0;
      stage_credit <= '0;
      stage_answer <= '0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:0], lookup_valid};
      stage_slot   <= {stage_slot[STAGES-2:0], lookup_slot};
      stage_credit <= {stage_credit[STAGES-2:0], lookup_credit};
      stage_answer <= {stage_answer[STAGES-2:0], answer_mark};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= lookup_tag;
    for (int i = 1; i < STAGES; i++) begin
      stage_tag[i] <= stage_tag[i-1];
    end
  end

  assign merge_slot = stage_slot[STAGES-1];

  // --------------------------------------------------------------------------
  // Answer buffer
  // --------------------------------------------------------------------------
  // An answer is written here when its packet is carried out, and is marked
  // to the first update slot with a credit that leaves the decode register
  // after that. Every lookup accepted before the packet is ahead of that slot
  // in the pipeline, so the answer follows them out. A commit is marked to
  // the slot that carries its token. Two entries hold one answer on its way
  // down the pipeline and the next one waiting for its slot.
  localparam int ANSWERS      = 2;
  localparam int ANSWER_WIDTH = 3 + 2 + TAG_WIDTH + 8 + ACTION_WIDTH;

  logic [ANSWER_WIDTH-1:0] answers [ANSWERS];
  logic [ANSWER_WIDTH-1:0] answer_head;
  logic                    answer_tail;
  logic                    answer_first;
  logic [1:0]              answers_held;
  logic [1:0]              answers_unmarked;
  logic [1:0]              held_kept;
  logic [1:0]              unmarked_kept;
  logic [1:0]              unmarked_added;
  logic                    slot_free;
  logic                    answer_valid;

  assign slot_free      = lookup_slot & lookup_credit;
  assign answer_mark    = slot_free & (answer_waiting | answer_write);
  assign answer_space   = (answers_held != 2'(ANSWERS));
  assign answer_waiting = (answers_unmarked != 2'd0);

  // The free entry at the tail follows the answer fields until a write
  // moves the tail on, which keeps answer_write off the entry enables
  always_ff @(posedge clk) begin
    if (answer_space) begin
      answers[answer_tail] <= {answer_kind, answer_status, answer_tag, answer_index, answer_data};
    end
  end

  // The counts without a write are formed first, and answer_write, which
  // comes late from the rule manager, only picks one. The head is released
  // at the edge after its result is presented.
  assign held_kept      = answers_held - 2'(answer_valid);
  assign unmarked_kept  = answers_unmarked - 2'(slot_free & answer_waiting);
  assign unmarked_added = (slot_free & ~answer_waiting) ? unmarked_kept : unmarked_kept + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_tail      <= 1'b0;
      answer_first     <= 1'b0;
      answers_held     <= '0;
      answers_unmarked <= '0;
    end else begin
      answer_tail      <= answer_tail ^ answer_write;
      answer_first     <= answer_first ^ answer_valid;
      answers_held     <= answer_write ? held_kept + 2'd1 : held_kept;
      answers_unmarked <= answer_write ? unmarked_added : unmarked_kept;
    end
  end

  assign answer_head = answers[answer_first];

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

  assign credit_release = merge_slot & stage_credit[STAGES-1] & ~stage_answer[STAGES-1];

  // --------------------------------------------------------------------------
  // Merge register (edge 10)
  // --------------------------------------------------------------------------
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
      answer_valid      <= stage_answer[STAGES-1];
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
  // A miss returns index and action 0
  logic [2:0]              head_kind;
  logic [1:0]              head_status;
  logic [TAG_WIDTH-1:0]    head_tag;
  logic [7:0]              head_index;
  logic [ACTION_WIDTH-1:0] head_data;

  assign {head_kind, head_status, head_tag, head_index, head_data} = answer_head;

  assign result_valid  = lookup_valid_late | answer_valid;
  assign result_kind   = answer_valid ? head_kind : KIND_LOOKUP;
  assign result_status = answer_valid ? head_status : STATUS_OK;
  assign result_tag    = answer_valid ? head_tag : lookup_tag_late;
  assign result_hit    = lookup_hit;
  assign result_index  = answer_valid ? head_index : (lookup_hit ? lookup_index : 8'd0);
  assign result_action = answer_valid ? head_data : (lookup_hit ? table_data : '0);

endmodule
