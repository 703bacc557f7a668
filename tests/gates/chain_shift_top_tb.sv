// ============================================================================
// chain_shift_top_tb.sv
// Random data through every described chain of the block
// ============================================================================

`timescale 1ns / 1ps

module chain_shift_top_tb;

  import chain_table::*;

  localparam real SCAN_PERIOD_NS = 2.5;
  localparam int  PHASES         = 4;

  logic              scan_clk;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  acl_top dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    ('0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_kind   (),
    .out_status (),
    .out_tag    (),
    .out_hit    (),
    .out_index  (),
    .out_action (),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .trst_n     (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;
  end

  int unsigned multiple;
  int unsigned pattern_bits;
  bit          pattern [CHAINS][];
  int unsigned compared [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned seed;
  int unsigned step;
  int          rises [PHASES];
  int          edge_count;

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
  // Shift clock p first rises on scan_clk edge p + 1 after test_mode rises,
  // and then every fourth edge. A chain is driven and sampled at the falling
  // scan_clk edge after each rise of its own shift clock, so slot n of a
  // chain lies between rises n and n + 1 of its clock. The cells are checked
  // about every quarter of the longest chain, once all four phases have
  // risen.
  task automatic serve(int chain, int slot);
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
  endtask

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

    // The divider clears while test_mode is low
    scan_in   = '0;
    test_mode = 1'b0;
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) serve(chain, 0);

    edge_count = 0;
    while (rises[PHASES - 1] < pattern_bits + LONGEST) begin
      @(negedge scan_clk);
      edge_count++;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (edge_count > phase && (edge_count - 1 - phase) % PHASES == 0) begin
          rises[phase]++;
          for (int chain = 0; chain < CHAINS; chain++)
            if (CHAIN_PHASE[chain] == phase) serve(chain, rises[phase]);
        end
      end
      if (edge_count % (PHASES * step) == 0)
        for (int chain = 0; chain < CHAINS; chain++) check_cells(chain, rises[CHAIN_PHASE[chain]]);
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
