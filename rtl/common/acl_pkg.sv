// ============================================================================
// acl_pkg.sv
// Sizes, codes and field positions of the classifier
// ============================================================================

package acl_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  parameter int RULES_PER_SLICE = 64;
  parameter int SLICES          = 4;
  parameter int SLOTS           = SLICES * RULES_PER_SLICE;
  parameter int LOCAL_BITS      = $clog2(RULES_PER_SLICE);
  parameter int KEY_BYTES       = 13;
  parameter int KEY_WIDTH       = 8 * KEY_BYTES;
  parameter int HALF_WIDTH      = 64;
  parameter int TABLE_WIDTH     = 2 * HALF_WIDTH;
  parameter int TABLE_DEPTH     = 256;
  parameter int ACTION_WIDTH    = 64;
  parameter int TAG_WIDTH       = 16;
  parameter int BEAT_WIDTH      = 128;
  parameter int MAX_PIECES      = 9;

  // Scan chains per slice and at the top
  parameter int SLICE_CHAINS    = 8;
  parameter int TOP_CHAINS      = 9;
  parameter int SCAN_CHAINS     = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // --------------------------------------------------------------------------
  // Beat opcodes, in_data[127:124]
  // --------------------------------------------------------------------------
  parameter logic [3:0] OP_LOOKUP = 4'd0;
  parameter logic [3:0] OP_INSERT = 4'd1;
  parameter logic [3:0] OP_DELETE = 4'd2;
  parameter logic [3:0] OP_COMMIT = 4'd3;
  parameter logic [3:0] OP_READ   = 4'd4;

  // --------------------------------------------------------------------------
  // Result kinds and status codes
  // --------------------------------------------------------------------------
  parameter logic [2:0] KIND_LOOKUP  = 3'd0;
  parameter logic [2:0] KIND_INSERT  = 3'd1;
  parameter logic [2:0] KIND_DELETE  = 3'd2;
  parameter logic [2:0] KIND_COMMIT  = 3'd3;
  parameter logic [2:0] KIND_READ    = 3'd4;
  parameter logic [2:0] KIND_UNKNOWN = 3'd7;

  parameter logic [1:0] STATUS_OK     = 2'd0;
  parameter logic [1:0] STATUS_SLOT   = 2'd1;
  parameter logic [1:0] STATUS_FORMAT = 2'd2;

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------
  parameter logic [1:0] SLOT_FREE           = 2'd0;
  parameter logic [1:0] SLOT_PENDING_ADD    = 2'd1;
  parameter logic [1:0] SLOT_LIVE           = 2'd2;
  parameter logic [1:0] SLOT_PENDING_DELETE = 2'd3;

  // --------------------------------------------------------------------------
  // Slice update commands
  // --------------------------------------------------------------------------
  parameter logic [1:0] UPDATE_SET   = 2'd0;
  parameter logic [1:0] UPDATE_CLEAR = 2'd1;

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------
  parameter int          IR_WIDTH        = 4;
  parameter logic [3:0]  IR_IDCODE       = 4'b0001;
  parameter logic [3:0]  IR_BIST_CTRL    = 4'b1000;
  parameter logic [3:0]  IR_BIST_STATUS  = 4'b1001;
  parameter logic [3:0]  IR_BYPASS       = 4'b1111;

  // IDCODE fields. The version comes from tie cells that a metal-only
  // revision rewires, so it stays out of the constant below.
  parameter logic [3:0]  IDCODE_VERSION  = 4'hA;
  parameter logic [15:0] IDCODE_PART     = 16'hAC15;
  parameter logic [10:0] IDCODE_MAKER    = 11'h000;
  parameter logic [27:0] IDCODE_FIXED    = {IDCODE_PART, IDCODE_MAKER, 1'b1};
  parameter logic [31:0] IDCODE          = {IDCODE_VERSION, IDCODE_FIXED};

endpackage
