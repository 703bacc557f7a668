// ============================================================================
// acl_slice.sv
// Hardened classifier slice with thirteen tables
// ============================================================================

module acl_slice
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Lookup in
  input  logic                    key_valid,
  input  logic [KEY_WIDTH-1:0]    key_data,
  input  logic                    key_slot,
  input  logic                    key_commit,

  // Update in
  input  logic                    upd_valid,
  input  logic [1:0]              upd_op,
  input  logic [LOCAL_BITS-1:0]   upd_bit,
  input  logic [KEY_WIDTH-1:0]    upd_lo,
  input  logic [KEY_WIDTH-1:0]    upd_hi,
  output logic                    upd_busy,
  output logic                    upd_done,

  // Result out
  output logic                    res_valid,
  output logic                    res_hit,
  output logic [LOCAL_BITS-1:0]   res_index,

  // BIST
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [KEY_BYTES-1:0]    bist_fail,

  // Scan
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Used only by the scan chains, which are stitched in the netlist
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                  reset_n;
  logic                  key_valid_q;
  logic [KEY_WIDTH-1:0]  key_data_q;
  logic                  key_slot_q;
  logic                  key_commit_q;
  logic                  upd_valid_q;
  logic [1:0]            upd_op_q;
  logic [LOCAL_BITS-1:0] upd_bit_q;
  logic [KEY_WIDTH-1:0]  upd_lo_q;
  logic [KEY_WIDTH-1:0]  upd_hi_q;
  logic                  bist_start_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid_q  <= 1'b0;
      key_slot_q   <= 1'b0;
      key_commit_q <= 1'b0;
      upd_valid_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      key_valid_q  <= key_valid;
      key_slot_q   <= key_slot;
      key_commit_q <= key_commit;
      upd_valid_q  <= upd_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    key_data_q <= key_data;
  end

  // The command fields are held from upd_valid until the next command.
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      upd_op_q  <= upd_op;
      upd_bit_q <= upd_bit;
      upd_lo_q  <= upd_lo;
      upd_hi_q  <= upd_hi;
    end
  end

  // --------------------------------------------------------------------------
  // Update engine
  // --------------------------------------------------------------------------
  logic [KEY_BYTES-1:0]       pending;
  logic                       engine_start;
  logic                       start_copy;
  logic                       engine_access;
  logic                       engine_write;
  logic                       copy;
  logic [RULES_PER_SLICE-1:0] set_mask;
  logic [RULES_PER_SLICE-1:0] clear_mask;

  acl_update_engine u_engine (
    .clk           (clk),
    .reset_n       (reset_n),
    .command_valid (upd_valid_q),
    .command_op    (upd_op_q),
    .command_bit   (upd_bit_q),
    .commit        (key_commit_q),
    .slot          (key_slot_q),
    .pending       (pending),
    .start         (engine_start),
    .start_copy    (start_copy),
    .access        (engine_access),
    .write         (engine_write),
    .copy          (copy),
    .set_mask      (set_mask),
    .clear_mask    (clear_mask),
    .busy          (upd_busy),
    .done          (upd_done)
  );

  // --------------------------------------------------------------------------
  // BIST controller
  // --------------------------------------------------------------------------
  logic       bist_running;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       fill_load;
  logic       fill_value;
  logic       misr_clear;
  logic       misr_shift;
  logic       bist_check;

  acl_bist_controller u_bist (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (bist_start_q),
    .engine_busy (upd_busy),
    .running     (bist_running),
    .write       (bist_write),
    .address     (bist_address),
    .fill_load   (fill_load),
    .fill_value  (fill_value),
    .misr_clear  (misr_clear),
    .misr_shift  (misr_shift),
    .check       (bist_check),
    .done        (bist_done)
  );

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  logic                       sram_valid;
  logic                       read_valid;
  logic [RULES_PER_SLICE-1:0] live_word [KEY_BYTES];
  logic [KEY_BYTES-1:0]       mismatch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_valid <= key_valid_q;
      read_valid <= sram_valid;
    end
  end

  for (genvar t = 0; t < KEY_BYTES; t++) begin : g_table
    logic                   sram_enable;
    logic                   sram_write;
    logic [7:0]             sram_address;
    logic [TABLE_WIDTH-1:0] sram_write_data;
    logic [TABLE_WIDTH-1:0] sram_read_data;

    acl_table_channel u_channel (
      .clk             (clk),
      .reset_n         (reset_n),
      .key_byte        (key_data_q[8*t+:8]),
      .key_valid       (key_valid_q),
      .key_commit      (key_commit_q),
      .read_enable     (sram_valid),
      .live_word       (live_word[t]),
      .engine_start    (engine_start),
      .start_full      (start_copy),
      .engine_access   (engine_access),
      .engine_write    (engine_write),
      .copy            (copy),
      .range_low       (upd_lo_q[8*t+:8]),
      .range_high      (upd_hi_q[8*t+:8]),
      .set_mask        (set_mask),
      .clear_mask      (clear_mask),
      .pending         (pending[t]),
      .bist_running    (bist_running),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .fill_load       (fill_load),
      .fill_value      (fill_value),
      .misr_clear      (misr_clear),
      .misr_shift      (misr_shift),
      .mismatch        (mismatch[t]),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_address    (sram_address),
      .sram_write_data (sram_write_data),
      .sram_read_data  (sram_read_data)
    );

    acl_table_sram u_table (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data)
    );
  end

  // --------------------------------------------------------------------------
  // AND tree and priority encoder
  // --------------------------------------------------------------------------
  logic                       match_valid;
  logic [RULES_PER_SLICE-1:0] match;

  acl_and_tree u_and_tree (
    .clk         (clk),
    .reset_n     (reset_n),
    .read_valid  (read_valid),
    .live_word   (live_word),
    .match_valid (match_valid),
    .match       (match)
  );

  acl_priority_encoder u_encoder (
    .clk         (clk),
    .reset_n     (reset_n),
    .match_valid (match_valid),
    .match       (match),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_index   (res_index)
  );

  // --------------------------------------------------------------------------
  // BIST result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else if (bist_check) begin
      bist_fail <= mismatch;
    end
  end

endmodule
