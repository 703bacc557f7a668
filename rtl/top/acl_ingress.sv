// ============================================================================
// acl_ingress.sv
// Ingress register, beat decode and flow control
// ============================================================================

module acl_ingress
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_WIDTH-1:0] in_data,

  input  logic                  initialized,
  input  logic                  bist_requested,
  input  logic                  slot_next,
  input  logic                  queue_pop,
  input  logic                  credit_release,
  input  logic                  result_delivered,

  output logic                  lookup_valid,
  output logic [KEY_WIDTH-1:0]  lookup_key,
  output logic [TAG_WIDTH-1:0]  lookup_tag,
  output logic                  lookup_slot,
  output logic                  lookup_credit,

  output logic                  queue_write,
  output logic [1:0]            queue_beat,
  output logic [2:0]            queue_kind,
  output logic [BEAT_WIDTH-1:0] queue_data
);

  // Results in flight are limited to the result buffer (16 entries and the
  // output register). Ready is decided a cycle ahead from registered counts,
  // so two more may arrive before the counts see the first.
  localparam int CREDIT_LIMIT = 17;
  localparam int QUEUE_LIMIT  = 4;

  logic                  ready;
  logic                  packet_start;
  logic [1:0]            expected_beat;
  logic                  slot_now;
  logic                  slot_credit_now;
  logic                  credit_ok;
  logic                  queue_ok;
  logic [4:0]            credits_used;
  logic [4:0]            credits_kept;
  logic [2:0]            queue_used;
  logic [2:0]            queue_kept;
  logic [4:0]            credits_ahead;
  logic [2:0]            queue_ahead;
  logic                  take_credit;
  logic                  take_entry;
  logic [1:0]            return_credits;

  logic [BEAT_WIDTH-1:0] beat;
  logic                  beat_offered;
  logic                  beat_ready;
  logic                  beat_valid;
  logic                  beat_slot;
  logic                  beat_credit;
  logic [3:0]            beat_opcode;
  logic                  beat_lookup;

  // --------------------------------------------------------------------------
  // Port ready
  // --------------------------------------------------------------------------
  // A synchronizer of its own beside the port drops in_ready as soon as
  // rst_n falls, without a long wire from the core reset. The gate stays off
  // the ingress register, and a beat taken while the core reset is on its
  // way is flushed by that reset.
  logic port_enable;

  acl_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_enable)
  );

  assign in_ready = ready & port_enable;

  // --------------------------------------------------------------------------
  // Ingress register (edge 0)
  // --------------------------------------------------------------------------
  // in_valid and in_data go straight into flops with no reset or enable, so
  // that no input port drives logic. The beat taken at the edge is known
  // afterwards from in_valid and the ready presented with it.
  always_ff @(posedge clk) begin
    beat         <= in_data;
    beat_offered <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_ready  <= 1'b0;
      beat_slot   <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      beat_ready  <= ready;
      beat_slot   <= slot_now;
      beat_credit <= slot_credit_now;
    end
  end

  assign beat_valid   = beat_offered & beat_ready;
  assign beat_opcode  = beat[127:124];
  assign packet_start = (expected_beat == 2'd0);
  assign beat_lookup  = beat_valid & packet_start & (beat_opcode == OP_LOOKUP);

  // --------------------------------------------------------------------------
  // Packet position
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_beat <= 2'd0;
    end else if (beat_valid) begin
      if (!packet_start) begin
        expected_beat <= (expected_beat == 2'd2) ? 2'd0 : expected_beat + 2'd1;
      end else if (beat_opcode == OP_INSERT) begin
        expected_beat <= 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits and queue space
  // --------------------------------------------------------------------------
  // Beats and slot credits are both counted as they leave the ingress
  // register. A slot's credit never meets a beat there, because in_ready is
  // low in a slot.
  assign take_credit    = beat_lookup;
  assign take_entry     = beat_valid & packet_start & (beat_opcode != OP_LOOKUP);
  assign return_credits = 2'(credit_release) + 2'(result_delivered);
  assign credits_kept   = credits_used + 5'(beat_credit) - 5'(return_credits);
  assign queue_kept     = queue_used - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_used <= '0;
      queue_used   <= '0;
    end else begin
      credits_used <= take_credit ? credits_kept + 5'd1 : credits_kept;
      queue_used   <= take_entry ? queue_kept + 3'd1 : queue_kept;
    end
  end

  // The beat or slot credit in the ingress register is added back, so that
  // the threshold is lowered by one only while a beat is in flight there.
  // Ready then follows the same counts as when the port fed them directly,
  // and the block's port behaviour is unchanged.
  assign credits_ahead = credits_used + 5'(take_credit) + 5'(beat_credit);
  assign queue_ahead   = queue_used + 3'(take_entry);
  assign credit_ok     = (credits_ahead <= 5'(CREDIT_LIMIT - 2));
  assign queue_ok      = (queue_ahead <= 3'(QUEUE_LIMIT - 2));

  // --------------------------------------------------------------------------
  // Ready and slot registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready           <= 1'b0;
      slot_now        <= 1'b0;
      slot_credit_now <= 1'b0;
    end else begin
      ready           <= initialized & ~bist_requested & queue_ok & credit_ok & ~slot_next;
      slot_now        <= slot_next;
      slot_credit_now <= slot_next & credit_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Decode register (edge 1)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid  <= 1'b0;
      lookup_slot   <= 1'b0;
      lookup_credit <= 1'b0;
    end else begin
      lookup_valid  <= beat_lookup;
      lookup_slot   <= beat_slot;
      lookup_credit <= beat_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_lookup) begin
      lookup_key <= beat[KEY_WIDTH-1:0];
      lookup_tag <= beat[119:104];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration beats
  // --------------------------------------------------------------------------
  assign queue_write = beat_valid & ~beat_lookup;
  assign queue_beat  = expected_beat;
  assign queue_data  = beat;

  always_comb begin
    case (beat_opcode)
      OP_INSERT: queue_kind = KIND_INSERT;
      OP_DELETE: queue_kind = KIND_DELETE;
      OP_COMMIT: queue_kind = KIND_COMMIT;
      OP_READ:   queue_kind = KIND_READ;
      default:   queue_kind = KIND_UNKNOWN;
    endcase
  end

endmodule
