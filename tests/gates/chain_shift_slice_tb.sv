// ============================================================================
// chain_shift_slice_tb.sv
// Random data through every described chain of the slice
// ============================================================================

`timescale 1ns / 1ps

module chain_shift_slice_tb;

  import chain_table::*;

  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  acl_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .key_valid  (1'b0),
    .key_data   ('0),
    .key_slot   (1'b0),
    .key_commit (1'b0),
    .upd_valid  (1'b0),
    .upd_op     ('0),
    .upd_bit    ('0),
    .upd_lo     ('0),
    .upd_hi     ('0),
    .upd_busy   (),
    .upd_done   (),
    .res_valid  (),
    .res_hit    (),
    .res_index  (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The slice has no divider, so clk stands in for its 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  int unsigned multiple;
  int unsigned pattern_bits;
  bit          pattern [CHAINS][];
  int unsigned compared [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned seed;
  int unsigned step;

  // --------------------------------------------------------------------------
  // Cell check
  // --------------------------------------------------------------------------
  // In slot n, cell k of a chain, counted from scan-in, holds the bit driven
  // in slot n - k - 1, inverted as the description gives.
  logic [CELLS-1:0] cell_value;
  bit               cell_checked [CELLS];
  bit               cell_wrong [CELLS];
  int unsigned      cells_wrong [CHAINS];
  int unsigned      cells_checked [CHAINS];

  chain_cells u_cells (.value(cell_value));

  task automatic check_cells(int chain, int slot);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      int source;
      int index;
      source = slot - position - 1;
      index  = CHAIN_FIRST[chain] + position;
      if (source >= 0 && source < pattern_bits) begin
        cell_checked[index] = 1'b1;
        if (cell_value[index] !== (pattern[chain][source] ^ CELL_INVERTED[index]) && !cell_wrong[index]) begin
          if (cells_wrong[chain] < 4)
            $display("CELL_MISMATCH chain %0d cell %0d slot %0d value %b expected %b", chain, position, slot,
                     cell_value[index], pattern[chain][source] ^ CELL_INVERTED[index]);
          cell_wrong[index] = 1'b1;
          cells_wrong[chain]++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Each chain gets its own random stream. A bit driven in slot n must show
  // at scan_out in slot n + length, inverted when the chain inverts. The
  // cells are checked about every quarter of the longest chain.
  initial begin
    if (!$value$plusargs("multiple=%d", multiple)) multiple = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    pattern_bits = multiple * LONGEST;
    step = LONGEST / 4 > 0 ? LONGEST / 4 : 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      for (int index = 0; index < pattern_bits; index++) pattern[chain][index] = $urandom_range(1);
    end

    scan_in = '0;
    for (int slot = 0; slot < pattern_bits + LONGEST; slot++) begin
      @(negedge clk);
      if (slot % step == 0)
        for (int chain = 0; chain < CHAINS; chain++) check_cells(chain, slot);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = slot - CHAIN_LENGTH[chain];
        if (source >= 0 && source < pattern_bits) begin
          compared[chain]++;
          if (scan_out[CHAIN_OUTPUT[chain]] !== (pattern[chain][source] ^ CHAIN_INVERTED[chain])) begin
            if (errors[chain] < 4)
              $display("MISMATCH chain %0d slot %0d: scan_out %b, expected %b", chain, slot,
                       scan_out[CHAIN_OUTPUT[chain]], pattern[chain][source] ^ CHAIN_INVERTED[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = slot < pattern_bits ? pattern[chain][slot] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        cells_checked[chain] += cell_checked[CHAIN_FIRST[chain] + position];
      $display("CHAIN_RESULT %0d length %0d compared %0d errors %0d cells %0d wrong %0d", chain,
               CHAIN_LENGTH[chain], compared[chain], errors[chain], cells_checked[chain], cells_wrong[chain]);
    end
    $display("CHAIN_SHIFT_END");
    $finish;
  end

endmodule
