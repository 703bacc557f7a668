// ============================================================================
// bist_window_tb.sv
// BIST start request placed against the rst_n release
// ============================================================================

`timescale 1ns / 1ps

module bist_window_tb;

  import acl_pkg::*;

  // Rule under test, in clk cycles from the rst_n rise to the tck edge that
  // leaves Update-DR, as the interface specification gives them (section 9).
  localparam real IGNORED_UNTIL_CYCLES = 18.0;
  localparam real TAKEN_FROM_CYCLES    = 21.0;

  // Reset and BIST limits, in clk edges after the rst_n rise. A start taken
  // in the clearing sets done at edge 2,851, which a status read begun at
  // QUIET_WATCH_EDGES must see.
  localparam int  READY_MIN_EDGES      = 272;
  localparam int  READY_MAX_EDGES      = 400;
  localparam int  QUIET_WATCH_EDGES    = 3100;
  localparam int  POLL_FROM_EDGES      = 2000;
  localparam int  DONE_LIMIT_EDGES     = 6000;
  localparam int  ACCEPT_LIMIT_EDGES   = 20;
  localparam int  ANSWER_LIMIT_EDGES   = 30;

  localparam real TCK_PERIOD_NS        = 20.0;
  localparam real SCAN_PERIOD_NS       = 2.5;
  localparam int  EXIT_TCK_EDGE        = 40;
  localparam real WATCHDOG_NS          = 40000.0;

  localparam logic [15:0] LOOKUP_TAG   = 16'hB157;

  // ==========================================================================
  // Design
  // ==========================================================================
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

  tap_master #(.PERIOD_NS(TCK_PERIOD_NS)) tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ==========================================================================
  // Case and clk
  // ==========================================================================
  real    period_ns;
  real    offset_cycles;
  real    tck_phase;
  longint period_ps;
  longint exit_ps;
  longint rise_ps;
  longint first_rise_ps;
  string  expected;
  string  label;

  // The tap_master's tck rises at 10 ns and every 20 ns after. clk is
  // phased so that the tck edge leaving Update-DR comes tck_phase of a period
  // after a rising clk edge. The rst_n rise then falls between clk edges for
  // every offset swept, so no case rests on the order of events within one
  // time step.
  initial begin
    longint high_ps;
    period_ns     = 0.908;
    offset_cycles = 16.0;
    tck_phase     = 0.45;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("offset_cycles=%f", offset_cycles));
    void'($value$plusargs("tck_phase=%f", tck_phase));
    period_ps = longint'(period_ns * 1000.0);
    exit_ps   = longint'((TCK_PERIOD_NS / 2.0 + real'(EXIT_TCK_EDGE) * TCK_PERIOD_NS) * 1000.0);
    rise_ps   = exit_ps - longint'(offset_cycles * real'(period_ps));
    if (offset_cycles <= IGNORED_UNTIL_CYCLES) expected = "ignored";
    else if (offset_cycles >= TAKEN_FROM_CYCLES) expected = "taken";
    else expected = "either";
    label = $sformatf("period %0.3f ns offset %0.1f cycles", period_ns, offset_cycles);

    first_rise_ps = (exit_ps - longint'(tck_phase * real'(period_ps))) % period_ps;
    if (first_rise_ps < period_ps / 2) first_rise_ps += period_ps;
    high_ps = period_ps / 2;
    clk     = 1'b0;
    #(real'(first_rise_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  // Scan clock
  initial begin
    scan_clk = 1'b0;
    #0.37;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    error_count;
  string first_error;

  function automatic void fail(string message);
    if (error_count == 0) first_error = message;
    error_count++;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_case(string outcome, string detail);
    if (error_count == 0)
      $display("CASE PASS %s edges %s outcome %s expected %s: %s", label, edges_text(), outcome, expected, detail);
    else
      $display("CASE FAIL %s edges %s outcome %s expected %s: %s", label, edges_text(), outcome, expected,
               first_error);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the case did not end within %0.0f ns", WATCHDOG_NS));
    finish_case("none", "");
  end

  // ==========================================================================
  // Edges and in_ready
  // ==========================================================================
  // cycle counts every rising clk edge, rise_cycle is its value at the last
  // rst_n rise. in_ready is read on the falling edge, where it holds the
  // value given by the rising edge before.
  longint cycle       = 0;
  longint rise_cycle  = -1;
  longint exit_edges  = -1;
  longint ready_edge  = -1;
  longint fall_edge   = -1;
  bit     watch_ready = 1'b0;

  always @(posedge clk) cycle++;

  // Every rise goes through here, so the count restarts before any process
  // reads it in the same time step
  task automatic release_reset();
    rst_n      = 1'b1;
    rise_cycle = cycle;
    ready_edge = -1;
    fall_edge  = -1;
  endtask

  function automatic longint edges_after_rise();
    return rst_n === 1'b1 && rise_cycle >= 0 ? cycle - rise_cycle : -1;
  endfunction

  function automatic string edges_text();
    return exit_edges >= 0 ? $sformatf("%0d", exit_edges) : "low";
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b1 && rise_cycle >= 0) begin
      if ($isunknown(in_ready)) begin
        fail($sformatf("in_ready is unknown %0d edges after the rise", edges_after_rise()));
      end else if (in_ready && ready_edge < 0) begin
        ready_edge = edges_after_rise();
      end else if (!in_ready && ready_edge >= 0 && fall_edge < 0 && watch_ready) begin
        fall_edge = edges_after_rise();
        fail($sformatf("in_ready rose %0d edges after the rise and fell again at edge %0d", ready_edge, fall_edge));
      end
    end
  end

  task automatic wait_edges_after_rise(longint count);
    while (edges_after_rise() < count) @(negedge clk);
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  task automatic tap_instruction(logic [IR_WIDTH-1:0] code);
    logic [63:0] captured;
    tap.scan(1'b1, IR_WIDTH, 64'(code), captured);
    if (captured[IR_WIDTH-1:0] !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured[IR_WIDTH-1:0]));
  endtask

  task automatic read_status(output logic done, output logic [51:0] fail_bits, output longint read_edges);
    logic [63:0] data;
    tap.scan(1'b0, 53, 64'h0, data);
    read_edges = edges_after_rise();
    done      = data[0];
    fail_bits = data[52:1];
  endtask

  // BIST_CTRL is loaded with 1 and left in Pause-DR. The TAP then leaves
  // Pause-DR so that its third rising edge, the one that leaves Update-DR,
  // comes exactly at exit_ps.
  task automatic request_bist();
    logic ignored;
    logic captured;
    real  exit_ns;
    exit_ns = real'(exit_ps) / 1000.0;
    tap.reset();
    tap_instruction(IR_BIST_CTRL);

    // Select-DR, Capture-DR, Shift-DR, then the 1 shifted in on the way to Exit1-DR
    tap.clock(1'b1, 1'b0, ignored);
    tap.clock(1'b0, 1'b0, ignored);
    tap.clock(1'b0, 1'b0, ignored);
    tap.clock(1'b1, 1'b1, captured);
    if (captured !== 1'b0) fail("BIST_CTRL captured 1, expected 0");

    // Pause-DR until three edges before the exit
    tap.clock(1'b0, 1'b0, ignored);
    while ($realtime + 3.0 * TCK_PERIOD_NS < exit_ns - 0.001) tap.clock(1'b0, 1'b0, ignored);

    // Exit2-DR, Update-DR, Run-Test/Idle
    tap.clock(1'b1, 1'b0, ignored);
    tap.clock(1'b1, 1'b0, ignored);
    tap.clock(1'b0, 1'b0, ignored);
    exit_edges = edges_after_rise();
    if ($realtime < exit_ns - 0.001 || $realtime > exit_ns + 0.001)
      fail($sformatf("the tck edge leaving Update-DR came at %0.3f ns, planned at %0.3f ns", $realtime, exit_ns));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // With no rules loaded a lookup must come back as a miss with its tag
  task automatic take_lookup(output string detail);
    int waited;
    @(negedge clk);
    in_data           = '0;
    in_data[127:124]  = OP_LOOKUP;
    in_data[119:104]  = LOOKUP_TAG;
    in_data[103:0]    = 104'h0A00_0001_0A00_0002_1234_0050_06;
    in_valid          = 1'b1;
    waited            = 0;
    while (in_ready !== 1'b1 && waited < ACCEPT_LIMIT_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      fail($sformatf("a lookup offered %0d edges after the rise was not taken within %0d edges",
                     edges_after_rise() - waited, ACCEPT_LIMIT_EDGES));
      in_valid = 1'b0;
      detail   = "lookup not taken";
      return;
    end
    @(negedge clk);
    in_valid = 1'b0;
    waited   = 0;
    while (out_valid !== 1'b1 && waited < ANSWER_LIMIT_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1) begin
      fail($sformatf("the lookup taken got no result within %0d edges", ANSWER_LIMIT_EDGES));
      detail = "lookup not answered";
    end else if (out_kind !== KIND_LOOKUP || out_tag !== LOOKUP_TAG || out_hit !== 1'b0) begin
      fail($sformatf("the lookup came back with kind %0d tag %04x hit %b, expected kind %0d tag %04x hit 0",
                     out_kind, out_tag, out_hit, KIND_LOOKUP, LOOKUP_TAG));
      detail = "lookup answered wrongly";
    end else begin
      detail = $sformatf("lookup answered %0d edges after it was taken", waited + 1);
    end
    @(negedge clk);
  endtask

  // rst_n falls and rises 0.3 of a period after a falling clk edge
  task automatic pulse_reset();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    #(period_ns * 0.3);
    release_reset();
  endtask

  // ==========================================================================
  // Outcomes
  // ==========================================================================
  // The start was ignored: in_ready stays up past the time that a BIST
  // started during the clearing would end, the status reads not done and a
  // lookup goes through.
  task automatic check_ignored(output string detail);
    logic        done;
    logic [51:0] fail_bits;
    longint      read_edges;
    string       lookup_detail;
    if (ready_edge < READY_MIN_EDGES)
      fail($sformatf("in_ready rose %0d edges after the rise, before edge %0d", ready_edge, READY_MIN_EDGES));
    wait_edges_after_rise(QUIET_WATCH_EDGES);
    tap_instruction(IR_BIST_STATUS);
    read_status(done, fail_bits, read_edges);
    if (done !== 1'b0 || fail_bits !== '0)
      fail($sformatf("BIST status read done %b fail %013x at edge %0d, expected not done", done, fail_bits,
                     read_edges));
    take_lookup(lookup_detail);
    if (offset_cycles >= TAKEN_FROM_CYCLES)
      fail($sformatf("the start %0.1f cycles after the rise was ignored, expected taken from %0.1f cycles",
                     offset_cycles, TAKEN_FROM_CYCLES));
    detail = $sformatf("in_ready rose at edge %0d, status not done by edge %0d, %s", ready_edge, read_edges,
                       lookup_detail);
  endtask

  // The start was taken: BIST must end and be read as done with no fail
  // bit while in_ready stays low, and after the next rst_n the block must
  // come back ready and read not done.
  task automatic check_taken(output string outcome, output string detail);
    logic        done;
    logic [51:0] fail_bits;
    longint      read_edges;
    longint      done_edges;
    longint      ready_again;
    string       lookup_detail;
    if (offset_cycles <= IGNORED_UNTIL_CYCLES)
      fail($sformatf("the start %0.1f cycles after the rise was taken: in_ready still low %0d edges after the rise",
                     offset_cycles, READY_MAX_EDGES));
    tap_instruction(IR_BIST_STATUS);
    wait_edges_after_rise(POLL_FROM_EDGES);
    done = 1'b0;
    while (done !== 1'b1 && edges_after_rise() < DONE_LIMIT_EDGES) read_status(done, fail_bits, read_edges);
    if (ready_edge >= 0)
      fail($sformatf("in_ready rose at edge %0d, after the %0d-edge limit, while BIST was pending", ready_edge,
                     READY_MAX_EDGES));
    if (done !== 1'b1) begin
      fail($sformatf("hang: in_ready low and BIST not done %0d edges after the rise", edges_after_rise()));
      outcome = "hung";
      detail  = "";
      return;
    end
    outcome    = "taken";
    done_edges = read_edges;
    if (fail_bits !== '0) fail($sformatf("BIST done with fail bits %013x", fail_bits));

    pulse_reset();
    wait_edges_after_rise(READY_MAX_EDGES);
    ready_again = ready_edge;
    if (ready_edge < 0)
      fail($sformatf("in_ready still low %0d edges after the rst_n that follows BIST", READY_MAX_EDGES));
    else if (ready_edge < READY_MIN_EDGES)
      fail($sformatf("in_ready rose %0d edges after the rst_n that follows BIST, before edge %0d", ready_edge,
                     READY_MIN_EDGES));
    watch_ready = 1'b1;
    tap_instruction(IR_BIST_STATUS);
    read_status(done, fail_bits, read_edges);
    if (done !== 1'b0 || fail_bits !== '0)
      fail($sformatf("BIST status after the next rst_n read done %b fail %013x, expected not done", done,
                     fail_bits));
    take_lookup(lookup_detail);
    detail = $sformatf("done read by edge %0d, in_ready back at edge %0d of the next rst_n, %s",
                       done_edges, ready_again, lookup_detail);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string detail;
    string outcome;
    rst_n       = 1'b0;
    trst_n      = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    out_ready   = 1'b1;
    error_count = 0;
    #25.0;
    trst_n = 1'b1;

    fork
      begin
        #(real'(rise_ps) / 1000.0 - $realtime);
        release_reset();
      end
      request_bist();
    join

    $display("BENCH NOTE %s: rst_n rose at %0.3f ns, the tck edge left Update-DR at %0.3f ns after %s clk edges",
             label, real'(rise_ps) / 1000.0, real'(exit_ps) / 1000.0, edges_text());
    if (((rise_ps - first_rise_ps) % period_ps) == 0)
      fail("the rst_n rise falls on a clk edge");

    wait_edges_after_rise(READY_MAX_EDGES);
    if (ready_edge >= 0) begin
      watch_ready = 1'b1;
      outcome     = "ignored";
      check_ignored(detail);
    end else begin
      check_taken(outcome, detail);
    end
    finish_case(outcome, detail);
  end

endmodule
