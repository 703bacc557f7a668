// ============================================================================
// acl_tb_probes.sv
// Testbench checks at the slice ports and BIST timing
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

endmodule

bind acl_tb acl_tb_probes u_probes ();
