// ============================================================================
// bist_reset_window_tb.sv
// BIST start toggles placed around the reset window
// ============================================================================

`timescale 1ns / 1ps

module bist_reset_window_tb;

  import acl_pkg::*;

  // Limits of the interface specification, in clk cycles after rst_n rises
  localparam real IGNORED_CYCLES    = 18.0;
  localparam real TAKEN_CYCLES      = 21.0;

  // The request follows a toggle at the third edge after it, and the edges
  // up to this one after rst_n rises are masked
  localparam int  REQUEST_EDGES     = 3;
  localparam int  LAST_MASKED_EDGE  = 22;

  localparam int  LOW_CYCLES        = 6;
  localparam int  FIRST_QUARTER     = -8;
  localparam int  LAST_QUARTER      = 100;
  localparam int  SETTLE_EDGES      = 30;

  real      period_ns;
  logic     clk;
  logic     rst_n;
  logic     reset_sync_n;
  logic     reset_n;
  logic     bist_toggle;
  logic     bist_requested;

  int       edge_count;
  bit       released;
  int       requested_edge;
  int       errors;

  acl_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (reset_sync_n)
  );

  acl_reset_stretch u_reset_stretch (
    .clk          (clk),
    .reset_sync_n (reset_sync_n),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .reset_n      (reset_n)
  );

  acl_bist_control u_bist_control (
    .clk             (clk),
    .reset_n         (reset_n),
    .trst_sync_n     (1'b1),
    .bist_toggle     (bist_toggle),
    .slices_busy     ('0),
    .slice_bist_done ('0),
    .bist_requested  (bist_requested),
    .bist_running    (),
    .bist_start      (),
    .bist_done       ()
  );

  // --------------------------------------------------------------------------
  // Clock and edge count
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.908;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    if (released && bist_requested === 1'b1 && requested_edge < 0) requested_edge = edge_count;
  end

  function automatic void fail(string message);
    $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  // --------------------------------------------------------------------------
  // One start
  // --------------------------------------------------------------------------
  // rst_n rises rise_phase of a period after a clk edge, and the toggle
  // changes quarter_count quarter periods after that, before it when
  // negative. Returns whether the request was taken.
  task automatic place_start(real rise_phase, int quarter_count, output bit taken);
    realtime release_ns;
    realtime toggle_ns;
    int      toggle_edge;
    int      expected_edge;
    real     offset_cycles;

    @(posedge clk);
    rst_n          = 1'b0;
    released       = 1'b0;
    requested_edge = -1;
    release_ns     = (LOW_CYCLES + rise_phase) * period_ns;
    toggle_ns      = release_ns + quarter_count * period_ns / 4.0;
    toggle_edge    = -1;

    fork
      begin
        #(release_ns);
        rst_n      = 1'b1;
        edge_count = 0;
        released   = 1'b1;
      end
      begin
        #(toggle_ns);
        bist_toggle = ~bist_toggle;
        if (released) toggle_edge = edge_count;
      end
    join

    repeat (SETTLE_EDGES) @(posedge clk);
    @(negedge clk);

    offset_cycles = quarter_count / 4.0;
    taken         = requested_edge >= 0;
    expected_edge = toggle_edge + REQUEST_EDGES;

    if (taken && offset_cycles <= IGNORED_CYCLES)
      fail($sformatf("start %0.2f cycles after rst_n rose (phase %0.2f) taken inside the window", offset_cycles,
                     rise_phase));
    if (!taken && offset_cycles >= TAKEN_CYCLES)
      fail($sformatf("start %0.2f cycles after rst_n rose (phase %0.2f) ignored after the window", offset_cycles,
                     rise_phase));

    if (toggle_edge < 0 || expected_edge <= LAST_MASKED_EDGE) begin
      if (taken)
        fail($sformatf("start after edge %0d (%0.2f cycles, phase %0.2f) was taken at edge %0d, last masked edge %0d",
                       toggle_edge, offset_cycles, rise_phase, requested_edge, LAST_MASKED_EDGE));
    end else if (requested_edge != expected_edge) begin
      fail($sformatf("start after edge %0d (%0.2f cycles, phase %0.2f) was taken at edge %0d, expected %0d",
                     toggle_edge, offset_cycles, rise_phase, requested_edge, expected_edge));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep of rst_n phases and toggle offsets
  // --------------------------------------------------------------------------
  initial begin
    real rise_phases[4] = '{0.1, 0.35, 0.6, 0.85};
    real last_ignored;
    real first_taken;
    bit  taken;

    errors      = 0;
    edge_count  = 0;
    released    = 1'b0;
    rst_n       = 1'b0;
    bist_toggle = 1'b0;
    repeat (LOW_CYCLES) @(posedge clk);

    foreach (rise_phases[i]) begin
      last_ignored = -1.0;
      first_taken  = -1.0;
      for (int quarter = FIRST_QUARTER; quarter <= LAST_QUARTER; quarter++) begin
        place_start(rise_phases[i], quarter, taken);
        if (!taken) last_ignored = quarter / 4.0;
        else if (first_taken < 0.0) first_taken = quarter / 4.0;
      end
      $display("BENCH NOTE rst_n at %0.2f of the period: last start ignored %0.2f, first taken %0.2f cycles after the rise",
               rise_phases[i], last_ignored, first_taken);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
