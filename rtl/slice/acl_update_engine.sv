// ============================================================================
// acl_update_engine.sv
// Sequencer of table clearing, rule updates and copy-back
// ============================================================================

module acl_update_engine
  import acl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Commands and slots
  input  logic                       command_valid,
  input  logic [1:0]                 command_op,
  input  logic [LOCAL_BITS-1:0]      command_bit,
  input  logic                       commit,
  input  logic                       slot,

  // Tables
  input  logic [KEY_BYTES-1:0]       pending,
  output logic                       start,
  output logic                       start_copy,
  output logic                       access,
  output logic                       write,
  output logic                       copy,
  output logic [RULES_PER_SLICE-1:0] set_mask,
  output logic [RULES_PER_SLICE-1:0] clear_mask,

  // Status ports
  output logic                       busy,
  output logic                       done
);

  logic clearing;
  logic loading;
  logic ready;
  logic any_pending;
  logic start_update;
  logic finish;

  assign any_pending  = |pending;
  assign start_copy   = ~busy & commit;
  assign start_update = ~busy & command_valid & ~commit;
  assign start        = start_copy | start_update;
  assign finish       = (clearing | ready) & ~any_pending;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Reset starts the clearing, which writes every entry on every cycle
  // because no key or slot arrives before it ends. The tables load their
  // counters in the cycle after a start, and the engine is ready for slots
  // from the cycle after that.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy     <= 1'b1;
      clearing <= 1'b1;
      loading  <= 1'b0;
      ready    <= 1'b0;
      copy     <= 1'b0;
      write    <= 1'b1;
      done     <= 1'b0;
    end else begin
      done    <= finish;
      loading <= start;
      if (finish) begin
        busy     <= 1'b0;
        clearing <= 1'b0;
        ready    <= 1'b0;
        copy     <= 1'b0;
      end else if (start) begin
        busy  <= 1'b1;
        copy  <= start_copy;
        write <= 1'b0;
      end else if (loading) begin
        ready <= 1'b1;
      end else if (ready & slot) begin
        write <= ~write;
      end
    end
  end

  // Away from the clearing, entries are read in one update slot and
  // written back in the next.
  assign access = clearing | (ready & slot);

  // --------------------------------------------------------------------------
  // Bit masks
  // --------------------------------------------------------------------------
  logic [RULES_PER_SLICE-1:0] bit_select;

  always_comb begin
    bit_select = '0;
    bit_select[command_bit] = 1'b1;
  end

  assign set_mask   = (command_op == UPDATE_SET) ? bit_select : '0;
  assign clear_mask = (command_op == UPDATE_CLEAR) ? bit_select : '0;

endmodule
