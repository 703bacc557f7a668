// ============================================================================
// acl_tap.sv
// IEEE 1149.1 test access port with BIST registers
// ============================================================================

module acl_tap
  import acl_pkg::*;
(
  input  logic                        tck,
  input  logic                        trst_n,
  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,
  output logic                        bist_toggle,
  input  logic                        bist_done,
  input  logic [SLICES*KEY_BYTES-1:0] bist_fail
);

  localparam int STATUS_WIDTH = 1 + SLICES * KEY_BYTES;
  localparam int IDCODE_WIDTH = 32;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t                  state;
  tap_state_t                  next_state;
  logic [IR_WIDTH-1:0]         instruction;
  logic [IR_WIDTH-1:0]         instruction_shift;
  logic [STATUS_WIDTH-1:0]     data_shift;
  logic [STATUS_WIDTH-1:0]     data_shifted;
  logic                        done_tck;
  logic                        done_seen;
  logic [SLICES*KEY_BYTES-1:0] fail_tck;
  logic [3:0]                  version;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[IR_WIDTH-1:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // --------------------------------------------------------------------------
  // IDCODE version
  // --------------------------------------------------------------------------
  acl_version u_version (
    .version (version)
  );

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every instruction. Serial data enters at the
  // top bit of the selected length and leaves from bit 0.
  always_comb begin
    data_shifted = {1'b0, data_shift[STATUS_WIDTH-1:1]};
    case (instruction)
      IR_IDCODE:      data_shifted[IDCODE_WIDTH-1] = tdi;
      IR_BIST_STATUS: data_shifted[STATUS_WIDTH-1] = tdi;
      default:        data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= STATUS_WIDTH'({version, IDCODE_FIXED});
        IR_BIST_STATUS: data_shift <= {fail_tck, done_seen};
        default:        data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // BIST start toggle
  // --------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL && data_shift[0]) begin
      bist_toggle <= ~bist_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // BIST status
  // --------------------------------------------------------------------------
  acl_sync u_done_sync (
    .clk      (tck),
    .clear_n  (trst_n),
    .data_in  (bist_done),
    .data_out (done_tck)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_tck;
    end
  end

  // The fail bits are held by the slices while done is high, so they are
  // stable when the synchronized done rises. The status reports done from
  // the stage after that copy, so that a read which sees done also sees the
  // copied fail bits.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      fail_tck <= '0;
    end else if (done_tck && !done_seen) begin
      fail_tck <= bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Serial output
  // --------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
