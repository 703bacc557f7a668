// ============================================================================
// shift_activity_tb.sv
// Random data shifting through every chain, for power
// ============================================================================

`timescale 1ns / 1ps

module shift_activity_tb;

  import acl_pkg::*;

  localparam real SCAN_PERIOD_NS = 2.5;
  localparam int  PHASES         = 4;

  logic                   scan_clk;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  function automatic int phase_of(int chain);
    return chain < SLICES * SLICE_CHAINS ? chain / SLICE_CHAINS : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Shift clock p rises on scan_clk edge p + 1 after test_mode rises, and
  // every fourth edge after that. Each chain takes a new random bit at the
  // falling scan_clk edge after its own clock rises. The chains are filled
  // first, so the dump sees random data in every flop and no unknowns.
  int unsigned fill_cycles;
  int unsigned dump_cycles;
  int unsigned seed;
  int unsigned unknown;
  int          edge_count;

  initial begin
    if (!$value$plusargs("fill=%d", fill_cycles)) fill_cycles = 700;
    if (!$value$plusargs("cycles=%d", dump_cycles)) dump_cycles = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    scan_in   = '0;
    test_mode = 1'b0;
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;

    edge_count = 0;
    repeat (PHASES * (fill_cycles + dump_cycles)) begin
      @(negedge scan_clk);
      edge_count++;
      if (edge_count == PHASES * fill_cycles + 1) begin
        unknown = 0;
        for (int chain = 0; chain < SCAN_CHAINS; chain++)
          unknown += $isunknown(scan_out[chain]);
        $display("SHIFT_ACTIVITY dump starts at %0t ps, %0d scan outputs unknown", $time, unknown);
        $dumpfile("shift_activity.vcd");
        $dumpvars(0, dut);
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        if ((edge_count - 1) % PHASES == phase_of(chain))
          scan_in[chain] = $urandom_range(1);
    end
    $display("SHIFT_ACTIVITY dump ends at %0t ps after %0d shift cycles", $time, dump_cycles);
    $finish;
  end

endmodule
