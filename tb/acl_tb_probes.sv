// ============================================================================
// acl_tb_probes.sv
// Testbench checks at slice ports, BIST timing and SRAM clocks
// ============================================================================

// The sign-off bench may not reach inside the design, so these checks stand
// in a file of their own, bound into the bench by the make runs alone. They
// fail the run through the bench's own error count.

module acl_tb_probes;

  import acl_pkg::*;

  // ==========================================================================
  // Slice ports
  // ==========================================================================
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] upd_valid;
  logic [SLICES-1:0] bist_start;
  logic [SLICES-1:0] bist_done;

  assign slice_clk  = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};
  assign upd_valid  = {dut.u_slice3.upd_valid, dut.u_slice2.upd_valid, dut.u_slice1.upd_valid,
                       dut.u_slice0.upd_valid};
  assign bist_start = {dut.u_slice3.bist_start, dut.u_slice2.bist_start, dut.u_slice1.bist_start,
                       dut.u_slice0.bist_start};
  assign bist_done  = {dut.u_slice3.bist_done, dut.u_slice2.bist_done, dut.u_slice1.bist_done,
                       dut.u_slice0.bist_done};

  // ==========================================================================
  // upd_valid on one edge at a time
  // ==========================================================================
  // Every edge of the slice's own clock counts, in test mode too. Edges
  // before the bench arms its checks are skipped, because reset has not yet
  // acted on the port registers.
  for (genvar k = 0; k < SLICES; k++) begin : g_command
    bit previous = 1'b0;

    always @(posedge slice_clk[k]) begin
      if (!acl_tb.checks_armed) begin
        previous = 1'b0;
      end else begin
        if (upd_valid[k] === 1'b1 && previous) begin
          acl_tb.fail($sformatf("upd_valid of slice %0d high on two edges in a row", k));
        end
        if ($isunknown(upd_valid[k])) acl_tb.fail($sformatf("upd_valid of slice %0d is unknown", k));
        previous = upd_valid[k] === 1'b1;
      end
    end
  end

  // ==========================================================================
  // BIST timing
  // ==========================================================================
  // Values are read half a period after each rising clk edge, when the
  // edge's cycle number has been counted. A port high there is sampled by
  // the slice at the next edge.
  longint request_seen = -1;
  longint start_seen   [SLICES];
  bit     toggle_last  = 1'b0;
  bit     done_last    = 1'b0;
  bit     start_last   [SLICES];
  bit     slice_last   [SLICES];

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      start_seen[k] = -1;
      start_last[k] = 1'b0;
      slice_last[k] = 1'b0;
    end
  end

  always @(negedge acl_tb.clk) begin
    if (acl_tb.checks_armed && !acl_tb.test_mode_active) begin

      // Request taken in clk
      if (dut.u_bist_control.toggle_sync !== toggle_last) request_seen = acl_tb.cycle;
      toggle_last = dut.u_bist_control.toggle_sync;

      // Start at the slices
      for (int k = 0; k < SLICES; k++) begin
        if (bist_start[k] === 1'b1 && !start_last[k]) begin
          start_seen[k] = acl_tb.cycle + 1;
          if (acl_tb.bist_start_due < 0)
            acl_tb.fail($sformatf("slice %0d sampled bist_start at cycle %0d with no BIST requested", k,
                                  start_seen[k]));
          else if (acl_tb.bist_start_exact && start_seen[k] != acl_tb.bist_start_due)
            acl_tb.fail($sformatf("slice %0d sampled bist_start at cycle %0d, due at cycle %0d", k, start_seen[k],
                                  acl_tb.bist_start_due));
          else if (start_seen[k] < acl_tb.bist_start_due)
            acl_tb.fail($sformatf("slice %0d sampled bist_start at cycle %0d, due no earlier than cycle %0d", k,
                                  start_seen[k], acl_tb.bist_start_due));
          if (k == 0 && request_seen != acl_tb.bist_request_cycle)
            acl_tb.fail($sformatf("the BIST request was taken in clk at cycle %0d, expected %0d", request_seen,
                                  acl_tb.bist_request_cycle));
          if (k == 0)
            $display("BENCH NOTE BIST request taken at cycle %0d, bist_start sampled by the slices %0d edges later",
                     request_seen, start_seen[k] - request_seen);
        end
        start_last[k] = bist_start[k] === 1'b1;

        // Length of each slice's run
        if (bist_done[k] === 1'b1 && !slice_last[k]) begin
          if (start_seen[k] < 0 || acl_tb.cycle - start_seen[k] != acl_tb.SLICE_BIST_EDGES)
            acl_tb.fail($sformatf("slice %0d raised bist_done at cycle %0d, %0d edges after it sampled bist_start, expected %0d",
                                  k, acl_tb.cycle, acl_tb.cycle - start_seen[k], acl_tb.SLICE_BIST_EDGES));
          if (k == 0)
            $display("BENCH NOTE BIST of slice 0 done %0d edges after it sampled bist_start",
                     acl_tb.cycle - start_seen[k]);
        end
        slice_last[k] = bist_done[k] === 1'b1;
      end

      // Status done bit in clk
      if (dut.u_bist_control.bist_done === 1'b1 && !done_last) begin
        if (acl_tb.bist_start_exact && acl_tb.cycle != acl_tb.bist_done_due)
          acl_tb.fail($sformatf("BIST done set in clk at cycle %0d, due at cycle %0d", acl_tb.cycle,
                                acl_tb.bist_done_due));
        else if (acl_tb.cycle < acl_tb.bist_done_due)
          acl_tb.fail($sformatf("BIST done set in clk at cycle %0d, due no earlier than cycle %0d", acl_tb.cycle,
                                acl_tb.bist_done_due));
        $display("BENCH NOTE BIST done set in clk %0d edges after the request was taken", acl_tb.cycle - request_seen);
      end
      done_last = dut.u_bist_control.bist_done === 1'b1;
    end
  end


  // ==========================================================================
  // SRAM clock gating
  // ==========================================================================
  // A watcher bound into each SRAM wrapper adds to these totals, indexed by
  // kind: 0 the tables, 1 the descriptor store, 2 the action table. A read
  // counts as following an idle stretch when the macro's clock stood still
  // for at least sram_idle_read cycles of its main clock before it. The 64
  // cycles are 16 update slots, longer than any gap in a command's slot work
  // or in a stream of keys, and every bench run still reads tables after
  // such stretches.
  localparam int SRAM_KINDS   = 3;
  localparam int SRAM_COUNT   = SLICES * KEY_BYTES + 2;
  localparam int SRAM_END_GAP = 30;

  int     sram_idle_read = 64;
  int     sram_watchers  = 0;
  longint sram_gated       [SRAM_KINDS];
  longint sram_shift       [SRAM_KINDS];
  longint sram_clocked     [SRAM_KINDS];
  longint sram_faults      [SRAM_KINDS];
  longint sram_reads       [SRAM_KINDS];
  longint sram_idle_reads  [SRAM_KINDS];
  longint sram_wrong       [SRAM_KINDS];
  longint sram_idle_wrong  [SRAM_KINDS];
  int     sram_longest_idle[SRAM_KINDS];
  string  sram_kind_name   [SRAM_KINDS];
  bit     sram_reported = 1'b0;
  int     quiet_cycles  = 0;

  initial begin
    sram_kind_name = '{"tables", "descriptor store", "action table"};
    for (int i = 0; i < SRAM_KINDS; i++) begin
      sram_gated[i]        = 0;
      sram_shift[i]        = 0;
      sram_clocked[i]      = 0;
      sram_faults[i]       = 0;
      sram_reads[i]        = 0;
      sram_idle_reads[i]   = 0;
      sram_wrong[i]        = 0;
      sram_idle_wrong[i]   = 0;
      sram_longest_idle[i] = 0;
    end
  end

  // Summary and coverage
  function automatic void sram_report();
    longint gated   = 0;
    longint shift   = 0;
    longint clocked = 0;
    longint faults  = 0;
    longint reads   = 0;
    longint idle    = 0;
    longint wrong   = 0;
    longint stale   = 0;
    string  detail  = "";
    for (int i = 0; i < SRAM_KINDS; i++) begin
      gated   += sram_gated[i];
      shift   += sram_shift[i];
      clocked += sram_clocked[i];
      faults  += sram_faults[i];
      reads   += sram_reads[i];
      idle    += sram_idle_reads[i];
      wrong   += sram_wrong[i];
      stale   += sram_idle_wrong[i];
      if (i != 0) detail = {detail, ", "};
      detail = {detail, sram_kind_name[i], $sformatf(" %0d of %0d reads, longest idle %0d", sram_idle_reads[i],
                                                     sram_reads[i], sram_longest_idle[i])};
    end
    $display("PROBE sram_clock: %0d SRAMs, %0d gated cycles (%0d in shift), %0d clocked cycles, %0d clock faults, %0d reads checked, %0d reads after >= %0d idle cycles checked, %0d wrong (%0d after idle)",
             sram_watchers, gated, shift, clocked, faults, reads, idle, sram_idle_read, wrong, stale);
    $display("PROBE sram_clock: after idle, %s", detail);
    if (sram_watchers != SRAM_COUNT)
      acl_tb.fail($sformatf("SRAM clock: %0d SRAMs watched, expected %0d", sram_watchers, SRAM_COUNT));
    if (sram_reads[0] != 0 && sram_idle_reads[0] == 0)
      acl_tb.fail($sformatf("SRAM clock: no table read after %0d or more idle cycles was checked", sram_idle_read));
  endfunction

  // The bench stops traffic 40 cycles before its verdict at the end of a
  // run, and elsewhere for 20 cycles at most outside test mode. The summary
  // is printed 30 cycles into such a stop, so that its checks still count.
  always @(negedge acl_tb.clk) begin
    if (acl_tb.checks_armed && !acl_tb.traffic_enabled && !acl_tb.test_mode_active) quiet_cycles++;
    else quiet_cycles = 0;
    if (quiet_cycles == SRAM_END_GAP && !sram_reported) begin
      sram_reported = 1'b1;
      sram_report();
    end
  end

  // A run that ends without the summary fails, as its checks never ran
  final begin
    if (!sram_reported) begin
      acl_tb.fail("SRAM clock: the run ended before the summary");
      $display("BENCH FAIL %0d errors", acl_tb.error_count);
    end
  end

endmodule

// ============================================================================
// SRAM watcher
// ============================================================================
// Bound into each SRAM wrapper, with clock its main clock. The gate is
// modelled as a latch open while the clock is low, so that the enable taken
// is the one the gate holds at the rising edge.
module acl_tb_sram_watch #(
  parameter int KIND = 0,
  parameter int BITS = 128
) (
  input logic            clock,
  input logic            scan_en,
  input logic            macro_clock,
  input logic            enable,
  input logic            write,
  input logic [7:0]      address,
  input logic [BITS-1:0] write_data,
  input logic [BITS-1:0] read_data
);

  // Name of the macro
  string name;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 13 <= path.len(); i++) begin
      if (path.substr(i, i + 12) == ".u_sram_watch") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    if (path.len() > 11 && path.substr(0, 10) == "acl_tb.dut.") path = path.substr(11, path.len() - 1);
    name = {path, ".u_ram"};
    acl_tb.u_probes.sram_watchers++;
  end

  // --------------------------------------------------------------------------
  // Clock against enable
  // --------------------------------------------------------------------------
  // Cycles that start with an unknown enable, as before reset in a
  // four-state simulator, are not compared.
  bit enable_open  = 1'b0;
  bit enable_edge  = 1'b0;
  bit known_open   = 1'b0;
  bit known_edge   = 1'b0;
  bit clock_rose   = 1'b0;
  int rises        = 0;
  int idle         = 0;

  always @(negedge clock or enable) begin
    if (clock === 1'b0) begin
      enable_open = enable === 1'b1;
      known_open  = !$isunknown(enable);
    end
  end

  always @(posedge clock) begin
    enable_edge = enable_open;
    known_edge  = known_open;
    clock_rose  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Shadow memory
  // --------------------------------------------------------------------------
  // Words are compared only once written at the pins in this run, because
  // the macros start from random contents.
  logic [BITS-1:0] shadow  [256];
  bit              written [256];
  bit              read_pending  = 1'b0;
  bit [7:0]        read_address;
  logic [BITS-1:0] read_expected;
  int              read_idle;

  initial foreach (written[i]) written[i] = 1'b0;

  always @(posedge macro_clock) begin
    rises++;
    if (acl_tb.checks_armed && scan_en === 1'b1) begin
      acl_tb.u_probes.sram_faults[KIND]++;
      acl_tb.fail($sformatf("%s: macro clock rose during shift", name));
    end
    if (enable === 1'b1) begin
      if ($isunknown(write) || $isunknown(address)) begin
        foreach (written[i]) written[i] = 1'b0;
      end else if (write) begin
        shadow[address]  = write_data;
        written[address] = 1'b1;
      end else if (written[address] && !$isunknown(shadow[address])) begin
        read_pending  = 1'b1;
        read_address  = address;
        read_expected = shadow[address];
        read_idle     = idle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks in the middle of each cycle
  // --------------------------------------------------------------------------
  always @(negedge clock) begin
    if (acl_tb.checks_armed) begin

      // One macro edge exactly in each enabled cycle, none otherwise
      if (!clock_rose || known_edge) begin
        if (!clock_rose && rises != 0) begin
          acl_tb.u_probes.sram_faults[KIND]++;
          acl_tb.fail($sformatf("%s: macro clock rose with no edge of its main clock", name));
        end else if (clock_rose && enable_edge && rises != 1) begin
          acl_tb.u_probes.sram_faults[KIND]++;
          acl_tb.fail($sformatf("%s: macro clock rose %0d times in a cycle with ce_in high", name, rises));
        end else if (clock_rose && !enable_edge && rises != 0) begin
          acl_tb.u_probes.sram_faults[KIND]++;
          acl_tb.fail($sformatf("%s: macro clock rose in a cycle with ce_in low", name));
        end else if (clock_rose && enable_edge) begin
          acl_tb.u_probes.sram_clocked[KIND]++;
        end else if (clock_rose) begin
          acl_tb.u_probes.sram_gated[KIND]++;
          if (scan_en === 1'b1) acl_tb.u_probes.sram_shift[KIND]++;
        end
      end

      // Read data against the shadow
      if (read_pending) begin
        acl_tb.u_probes.sram_reads[KIND]++;
        if (read_idle >= acl_tb.u_probes.sram_idle_read) acl_tb.u_probes.sram_idle_reads[KIND]++;
        if (read_idle > acl_tb.u_probes.sram_longest_idle[KIND]) acl_tb.u_probes.sram_longest_idle[KIND] = read_idle;
        if (read_data !== read_expected) begin
          acl_tb.u_probes.sram_wrong[KIND]++;
          if (read_idle >= acl_tb.u_probes.sram_idle_read) acl_tb.u_probes.sram_idle_wrong[KIND]++;
          acl_tb.fail($sformatf("%s: read of word %0d after %0d idle cycles returned %h, not the %h last written",
                                name, read_address, read_idle, read_data, read_expected));
        end
      end
    end

    if (clock_rose) idle = enable_edge ? 0 : idle + 1;
    clock_rose   = 1'b0;
    rises        = 0;
    read_pending = 1'b0;
  end

endmodule

bind acl_tb acl_tb_probes u_probes ();

bind acl_table_sram acl_tb_sram_watch #(.KIND(0), .BITS(acl_pkg::TABLE_WIDTH)) u_sram_watch (
  .clock       (clk),
  .scan_en     (scan_en),
  .macro_clock (u_ram.clk),
  .enable      (u_ram.ce_in),
  .write       (u_ram.we_in),
  .address     (u_ram.addr_in),
  .write_data  (u_ram.wd_in),
  .read_data   (u_ram.rd_out)
);

bind acl_descriptor_ram acl_tb_sram_watch #(.KIND(1), .BITS(256)) u_sram_watch (
  .clock       (clk),
  .scan_en     (scan_en),
  .macro_clock (u_ram.clk),
  .enable      (u_ram.ce_in),
  .write       (u_ram.we_in),
  .address     (u_ram.addr_in),
  .write_data  (u_ram.wd_in),
  .read_data   (u_ram.rd_out)
);

bind acl_action_ram acl_tb_sram_watch #(.KIND(2), .BITS(acl_pkg::ACTION_WIDTH)) u_sram_watch (
  .clock       (clk),
  .scan_en     (scan_en),
  .macro_clock (u_ram.clk),
  .enable      (u_ram.ce_in),
  .write       (u_ram.we_in),
  .address     (u_ram.addr_in),
  .write_data  (u_ram.wd_in),
  .read_data   (u_ram.rd_out)
);
