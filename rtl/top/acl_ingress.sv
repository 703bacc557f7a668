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
  logic                  accept;
  logic                  packet_start;
  logic [3:0]            opcode;
  logic [1:0]            expected_beat;
  logic                  slot_now;
  logic                  slot_credit_now;
  logic                  credit_ok;
  logic                  queue_ok;
  logic [4:0]            credits_used;
  logic [4:0]            credits_kept;
  logic [2:0]            queue_used;
  logic [2:0]            queue_kept;
  logic                  opcode_lookup;
  logic                  take_credit;
  logic                  take_entry;
  logic [1:0]            return_credits;

  logic [BEAT_WIDTH-1:0] beat;
  logic                  beat_valid;
  logic [1:0]            beat_index;
  logic                  beat_slot;
  logic                  beat_credit;
  logic [3:0]            beat_opcode;
  logic                  beat_lookup;

  // --------------------------------------------------------------------------
  // Accept
  // --------------------------------------------------------------------------
  // A synchronizer of its own beside the port drops in_ready as soon as
  // rst_n falls, without a long wire from the core reset. The gate stays off
  // the fanout of accept, and a beat counted while the core reset is on its
  // way is flushed by that reset.
  logic port_enable;

  acl_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_enable)
  );

  assign in_ready     = ready & port_enable;
  assign accept       = in_valid & ready;
  assign opcode       = in_data[127:124];
  assign packet_start = (expected_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_beat <= 2'd0;
    end else if (accept) begin
      if (!packet_start) begin
        expected_beat <= (expected_beat == 2'd2) ? 2'd0 : expected_beat + 2'd1;
      end else if (opcode == OP_INSERT) begin
        expected_beat <= 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits and queue space
  // --------------------------------------------------------------------------
  // The counts without this edge's beat are formed from registers alone, so
  // the input port only picks between a count and its successor. A slot's
  // credit never meets an accepted beat, because in_ready is low in a slot.
  assign opcode_lookup  = (opcode == OP_LOOKUP);
  assign take_credit    = accept & packet_start & opcode_lookup;
  assign take_entry     = accept & packet_start & ~opcode_lookup;
  assign return_credits = 2'(credit_release) + 2'(result_delivered);
  assign credits_kept   = credits_used + 5'(slot_credit_now) - 5'(return_credits);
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

  assign credit_ok = (credits_used <= 5'(CREDIT_LIMIT - 2));
  assign queue_ok  = (queue_used <= 3'(QUEUE_LIMIT - 2));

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
  // Ingress register (edge 0)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid  <= 1'b0;
      beat_index  <= 2'd0;
      beat_slot   <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      beat_valid  <= accept;
      beat_index  <= expected_beat;
      beat_slot   <= slot_now;
      beat_credit <= slot_credit_now;
    end
  end

  // Loaded whenever ready, so that in_valid stays off the 128 enables. A beat
  // loaded without in_valid is never used, because beat_valid is low.
  always_ff @(posedge clk) begin
    if (ready) begin
      beat <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode register (edge 1)
  // --------------------------------------------------------------------------
  assign beat_opcode = beat[127:124];
  assign beat_lookup = beat_valid & (beat_index == 2'd0) & (beat_opcode == OP_LOOKUP);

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
  assign queue_beat  = beat_index;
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
