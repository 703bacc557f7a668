// ============================================================================
// chain_shift_slice_tb.sv
// Random data shifted through every chain of the slice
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

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Each chain gets its own random stream. A bit driven in slot n must show
  // at scan_out in slot n + length, inverted when the chain inverts.
  int unsigned multiple;
  int unsigned pattern_bits;
  bit          pattern [CHAINS][];
  int unsigned compared [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned seed;

  initial begin
    if (!$value$plusargs("multiple=%d", multiple)) multiple = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    pattern_bits = multiple * LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      for (int index = 0; index < pattern_bits; index++) pattern[chain][index] = $urandom_range(1);
    end

    scan_in = '0;
    for (int slot = 0; slot < pattern_bits + LONGEST; slot++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = slot - CHAIN_LENGTH[chain];
        if (source >= 0 && source < pattern_bits) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ CHAIN_INVERTED[chain])) begin
            if (errors[chain] < 4)
              $display("MISMATCH chain %0d slot %0d: scan_out %b, expected %b", chain, slot, scan_out[chain],
                       pattern[chain][source] ^ CHAIN_INVERTED[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = slot < pattern_bits ? pattern[chain][slot] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN_RESULT %0d length %0d compared %0d errors %0d", chain, CHAIN_LENGTH[chain], compared[chain],
               errors[chain]);
    $display("CHAIN_SHIFT_END");
    $finish;
  end

endmodule
