// ============================================================================
// acl_rule_manager.sv
// Configuration queue, slot states, descriptors and slice commands
// ============================================================================

module acl_rule_manager
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    queue_write,
  input  logic [1:0]              queue_beat,
  input  logic [2:0]              queue_kind,
  input  logic [BEAT_WIDTH-1:0]   queue_data,
  output logic                    queue_pop,
  input  logic                    halt,

  input  logic                    decode_slot,
  input  logic                    decode_credit,
  output logic                    commit_token,

  input  logic                    merge_slot,
  output logic                    action_write,
  output logic [7:0]              action_address,
  output logic [ACTION_WIDTH-1:0] action_data,
  output logic                    answer_write,
  output logic [2:0]              answer_kind,
  output logic [1:0]              answer_status,
  output logic [TAG_WIDTH-1:0]    answer_tag,
  output logic [7:0]              answer_index,
  output logic [ACTION_WIDTH-1:0] answer_data,
  input  logic                    answer_space,
  input  logic                    answer_waiting,

  input  logic [SLICES-1:0]       slice_done,
  output logic [SLICES-1:0]       command_valid,
  output logic [1:0]              command_op,
  output logic [LOCAL_BITS-1:0]   command_bit,
  output logic [KEY_WIDTH-1:0]    command_low,
  output logic [KEY_WIDTH-1:0]    command_high,
  output logic [SLICES-1:0]       slices_busy,

  output logic                    initialized,
  output logic                    update_work
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    READ_DATA,
    DELETE_DATA,
    DELETE_STATE,
    INSERT_LOAD,
    INSERT_FORMAT,
    INSERT_CHECK,
    INSERT_WRITE,
    COMMAND_PREPARE,
    COMMAND_ISSUE,
    COMMIT_WAIT,
    COPY_WAIT
  } manager_state_t;

  // --------------------------------------------------------------------------
  // Slot arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [1:0] slice_of(input logic [7:0] slot);
    if (9'(slot) >= 9'(3 * RULES_PER_SLICE)) begin
      return 2'd3;
    end
    if (9'(slot) >= 9'(2 * RULES_PER_SLICE)) begin
      return 2'd2;
    end
    if (9'(slot) >= 9'(RULES_PER_SLICE)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [LOCAL_BITS-1:0] local_bit_of(input logic [7:0] slot);
    logic [8:0] base;
    base = 9'(slice_of(slot)) * 9'(RULES_PER_SLICE);
    return LOCAL_BITS'(9'(slot) - base);
  endfunction

  function automatic logic slot_exists(input logic [7:0] slot);
    return 9'(slot) < 9'(SLOTS);
  endfunction

  // --------------------------------------------------------------------------
  // Configuration queue
  // --------------------------------------------------------------------------
  logic                    head_valid;
  logic [2:0]              head_kind;
  logic [TAG_WIDTH-1:0]    head_tag;
  logic [103:16]           head_arguments;
  logic [31:0]             head_source_prefix;
  logic [31:0]             head_destination_prefix;
  logic [5:0]              head_source_length;
  logic [5:0]              head_destination_length;
  logic [ACTION_WIDTH-1:0] head_action;
  logic [7:0]              head_slot;
  logic [1:0]              head_word;

  acl_config_queue u_queue (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .write                   (queue_write),
    .write_beat              (queue_beat),
    .write_kind              (queue_kind),
    .write_data              (queue_data),
    .pop                     (queue_pop),
    .head_valid              (head_valid),
    .head_kind               (head_kind),
    .head_tag                (head_tag),
    .head_arguments          (head_arguments),
    .head_source_prefix      (head_source_prefix),
    .head_destination_prefix (head_destination_prefix),
    .head_source_length      (head_source_length),
    .head_destination_length (head_destination_length),
    .head_action             (head_action)
  );

  assign head_slot = head_arguments[103:96];
  assign head_word = head_arguments[89:88];

  // --------------------------------------------------------------------------
  // Working registers
  // --------------------------------------------------------------------------
  manager_state_t          state;
  manager_state_t          next_state;
  logic [SLICES-1:0]       marks;
  logic                    changed;
  logic [7:0]              clear_address;
  logic [7:0]              first_slot;
  logic [TAG_WIDTH-1:0]    tag;
  logic [1:0]              read_word;
  logic [1:0]              read_state;
  logic [1:0]              operation;
  logic [3:0]              pieces;
  logic [3:0]              piece;
  logic [1:0]              source_index;
  logic [1:0]              destination_index;
  logic [31:0]             source_prefix;
  logic [31:0]             destination_prefix;
  logic [5:0]              source_length;
  logic [5:0]              destination_length;
  logic [15:0]             source_port_low;
  logic [15:0]             source_port_high;
  logic [15:0]             destination_port_low;
  logic [15:0]             destination_port_high;
  logic [7:0]              protocol_low;
  logic [7:0]              protocol_high;
  logic [ACTION_WIDTH-1:0] action;
  logic                    action_pending;
  logic [1:0]              slot_state [SLOTS];

  // --------------------------------------------------------------------------
  // Translator
  // --------------------------------------------------------------------------
  logic [1:0] destination_pieces;
  logic [3:0] rule_pieces;

  acl_translator u_translator (
    .clk                   (clk),
    .source_prefix         (source_prefix),
    .source_length         (source_length),
    .destination_prefix    (destination_prefix),
    .destination_length    (destination_length),
    .source_port_low       (source_port_low),
    .source_port_high      (source_port_high),
    .destination_port_low  (destination_port_low),
    .destination_port_high (destination_port_high),
    .protocol_low          (protocol_low),
    .protocol_high         (protocol_high),
    .source_piece          (source_index),
    .destination_piece     (destination_index),
    .destination_pieces    (destination_pieces),
    .rule_pieces           (rule_pieces),
    .range_low             (command_low),
    .range_high            (command_high)
  );

  // --------------------------------------------------------------------------
  // Descriptor store
  // --------------------------------------------------------------------------
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [255:0] store_write_data;
  logic [255:0] store_read_data;

  acl_descriptor_ram u_descriptor_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // Descriptor fields as read back
  logic [31:0]   stored_source_prefix;
  logic [31:0]   stored_destination_prefix;
  logic [15:0]   stored_source_port_low;
  logic [15:0]   stored_source_port_high;
  logic [15:0]   stored_destination_port_low;
  logic [15:0]   stored_destination_port_high;
  logic [7:0]    stored_protocol_low;
  logic [7:0]    stored_protocol_high;
  logic [5:0]    stored_source_length;
  logic [5:0]    stored_destination_length;
  logic [3:0]    stored_pieces;
  logic [3:0]    stored_piece;

  assign stored_source_prefix         = store_read_data[127:96];
  assign stored_destination_prefix    = store_read_data[95:64];
  assign stored_source_port_low       = store_read_data[191:176];
  assign stored_source_port_high      = store_read_data[175:160];
  assign stored_destination_port_low  = store_read_data[159:144];
  assign stored_destination_port_high = store_read_data[143:128];
  assign stored_protocol_low          = store_read_data[255:248];
  assign stored_protocol_high         = store_read_data[247:240];
  assign stored_source_length         = store_read_data[237:232];
  assign stored_destination_length    = store_read_data[229:224];
  assign stored_pieces                = store_read_data[219:216];
  assign stored_piece                 = store_read_data[211:208];

  // --------------------------------------------------------------------------
  // Current piece
  // --------------------------------------------------------------------------
  logic [7:0]           slot_index;
  logic [SLOT_BITS-1:0] state_index;
  logic [1:0]           indexed_state;
  logic                 last_piece;
  logic [8:0]           last_slot;
  logic                 format_error;
  logic [1:0]           target_slice;

  // Only existing slots index the array, so the cast loses no slot
  assign state_index   = SLOT_BITS'((state == IDLE) ? head_slot : slot_index);
  assign indexed_state = slot_state[state_index];
  assign last_piece    = (piece == pieces - 4'd1);
  assign last_slot     = 9'(first_slot) + 9'(rule_pieces) - 9'd1;
  assign target_slice  = slice_of(slot_index);

  assign format_error = (source_length > 6'd32)
                      | (destination_length > 6'd32)
                      | (source_port_low > source_port_high)
                      | (destination_port_low > destination_port_high)
                      | (protocol_low > protocol_high);

  // The working registers hold the last packet, so the clearing after reset
  // writes zeros in their place.
  logic [255:0] descriptor_word;

  assign store_write_data = (state == CLEAR) ? '0 : descriptor_word;

  assign descriptor_word = {protocol_low,
                             protocol_high,
                             2'b00,
                             source_length,
                             2'b00,
                             destination_length,
                             4'd0,
                             pieces,
                             4'd0,
                             piece,
                             first_slot,
                             8'd0,
                             source_port_low,
                             source_port_high,
                             destination_port_low,
                             destination_port_high,
                             source_prefix,
                             destination_prefix,
                             action};

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic                    load_answer;
  logic [2:0]              next_answer_kind;
  logic [1:0]              next_answer_status;
  logic [7:0]              next_answer_index;
  logic [ACTION_WIDTH-1:0] next_answer_data;
  logic                    load_insert;
  logic                    load_delete;
  logic                    write_piece;
  logic                    delete_piece;
  logic                    issue_command;
  logic                    advance_piece;
  logic                    restart_piece;
  logic                    mark_changed;
  logic [ACTION_WIDTH-1:0] read_answer;

  // The state is the one seen when the read-back left the queue. Nothing
  // changes a slot's state between then and the answer, and the register
  // keeps the slot-state decode off the answer path.
  always_comb begin
    read_answer = store_read_data[64*read_word +: 64];
    if (read_word == 2'd3) begin
      read_answer[1:0] = read_state;
    end
  end

  always_comb begin
    next_state         = state;
    queue_pop          = 1'b0;
    load_answer        = 1'b0;
    next_answer_kind   = head_kind;
    next_answer_status = STATUS_OK;
    next_answer_index  = 8'd0;
    next_answer_data   = '0;
    load_insert        = 1'b0;
    load_delete        = 1'b0;
    write_piece        = 1'b0;
    delete_piece       = 1'b0;
    issue_command      = 1'b0;
    advance_piece      = 1'b0;
    restart_piece      = 1'b0;
    mark_changed       = 1'b0;
    commit_token       = 1'b0;
    store_enable       = 1'b0;
    store_write        = 1'b0;
    store_address      = slot_index;

    case (state)
      CLEAR: begin
        store_enable  = 1'b1;
        store_write   = 1'b1;
        store_address = clear_address;
        if (clear_address == 8'(SLOTS - 1)) begin
          next_state = IDLE;
        end
      end

      IDLE: begin
        store_address = head_slot;
        if (head_valid && !halt && answer_space && !action_pending) begin
          queue_pop         = 1'b1;
          restart_piece     = 1'b1;
          next_answer_index = head_slot;
          case (head_kind)
            KIND_INSERT: begin
              load_insert = 1'b1;
              next_state  = INSERT_LOAD;
            end
            KIND_DELETE: begin
              if (!slot_exists(head_slot) || indexed_state == SLOT_FREE || indexed_state == SLOT_PENDING_DELETE) begin
                load_answer        = 1'b1;
                next_answer_status = STATUS_SLOT;
              end else begin
                store_enable = 1'b1;
                next_state   = DELETE_DATA;
              end
            end
            KIND_COMMIT: begin
              next_answer_index = 8'd0;
              if (!changed) begin
                load_answer = 1'b1;
              end else begin
                next_state = COMMIT_WAIT;
              end
            end
            KIND_READ: begin
              if (!slot_exists(head_slot)) begin
                load_answer        = 1'b1;
                next_answer_status = STATUS_SLOT;
              end else begin
                store_enable = 1'b1;
                next_state   = READ_DATA;
              end
            end
            default: begin
              load_answer        = 1'b1;
              next_answer_status = STATUS_FORMAT;
              next_answer_index  = 8'd0;
            end
          endcase
        end
      end

      READ_DATA: begin
        load_answer       = 1'b1;
        next_answer_kind  = KIND_READ;
        next_answer_index = first_slot;
        next_answer_data  = read_answer;
        next_state        = IDLE;
      end

      DELETE_DATA: begin
        next_answer_kind  = KIND_DELETE;
        next_answer_index = first_slot;
        if (stored_piece != 4'd0) begin
          load_answer        = 1'b1;
          next_answer_status = STATUS_SLOT;
          next_state         = IDLE;
        end else begin
          load_delete = 1'b1;
          next_state  = DELETE_STATE;
        end
      end

      DELETE_STATE: begin
        delete_piece  = 1'b1;
        advance_piece = 1'b1;
        if (last_piece) begin
          mark_changed      = 1'b1;
          load_answer       = 1'b1;
          next_answer_kind  = KIND_DELETE;
          next_answer_index = first_slot;
          next_answer_data  = 64'(pieces);
          restart_piece     = 1'b1;
          next_state        = COMMAND_PREPARE;
        end
      end

      INSERT_LOAD: begin
        next_state = INSERT_FORMAT;
      end

      INSERT_FORMAT: begin
        next_answer_kind  = KIND_INSERT;
        next_answer_index = first_slot;
        if (format_error) begin
          load_answer        = 1'b1;
          next_answer_status = STATUS_FORMAT;
          next_state         = IDLE;
        end else if (last_slot >= 9'(SLOTS)) begin
          load_answer        = 1'b1;
          next_answer_status = STATUS_SLOT;
          next_state         = IDLE;
        end else begin
          next_state = INSERT_CHECK;
        end
      end

      INSERT_CHECK: begin
        next_answer_kind  = KIND_INSERT;
        next_answer_index = first_slot;
        if (indexed_state != SLOT_FREE) begin
          load_answer        = 1'b1;
          next_answer_status = STATUS_SLOT;
          next_state         = IDLE;
        end else if (last_piece) begin
          restart_piece = 1'b1;
          next_state    = INSERT_WRITE;
        end else begin
          advance_piece = 1'b1;
        end
      end

      INSERT_WRITE: begin
        if (!action_pending) begin
          store_enable  = 1'b1;
          store_write   = 1'b1;
          write_piece   = 1'b1;
          advance_piece = 1'b1;
          if (last_piece) begin
            mark_changed      = 1'b1;
            load_answer       = 1'b1;
            next_answer_kind  = KIND_INSERT;
            next_answer_index = first_slot;
            next_answer_data  = 64'(pieces);
            restart_piece     = 1'b1;
            next_state        = COMMAND_PREPARE;
          end
        end
      end

      COMMAND_PREPARE: begin
        next_state = COMMAND_ISSUE;
      end

      COMMAND_ISSUE: begin
        if (!halt && !marks[target_slice]) begin
          issue_command = 1'b1;
          advance_piece = 1'b1;
          next_state    = last_piece ? IDLE : COMMAND_PREPARE;
        end
      end

      COMMIT_WAIT: begin
        if (!halt && marks == '0 && decode_slot && decode_credit && !answer_waiting && !action_pending) begin
          commit_token     = 1'b1;
          load_answer      = 1'b1;
          next_answer_kind = KIND_COMMIT;
          next_answer_data = 64'd1;
          next_state       = COPY_WAIT;
        end
      end

      COPY_WAIT: begin
        if (marks == '0) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= CLEAR;
      clear_address <= '0;
      changed       <= 1'b0;
      initialized   <= 1'b0;
    end else begin
      state <= next_state;
      if (state == CLEAR) begin
        clear_address <= clear_address + 8'd1;
      end
      if (mark_changed) begin
        changed <= 1'b1;
      end else if (commit_token) begin
        changed <= 1'b0;
      end
      if (state != CLEAR && marks == '0) begin
        initialized <= 1'b1;
      end
    end
  end

  // Marks are set when the command or token leaves, and cleared by the done
  // pulse that ends that work. After reset they wait for the table clearing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marks <= '1;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (commit_token || command_valid[k]) begin
          marks[k] <= 1'b1;
        end else if (slice_done[k]) begin
          marks[k] <= 1'b0;
        end
      end
    end
  end

  assign slices_busy = marks;

  // --------------------------------------------------------------------------
  // Rule fields
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      first_slot <= head_slot;
      tag        <= head_tag;
      read_word  <= head_word;
      read_state <= indexed_state;
    end
    if (load_insert) begin
      operation             <= UPDATE_SET;
      protocol_high         <= head_arguments[95:88];
      protocol_low          <= head_arguments[87:80];
      destination_port_high <= head_arguments[79:64];
      destination_port_low  <= head_arguments[63:48];
      source_port_high      <= head_arguments[47:32];
      source_port_low       <= head_arguments[31:16];
      source_prefix         <= head_source_prefix;
      destination_prefix    <= head_destination_prefix;
      source_length         <= head_source_length;
      destination_length    <= head_destination_length;
      action                <= head_action;
    end
    if (load_delete) begin
      operation             <= UPDATE_CLEAR;
      pieces                <= stored_pieces;
      protocol_high         <= stored_protocol_high;
      protocol_low          <= stored_protocol_low;
      destination_port_high <= stored_destination_port_high;
      destination_port_low  <= stored_destination_port_low;
      source_port_high      <= stored_source_port_high;
      source_port_low       <= stored_source_port_low;
      source_prefix         <= stored_source_prefix;
      destination_prefix    <= stored_destination_prefix;
      source_length         <= stored_source_length;
      destination_length    <= stored_destination_length;
    end
    if (state == INSERT_FORMAT) begin
      pieces <= rule_pieces;
    end
  end

  // The slot of the current piece is kept as a register of its own, which
  // keeps an adder out of the slot-state decode
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      slot_index <= head_slot;
    end else if (restart_piece) begin
      slot_index <= first_slot;
    end else if (advance_piece) begin
      slot_index <= slot_index + 8'd1;
    end
  end

  // Piece number and its position in the source and destination splits
  always_ff @(posedge clk) begin
    if (restart_piece) begin
      piece             <= 4'd0;
      source_index      <= 2'd0;
      destination_index <= 2'd0;
    end else if (advance_piece) begin
      piece <= piece + 4'd1;
      if (destination_index == destination_pieces - 2'd1) begin
        source_index      <= source_index + 2'd1;
        destination_index <= 2'd0;
      end else begin
        destination_index <= destination_index + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset_n) begin
        slot_state[s] <= SLOT_FREE;
      end else if (commit_token) begin
        if (slot_state[s] == SLOT_PENDING_ADD) begin
          slot_state[s] <= SLOT_LIVE;
        end else if (slot_state[s] == SLOT_PENDING_DELETE) begin
          slot_state[s] <= SLOT_FREE;
        end
      end else if (write_piece && slot_index == 8'(s)) begin
        slot_state[s] <= SLOT_PENDING_ADD;
      end else if (delete_piece && slot_index == 8'(s)) begin
        slot_state[s] <= (slot_state[s] == SLOT_LIVE) ? SLOT_PENDING_DELETE : SLOT_FREE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice commands
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      command_valid[k] = issue_command & (target_slice == 2'(k));
    end
  end

  assign command_op  = operation;
  assign command_bit = local_bit_of(slot_index);

  // --------------------------------------------------------------------------
  // Action write
  // --------------------------------------------------------------------------
  // Written in the next update slot that reaches the action table. The slot
  // is FREE until this insert, so no live rule reads the old action.
  assign action_write = merge_slot & action_pending;
  assign action_data  = action;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      action_pending <= 1'b0;
    end else if (write_piece) begin
      action_pending <= 1'b1;
    end else if (action_write) begin
      action_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_piece) begin
      action_address <= slot_index;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------
  // The answer goes straight into the answer buffer at the merge stage. A
  // packet leaves the queue only while the buffer has a free entry, so its
  // answer always finds room. A commit's answer is written with its token,
  // when no earlier answer is still waiting for a slot, so both ride the
  // same slot.
  assign answer_write  = load_answer;
  assign answer_kind   = next_answer_kind;
  assign answer_status = next_answer_status;
  assign answer_tag    = (state == IDLE) ? head_tag : tag;
  assign answer_index  = next_answer_index;
  assign answer_data   = next_answer_data;

  // --------------------------------------------------------------------------
  // Slot demand
  // --------------------------------------------------------------------------
  assign update_work = head_valid | (state != IDLE) | answer_waiting | action_pending | (|marks);

endmodule
