// ============================================================================
// bist_tb.sv
// Memory BIST played from the description's TAP vectors
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  import acl_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real SCAN_PERIOD_NS = 2.5;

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

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // in_ready and the BIST pins of every slice, with their times in ns
  always @(in_ready) $display("EVENT in_ready %b %0.3f", in_ready, $realtime);

  always @(posedge dut.u_slice0.bist_start) $display("EVENT slice0 start %0.3f", $realtime);
  always @(posedge dut.u_slice1.bist_start) $display("EVENT slice1 start %0.3f", $realtime);
  always @(posedge dut.u_slice2.bist_start) $display("EVENT slice2 start %0.3f", $realtime);
  always @(posedge dut.u_slice3.bist_start) $display("EVENT slice3 start %0.3f", $realtime);
  always @(posedge dut.u_slice0.bist_done) $display("EVENT slice0 done %0.3f", $realtime);
  always @(posedge dut.u_slice1.bist_done) $display("EVENT slice1 done %0.3f", $realtime);
  always @(posedge dut.u_slice2.bist_done) $display("EVENT slice2 done %0.3f", $realtime);
  always @(posedge dut.u_slice3.bist_done) $display("EVENT slice3 done %0.3f", $realtime);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  // R sets rst_n and trst_n and waits clk cycles, T is one tck cycle with tms
  // and tdi set at the falling edge and tdo taken at the rising edge, M marks
  // the time, P shows the handshake pins and E ends the run.
  string path;
  string kind;
  string label;
  int    file;
  int    first;
  int    second;
  int    third;
  int    vector;

  initial begin
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    vector = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "M" || kind == "P") begin
        void'($fscanf(file, "%s", label));
        if (kind == "M") $display("MARK %s %0.3f", label, $realtime);
        else $display("PINS %s in_ready %b out_valid %b", label, in_ready, out_valid);
      end else if (kind == "E") begin
        break;
      end else begin
        if ($fscanf(file, "%d %d %d", first, second, third) != 3) $fatal(1, "bad vector after %0d", vector);
        if (kind == "R") begin
          rst_n  = first[0];
          trst_n = second[0];
          repeat (third) @(posedge clk);
        end else if (kind == "T") begin
          @(negedge tck);
          tms = first[0];
          tdi = second[0];
          @(posedge tck);
          if (third != 0) $display("TDO %0d %b", vector, tdo);
          vector++;
        end else begin
          $fatal(1, "unknown vector kind %s", kind);
        end
      end
    end
    $display("BIST_END %0.3f", $realtime);
    $finish;
  end

endmodule
