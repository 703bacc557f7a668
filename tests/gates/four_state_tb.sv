// ============================================================================
// four_state_tb.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  import acl_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real SCAN_PERIOD_NS = 2.5;
  localparam int  RESET_CYCLES   = 20;
  localparam int  READY_LIMIT    = 400;
  localparam int  RESULT_LIMIT   = 40;
  localparam int  STALL_CYCLES   = 20;
  localparam int  IDLE_CYCLES    = 200;

  logic                    clk;
  logic                    rst_n;
  logic                    in_valid;
  logic                    in_ready;
  logic [BEAT_WIDTH-1:0]   in_data;
  logic                    out_valid;
  logic                    out_ready;
  logic [2:0]              out_kind;
  logic [1:0]              out_status;
  logic [TAG_WIDTH-1:0]    out_tag;
  logic                    out_hit;
  logic [7:0]              out_index;
  logic [ACTION_WIDTH-1:0] out_action;
  logic                    tck;
  logic                    tms;
  logic                    tdi;
  logic                    tdo;
  logic                    trst_n;
  logic                    scan_clk;
  logic [SCAN_CHAINS-1:0]  scan_out;

  acl_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_kind   (out_kind),
    .out_status (out_status),
    .out_tag    (out_tag),
    .out_hit    (out_hit),
    .out_index  (out_index),
    .out_action (out_action),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;
  end

  tap_master #(.PERIOD_NS(TCK_PERIOD_NS)) u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Control outputs are checked at every falling clk edge from two edges
  // into the reset, and the result fields whenever out_valid is high.
  bit checking;
  bit released;
  int unknown_reset [3];
  int unknown_after [3];
  int unknown_result;
  int results;

  always @(negedge clk) begin
    if (checking) begin
      foreach (unknown_after[index]) begin
        if ($isunknown(index == 0 ? in_ready : index == 1 ? out_valid : tdo)) begin
          if (unknown_reset[index] + unknown_after[index] < 4)
            $display("UNKNOWN at %0t: in_ready %b out_valid %b tdo %b", $time, in_ready, out_valid, tdo);
          if (released) unknown_after[index]++;
          else unknown_reset[index]++;
        end
      end
      if (out_valid === 1'b1) begin
        results++;
        if ($isunknown({out_kind, out_status, out_tag, out_hit, out_index, out_action})) begin
          if (unknown_result < 4)
            $display("UNKNOWN_RESULT at %0t: kind %b status %b tag %h hit %b index %h action %h", $time,
                     out_kind, out_status, out_tag, out_hit, out_index, out_action);
          unknown_result++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The receiver stalls from the start until STALL_CYCLES after in_ready
  // rises, so a result register that only the reset clears stays unknown.
  logic [63:0] data_out;
  int          cycles;
  int          unknown_start;

  initial begin
    in_valid  = 1'b0;
    in_data   = '0;
    out_ready = 1'b0;
    rst_n     = 1'b1;
    trst_n    = 1'b1;
    repeat (10) @(posedge clk);
    unknown_start = $countbits({in_ready, out_valid, tdo}, 1'bx, 1'bz);
    $display("FOUR_STATE_START %0d of 3 control outputs unknown before reset", unknown_start);

    // Both resets from the unknown start, checked from two edges in
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n    = 1'b1;
    trst_n   = 1'b1;
    released = 1'b1;

    cycles = 0;
    while (in_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    $display("FOUR_STATE_READY %0d cycles", cycles);
    repeat (STALL_CYCLES) @(posedge clk);

    // One lookup on the empty tables, and an IDCODE read
    @(negedge clk);
    out_ready = 1'b1;
    in_valid  = 1'b1;
    in_data   = {OP_LOOKUP, 4'h0, 16'h5A5A, 104'h0A000001_C0A80001_1F90_0050_06};
    do @(posedge clk); while (in_ready !== 1'b1);
    #0.1;
    in_valid = 1'b0;
    cycles = 0;
    while (results == 0 && cycles < RESULT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    $display("FOUR_STATE_RESULT %0d results kind %b hit %b index %h action %h tag %h", results, out_kind,
             out_hit, out_index, out_action, out_tag);

    u_tap.reset();
    u_tap.scan(1'b0, 32, '0, data_out);
    $display("FOUR_STATE_IDCODE %08h", data_out[31:0]);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("FOUR_STATE_CHECKS during reset in_ready %0d out_valid %0d tdo %0d", unknown_reset[0],
             unknown_reset[1], unknown_reset[2]);
    $display("FOUR_STATE_CHECKS after reset in_ready %0d out_valid %0d tdo %0d", unknown_after[0],
             unknown_after[1], unknown_after[2]);
    $display("FOUR_STATE_CHECKS results %0d, result unknown %0d", results, unknown_result);
    $display("FOUR_STATE_END");
    $finish;
  end

endmodule
