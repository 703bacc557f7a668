// ============================================================================
// bist_tb.sv
// Memory BIST started and read through the TAP
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  import acl_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real SCAN_PERIOD_NS = 2.5;
  localparam int  READY_LIMIT    = 400;
  localparam int  BIST_LIMIT     = 8000;
  localparam int  POLL_CYCLES    = 500;
  localparam int  FALL_LIMIT     = 100;
  localparam int  STATUS_WIDTH   = 1 + SLICES * KEY_BYTES;

  logic                    clk;
  logic                    rst_n;
  logic                    in_ready;
  logic                    out_valid;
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
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    ('0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_kind   (),
    .out_status (),
    .out_tag    (),
    .out_hit    (),
    .out_index  (),
    .out_action (),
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
  // Sequence
  // --------------------------------------------------------------------------
  // in_ready must fall at the BIST request and stay low. Each status poll
  // gives its cycle count from that fall, taken before its Capture-DR.
  logic [63:0] data_out;
  logic [63:0] status;
  int          cycles;
  bit          requested;
  realtime     fall_time;
  int          since_fall;

  always @(in_ready) begin
    if (requested && in_ready === 1'b0 && fall_time == 0) fall_time = $realtime;
  end

  initial begin
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (40) @(posedge clk);
    trst_n = 1'b1;
    rst_n  = 1'b1;

    cycles = 0;
    while (in_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    $display("BIST_READY %0d cycles", cycles);

    u_tap.reset();
    u_tap.scan(1'b0, 32, '0, data_out);
    $display("BIST_IDCODE %08h", data_out[31:0]);

    requested = 1'b1;
    u_tap.scan(1'b1, IR_WIDTH, 64'(IR_BIST_CTRL), data_out);
    u_tap.scan(1'b0, 1, 64'd1, data_out);
    cycles = 0;
    while (fall_time == 0 && cycles < FALL_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (fall_time == 0) begin
      $display("BIST_NO_FALL in_ready %b after the BIST_CTRL write", in_ready);
      $finish;
    end
    $display("BIST_FELL at %0t", fall_time);

    u_tap.scan(1'b1, IR_WIDTH, 64'(IR_BIST_STATUS), data_out);
    status = '0;
    since_fall = 0;
    while (status[0] !== 1'b1 && since_fall < BIST_LIMIT) begin
      repeat (POLL_CYCLES) @(posedge clk);
      since_fall = int'(($realtime - fall_time) / CLK_PERIOD_NS);
      u_tap.scan(1'b0, STATUS_WIDTH, '0, status);
      $display("BIST_POLL %0d cycles done %b", since_fall, status[0]);
      if (in_ready !== 1'b0) $display("BIST_READY_HIGH in_ready %b while BIST runs", in_ready);
    end
    $display("BIST_STATUS done %b fail %013h", status[0], status[STATUS_WIDTH-1:1]);
    $display("BIST_END");
    $finish;
  end

endmodule
