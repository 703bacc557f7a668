// ============================================================================
// acl_tb_pkg.sv
// Reference model, rule translation and beats of the testbench
// ============================================================================

package acl_tb_pkg;

  import acl_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit [7:0]  first;
    bit [31:0] src_prefix;
    bit [5:0]  src_length;
    bit [31:0] dst_prefix;
    bit [5:0]  dst_length;
    bit [15:0] src_port_lo;
    bit [15:0] src_port_hi;
    bit [15:0] dst_port_lo;
    bit [15:0] dst_port_hi;
    bit [7:0]  proto_lo;
    bit [7:0]  proto_hi;
    bit [63:0] action;
  } rule_t;

  typedef struct packed {
    bit [7:0] high_lo;
    bit [7:0] high_hi;
    bit [7:0] low_lo;
    bit [7:0] low_hi;
  } port_piece_t;

  typedef bit [MAX_PIECES-1:0][KEY_WIDTH-1:0] piece_ranges_t;

  typedef struct packed {
    bit [2:0]              kind;
    bit [1:0]              status;
    bit [TAG_WIDTH-1:0]    tag;
    bit                    hit;
    bit [7:0]              index;
    bit [ACTION_WIDTH-1:0] action;
  } result_t;

  // --------------------------------------------------------------------------
  // IDCODE fields
  // --------------------------------------------------------------------------
  // A metal-only revision raises the version, and changes this constant alone
  localparam bit [3:0]  EXPECTED_VERSION      = 4'hA;
  localparam bit [15:0] EXPECTED_PART         = 16'hAC15;
  localparam bit [10:0] EXPECTED_MANUFACTURER = 11'h000;

  // The wrong fields of a value read, or an empty string
  function automatic string idcode_errors(bit [31:0] value);
    string fields [$];
    string text;
    if (value[31:28] != EXPECTED_VERSION)
      fields.push_back($sformatf("version %x, expected %x", value[31:28], EXPECTED_VERSION));
    if (value[27:12] != EXPECTED_PART)
      fields.push_back($sformatf("part number %04x, expected %04x", value[27:12], EXPECTED_PART));
    if (value[11:1] != EXPECTED_MANUFACTURER)
      fields.push_back($sformatf("manufacturer %03x, expected %03x", value[11:1], EXPECTED_MANUFACTURER));
    if (value[0] != 1'b1) fields.push_back("bit 0 is 0, expected 1");
    text = "";
    foreach (fields[i]) text = i == 0 ? fields[i] : {text, "; ", fields[i]};
    return text;
  endfunction

  localparam int SHAPE_HOST   = 0;
  localparam int SHAPE_SUBNET = 1;
  localparam int SHAPE_RANGES = 2;
  localparam int SHAPE_ANY    = 3;

  // --------------------------------------------------------------------------
  // Field checks
  // --------------------------------------------------------------------------
  function automatic bit rule_format_ok(rule_t rule);
    return rule.src_length <= 32 && rule.dst_length <= 32 &&
           rule.src_port_lo <= rule.src_port_hi &&
           rule.dst_port_lo <= rule.dst_port_hi &&
           rule.proto_lo <= rule.proto_hi;
  endfunction

  // --------------------------------------------------------------------------
  // Prefix byte ranges
  // --------------------------------------------------------------------------
  // Byte j of a prefix, j = 0 the most significant, as {hi, lo}
  function automatic bit [15:0] prefix_byte_range(bit [31:0] prefix, bit [5:0] length, int j);
    int        fixed;
    bit [15:0] wide_mask;
    bit [7:0]  mask;
    bit [7:0]  value;
    bit [7:0]  lo;
    fixed = int'(length) - 8 * j;
    if (fixed < 0) fixed = 0;
    if (fixed > 8) fixed = 8;
    wide_mask = 16'h00FF << (8 - fixed);
    mask      = wide_mask[7:0];
    value     = prefix[31 - 8 * j -: 8];
    lo        = value & mask;
    return {lo | ~mask, lo};
  endfunction

  // --------------------------------------------------------------------------
  // Port range pieces
  // --------------------------------------------------------------------------
  function automatic int split_port_range(bit [15:0] lo, bit [15:0] hi,
                                          output port_piece_t [2:0] pieces);
    bit [7:0] lh;
    bit [7:0] ll;
    bit [7:0] hh;
    bit [7:0] hl;
    int       count;
    int       middle_lo;
    int       middle_hi;
    lh     = lo[15:8];
    ll     = lo[7:0];
    hh     = hi[15:8];
    hl     = hi[7:0];
    count  = 0;
    pieces = '0;
    if (lh == hh) begin
      pieces[0] = '{high_lo: lh, high_hi: lh, low_lo: ll, low_hi: hl};
      return 1;
    end
    middle_lo = int'(lh);
    middle_hi = int'(hh);
    if (ll != 8'd0) begin
      pieces[count] = '{high_lo: lh, high_hi: lh, low_lo: ll, low_hi: 8'd255};
      count++;
      middle_lo = int'(lh) + 1;
    end
    if (hl != 8'd255) middle_hi = int'(hh) - 1;
    if (middle_lo <= middle_hi) begin
      pieces[count] = '{high_lo: 8'(middle_lo), high_hi: 8'(middle_hi), low_lo: 8'd0, low_hi: 8'd255};
      count++;
    end
    if (hl != 8'd255) begin
      pieces[count] = '{high_lo: hh, high_hi: hh, low_lo: 8'd0, low_hi: hl};
      count++;
    end
    return count;
  endfunction

  function automatic int rule_piece_count(rule_t rule);
    port_piece_t [2:0] pieces;
    int                source_count;
    int                destination_count;
    source_count      = split_port_range(rule.src_port_lo, rule.src_port_hi, pieces);
    destination_count = split_port_range(rule.dst_port_lo, rule.dst_port_hi, pieces);
    return source_count * destination_count;
  endfunction

  // --------------------------------------------------------------------------
  // Rule translation
  // --------------------------------------------------------------------------
  // Key byte t sits in [8t+7:8t] of lo and hi, as on the slice update port
  function automatic int rule_pieces(rule_t rule, output piece_ranges_t lo, output piece_ranges_t hi);
    port_piece_t [2:0] source;
    port_piece_t [2:0] destination;
    int                source_count;
    int                destination_count;
    int                k;
    bit [15:0]         range;
    lo = '0;
    hi = '0;
    source_count      = split_port_range(rule.src_port_lo, rule.src_port_hi, source);
    destination_count = split_port_range(rule.dst_port_lo, rule.dst_port_hi, destination);
    for (int i = 0; i < source_count; i++) begin
      for (int j = 0; j < destination_count; j++) begin
        k = i * destination_count + j;
        for (int b = 0; b < 4; b++) begin
          range                    = prefix_byte_range(rule.src_prefix, rule.src_length, b);
          lo[k][8 * (12 - b) +: 8] = range[7:0];
          hi[k][8 * (12 - b) +: 8] = range[15:8];
          range                    = prefix_byte_range(rule.dst_prefix, rule.dst_length, b);
          lo[k][8 * (8 - b) +: 8]  = range[7:0];
          hi[k][8 * (8 - b) +: 8]  = range[15:8];
        end
        lo[k][39:32] = source[i].high_lo;
        hi[k][39:32] = source[i].high_hi;
        lo[k][31:24] = source[i].low_lo;
        hi[k][31:24] = source[i].low_hi;
        lo[k][23:16] = destination[j].high_lo;
        hi[k][23:16] = destination[j].high_hi;
        lo[k][15:8]  = destination[j].low_lo;
        hi[k][15:8]  = destination[j].low_hi;
        lo[k][7:0]   = rule.proto_lo;
        hi[k][7:0]   = rule.proto_hi;
      end
    end
    return source_count * destination_count;
  endfunction

  function automatic bit key_in_piece(bit [KEY_WIDTH-1:0] key, bit [KEY_WIDTH-1:0] lo,
                                      bit [KEY_WIDTH-1:0] hi);
    for (int t = 0; t < KEY_BYTES; t++) begin
      if (key[8 * t +: 8] < lo[8 * t +: 8] || key[8 * t +: 8] > hi[8 * t +: 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor words
  // --------------------------------------------------------------------------
  // The state field of word 3 is left 0 and filled at read-back
  function automatic bit [3:0][63:0] rule_descriptor(rule_t rule, int pieces, int piece);
    bit [3:0][63:0] words;
    words           = '0;
    words[0]        = rule.action;
    words[1]        = {rule.src_prefix, rule.dst_prefix};
    words[2]        = {rule.src_port_lo, rule.src_port_hi, rule.dst_port_lo, rule.dst_port_hi};
    words[3][63:56] = rule.proto_lo;
    words[3][55:48] = rule.proto_hi;
    words[3][45:40] = rule.src_length;
    words[3][37:32] = rule.dst_length;
    words[3][27:24] = 4'(pieces);
    words[3][19:16] = 4'(piece);
    words[3][15:8]  = rule.first;
    return words;
  endfunction

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // Every encoder starts from random filler, so ignored bits never read as 0
  function automatic bit [BEAT_WIDTH-1:0] beat_header(bit [3:0] opcode, bit [15:0] tag,
                                                      bit [BEAT_WIDTH-1:0] filler);
    bit [BEAT_WIDTH-1:0] beat;
    beat            = filler;
    beat[127:124]   = opcode;
    beat[119:104]   = tag;
    return beat;
  endfunction

  function automatic bit [BEAT_WIDTH-1:0] beat_lookup(bit [15:0] tag, bit [KEY_WIDTH-1:0] key,
                                                      bit [BEAT_WIDTH-1:0] filler);
    bit [BEAT_WIDTH-1:0] beat;
    beat        = beat_header(OP_LOOKUP, tag, filler);
    beat[103:0] = key;
    return beat;
  endfunction

  function automatic bit [BEAT_WIDTH-1:0] beat_insert0(rule_t rule, bit [15:0] tag,
                                                       bit [BEAT_WIDTH-1:0] filler);
    bit [BEAT_WIDTH-1:0] beat;
    beat          = beat_header(OP_INSERT, tag, filler);
    beat[103:96]  = rule.first;
    beat[95:88]   = rule.proto_hi;
    beat[87:80]   = rule.proto_lo;
    beat[79:64]   = rule.dst_port_hi;
    beat[63:48]   = rule.dst_port_lo;
    beat[47:32]   = rule.src_port_hi;
    beat[31:16]   = rule.src_port_lo;
    return beat;
  endfunction

  function automatic bit [BEAT_WIDTH-1:0] beat_insert1(rule_t rule, bit [BEAT_WIDTH-1:0] filler);
    bit [BEAT_WIDTH-1:0] beat;
    beat          = filler;
    beat[127:96]  = rule.src_prefix;
    beat[95:64]   = rule.dst_prefix;
    beat[61:56]   = rule.src_length;
    beat[53:48]   = rule.dst_length;
    return beat;
  endfunction

  function automatic bit [BEAT_WIDTH-1:0] beat_insert2(rule_t rule, bit [BEAT_WIDTH-1:0] filler);
    bit [BEAT_WIDTH-1:0] beat;
    beat        = filler;
    beat[63:0]  = rule.action;
    return beat;
  endfunction

  function automatic rule_t decode_insert(bit [BEAT_WIDTH-1:0] beat0, bit [BEAT_WIDTH-1:0] beat1,
                                          bit [BEAT_WIDTH-1:0] beat2);
    rule_t rule;
    rule.first       = beat0[103:96];
    rule.proto_hi    = beat0[95:88];
    rule.proto_lo    = beat0[87:80];
    rule.dst_port_hi = beat0[79:64];
    rule.dst_port_lo = beat0[63:48];
    rule.src_port_hi = beat0[47:32];
    rule.src_port_lo = beat0[31:16];
    rule.src_prefix  = beat1[127:96];
    rule.dst_prefix  = beat1[95:64];
    rule.src_length  = beat1[61:56];
    rule.dst_length  = beat1[53:48];
    rule.action      = beat2[63:0];
    return rule;
  endfunction

  function automatic bit [BEAT_WIDTH-1:0] beat_slot(bit [3:0] opcode, bit [15:0] tag, int slot,
                                                    bit [1:0] word, bit [BEAT_WIDTH-1:0] filler);
    bit [BEAT_WIDTH-1:0] beat;
    beat          = beat_header(opcode, tag, filler);
    beat[103:96]  = 8'(slot);
    if (opcode == OP_READ) beat[89:88] = word;
    return beat;
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("kind %0d status %0d tag %04x hit %0d index %02x action %016x", result.kind,
                     result.status, result.tag, result.hit, result.index, result.action);
  endfunction

  function automatic bit [KEY_WIDTH-1:0] make_key(bit [31:0] source, bit [31:0] destination,
                                                  bit [15:0] source_port, bit [15:0] destination_port,
                                                  bit [7:0] protocol);
    return {source, destination, source_port, destination_port, protocol};
  endfunction

  // ==========================================================================
  // Reference model, random numbers and stimulus
  // ==========================================================================
  class acl_tb_model;

    bit [63:0]          prng_state;
    bit [1:0]           state      [SLOTS];
    bit [3:0][63:0]     descriptor [SLOTS];
    bit [KEY_WIDTH-1:0] lo         [SLOTS];
    bit [KEY_WIDTH-1:0] hi         [SLOTS];
    bit                 dirty;
    int                 live_slots [$];
    int                 key_slots  [$];

    function new(int seed);
      prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (prng_state == 0) prng_state = 64'h1;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // Own generator, so that every simulator draws the same sequence
    function bit [31:0] random32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // Draws are made one per statement, because the order of calls within
    // one expression differs between simulators
    function bit [BEAT_WIDTH-1:0] random_beat();
      bit [BEAT_WIDTH-1:0] beat;
      for (int i = 0; i < 4; i++) beat[32 * i +: 32] = random32();
      return beat;
    endfunction

    function bit [63:0] random64();
      bit [63:0] value;
      value[31:0]  = random32();
      value[63:32] = random32();
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        state[s]      = SLOT_FREE;
        descriptor[s] = '0;
        lo[s]         = '0;
        hi[s]         = '0;
      end
      dirty = 1'b0;
      live_slots.delete();
      key_slots.delete();
    endfunction

    function void rebuild_live();
      live_slots.delete();
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == SLOT_LIVE || state[s] == SLOT_PENDING_DELETE) live_slots.push_back(s);
      end
    endfunction

    function void remember_key_slot(int slot);
      key_slots.push_back(slot);
      if (key_slots.size() > 96) void'(key_slots.pop_front());
    endfunction

    function int occupied_slots();
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++) if (state[s] != SLOT_FREE) count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    function result_t lookup(bit [KEY_WIDTH-1:0] key, bit [TAG_WIDTH-1:0] tag);
      result_t result;
      int      slot;
      result      = '0;
      result.kind = KIND_LOOKUP;
      result.tag  = tag;
      for (int i = 0; i < live_slots.size(); i++) begin
        slot = live_slots[i];
        if (!result.hit && key_in_piece(key, lo[slot], hi[slot])) begin
          result.hit    = 1'b1;
          result.index  = 8'(slot);
          result.action = descriptor[slot][0];
        end
      end
      return result;
    endfunction

    // Carries out one packet and returns its answer
    function result_t execute(bit [BEAT_WIDTH-1:0] beat0, bit [BEAT_WIDTH-1:0] beat1,
                              bit [BEAT_WIDTH-1:0] beat2);
      result_t       result;
      rule_t         rule;
      piece_ranges_t piece_lo;
      piece_ranges_t piece_hi;
      int            pieces;
      int            slot;
      int            word;
      bit            free;
      result     = '0;
      result.tag = beat0[119:104];
      case (beat0[127:124])
        OP_INSERT: begin
          result.kind  = KIND_INSERT;
          rule         = decode_insert(beat0, beat1, beat2);
          result.index = rule.first;
          if (!rule_format_ok(rule)) begin
            result.status = STATUS_FORMAT;
          end else begin
            pieces = rule_pieces(rule, piece_lo, piece_hi);
            free   = 1'b1;
            for (int k = 0; k < pieces; k++) begin
              slot = int'(rule.first) + k;
              if (slot >= SLOTS) free = 1'b0;
              else if (state[slot] != SLOT_FREE) free = 1'b0;
            end
            if (!free) begin
              result.status = STATUS_SLOT;
            end else begin
              for (int k = 0; k < pieces; k++) begin
                slot             = int'(rule.first) + k;
                state[slot]      = SLOT_PENDING_ADD;
                descriptor[slot] = rule_descriptor(rule, pieces, k);
                lo[slot]         = piece_lo[k];
                hi[slot]         = piece_hi[k];
                remember_key_slot(slot);
              end
              dirty              = 1'b1;
              result.action[3:0] = 4'(pieces);
            end
          end
        end
        OP_DELETE: begin
          result.kind  = KIND_DELETE;
          slot         = int'(beat0[103:96]);
          result.index = 8'(slot);
          if (slot >= SLOTS) begin
            result.status = STATUS_SLOT;
          end else if (state[slot] == SLOT_FREE || state[slot] == SLOT_PENDING_DELETE) begin
            result.status = STATUS_SLOT;
          end else if (descriptor[slot][3][19:16] != 4'd0) begin
            result.status = STATUS_SLOT;
          end else begin
            pieces = int'(descriptor[slot][3][27:24]);
            for (int k = 0; k < pieces; k++) begin
              if (slot + k < SLOTS) begin
                if (state[slot + k] == SLOT_LIVE) state[slot + k] = SLOT_PENDING_DELETE;
                else if (state[slot + k] == SLOT_PENDING_ADD) state[slot + k] = SLOT_FREE;
              end
            end
            dirty              = 1'b1;
            result.action[3:0] = 4'(pieces);
          end
        end
        OP_COMMIT: begin
          result.kind = KIND_COMMIT;
          if (dirty) begin
            for (int s = 0; s < SLOTS; s++) begin
              if (state[s] == SLOT_PENDING_ADD) state[s] = SLOT_LIVE;
              else if (state[s] == SLOT_PENDING_DELETE) state[s] = SLOT_FREE;
            end
            rebuild_live();
            dirty            = 1'b0;
            result.action[0] = 1'b1;
          end
        end
        OP_READ: begin
          result.kind  = KIND_READ;
          slot         = int'(beat0[103:96]);
          word         = int'(beat0[89:88]);
          result.index = 8'(slot);
          if (slot >= SLOTS) begin
            result.status = STATUS_SLOT;
          end else begin
            result.action = descriptor[slot][word];
            if (word == 3) result.action[1:0] = state[slot];
          end
        end
        default: begin
          result.kind   = KIND_UNKNOWN;
          result.status = STATUS_FORMAT;
        end
      endcase
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Keys
    // ------------------------------------------------------------------------
    function bit [7:0] byte_in_range(bit [7:0] range_lo, bit [7:0] range_hi);
      int choice;
      choice = random_below(8);
      if (choice == 0) return range_lo;
      if (choice == 1) return range_hi;
      return 8'(int'(range_lo) + random_below(int'(range_hi) - int'(range_lo) + 1));
    endfunction

    // A key inside a stored piece, or with one byte just outside it
    function bit [KEY_WIDTH-1:0] key_near_slot(int slot, bit outside);
      bit [KEY_WIDTH-1:0] key;
      bit [7:0]           byte_lo;
      bit [7:0]           byte_hi;
      int                 t;
      for (int b = 0; b < KEY_BYTES; b++) key[8 * b +: 8] = byte_in_range(lo[slot][8 * b +: 8],
                                                                         hi[slot][8 * b +: 8]);
      if (outside) begin
        t       = random_below(KEY_BYTES);
        byte_lo = lo[slot][8 * t +: 8];
        byte_hi = hi[slot][8 * t +: 8];
        if (byte_lo != 8'd0 && (byte_hi == 8'd255 || chance(50))) key[8 * t +: 8] = byte_lo - 8'd1;
        else if (byte_hi != 8'd255) key[8 * t +: 8] = byte_hi + 8'd1;
      end
      return key;
    endfunction

    function bit [KEY_WIDTH-1:0] generate_key();
      bit [BEAT_WIDTH-1:0] filler;
      int                  choice;
      filler = random_beat();
      choice = random_below(100);
      if (key_slots.size() != 0 && choice < 75)
        return key_near_slot(key_slots[random_below(key_slots.size())], choice >= 55);
      return filler[KEY_WIDTH-1:0];
    endfunction

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------
    function rule_t make_rule(int first, bit [31:0] source, int source_length, bit [31:0] destination,
                              int destination_length, int source_lo, int source_hi, int destination_lo,
                              int destination_hi, int protocol_lo, int protocol_hi);
      rule_t rule;
      rule.first       = 8'(first);
      rule.src_prefix  = source;
      rule.src_length  = 6'(source_length);
      rule.dst_prefix  = destination;
      rule.dst_length  = 6'(destination_length);
      rule.src_port_lo = 16'(source_lo);
      rule.src_port_hi = 16'(source_hi);
      rule.dst_port_lo = 16'(destination_lo);
      rule.dst_port_hi = 16'(destination_hi);
      rule.proto_lo    = 8'(protocol_lo);
      rule.proto_hi    = 8'(protocol_hi);
      rule.action      = random64();
      return rule;
    endfunction

    function bit [15:0] random_port();
      case (random_below(4))
        0: return 16'(random_below(1024));
        1: return 16'(1024 + random_below(64512));
        2: begin
          case (random_below(6))
            0:       return 16'd22;
            1:       return 16'd53;
            2:       return 16'd80;
            3:       return 16'd123;
            4:       return 16'd443;
            default: return 16'd8080;
          endcase
        end
        default: return 16'(random32());
      endcase
    endfunction

    function void random_port_range(int scale, output bit [15:0] range_lo, output bit [15:0] range_hi);
      int width;
      range_lo = random_port();
      case (scale)
        0:       width = 0;
        1:       width = random_below(16);
        2:       width = random_below(300);
        3:       width = random_below(5000);
        default: width = random_below(65536);
      endcase
      if (int'(range_lo) + width > 65535) range_hi = 16'hFFFF;
      else range_hi = 16'(int'(range_lo) + width);
    endfunction

    function rule_t random_rule(int first, int shape);
      rule_t     rule;
      bit [15:0] range_lo;
      bit [15:0] range_hi;
      rule            = make_rule(first, 32'h0, 32, 32'h0, 32, 0, 0, 0, 0, 0, 0);
      rule.src_prefix = random32();
      rule.dst_prefix = random32();
      case (shape)
        SHAPE_HOST: begin
          rule.src_length  = 6'(29 + random_below(4));
          rule.dst_length  = 6'(30 + random_below(3));
          rule.src_port_lo = 16'(1024 + random_below(60000));
          rule.src_port_hi = rule.src_port_lo + 16'(random_below(8));
          rule.dst_port_lo = random_port();
          rule.dst_port_hi = rule.dst_port_lo;
          rule.proto_lo    = chance(70) ? 8'd6 : 8'd17;
          rule.proto_hi    = rule.proto_lo;
        end
        SHAPE_SUBNET: begin
          rule.src_length  = 6'(8 * (1 + random_below(3)));
          rule.dst_length  = 6'(24 + random_below(9));
          rule.src_port_lo = chance(50) ? 16'd1024 : 16'd0;
          rule.src_port_hi = 16'hFFFF;
          rule.dst_port_lo = chance(50) ? 16'd0 : random_port();
          rule.dst_port_hi = rule.dst_port_lo == 16'd0 ? 16'd1023 : rule.dst_port_lo;
          rule.proto_lo    = chance(30) ? 8'd0 : 8'd6;
          rule.proto_hi    = rule.proto_lo == 8'd0 ? 8'd255 : 8'd6;
        end
        SHAPE_RANGES: begin
          rule.src_length = 6'(random_below(33));
          rule.dst_length = 6'(random_below(33));
          random_port_range(random_below(5), range_lo, range_hi);
          rule.src_port_lo = range_lo;
          rule.src_port_hi = range_hi;
          random_port_range(random_below(5), range_lo, range_hi);
          rule.dst_port_lo = range_lo;
          rule.dst_port_hi = range_hi;
          rule.proto_lo    = 8'(random32());
          rule.proto_hi    = chance(50) ? rule.proto_lo
                                        : 8'(int'(rule.proto_lo) + random_below(256 - int'(rule.proto_lo)));
        end
        default: begin
          rule.src_length  = 6'(chance(85) ? 24 + random_below(9) : random_below(64));
          rule.dst_length  = 6'(chance(85) ? 24 + random_below(9) : random_below(64));
          rule.src_port_lo = 16'(random32());
          rule.src_port_hi = chance(85) ? rule.src_port_lo + 16'(random_below(300)) : 16'(random32());
          rule.dst_port_lo = 16'(random32());
          rule.dst_port_hi = chance(85) ? rule.dst_port_lo + 16'(random_below(300)) : 16'(random32());
          rule.proto_lo    = 8'(random32());
          rule.proto_hi    = chance(85) ? rule.proto_lo + 8'(random_below(4)) : 8'(random32());
        end
      endcase
      return rule;
    endfunction

    // First slot of a free run long enough for the pieces, or -1
    function int find_free_slots(int pieces);
      int first;
      bit free;
      for (int attempt = 0; attempt < 48; attempt++) begin
        first = random_below(SLOTS - pieces + 1);
        free  = 1'b1;
        for (int k = 0; k < pieces; k++) if (state[first + k] != SLOT_FREE) free = 1'b0;
        if (free) return first;
      end
      return -1;
    endfunction

    // A random rule placed where it fits, with first = -1 when nothing fits
    function rule_t placed_rule(int shape, output int first);
      rule_t rule;
      rule  = random_rule(0, shape);
      first = find_free_slots(rule_piece_count(rule));
      if (first >= 0) rule.first = 8'(first);
      return rule;
    endfunction

    function int random_rule_first();
      int slot;
      for (int attempt = 0; attempt < 48; attempt++) begin
        slot = random_below(SLOTS);
        if ((state[slot] == SLOT_LIVE || state[slot] == SLOT_PENDING_ADD) &&
            descriptor[slot][3][19:16] == 4'd0) return slot;
      end
      return -1;
    endfunction

  endclass

endpackage
