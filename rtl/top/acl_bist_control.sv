// ============================================================================
// acl_bist_control.sv
// BIST request, drain and start in the core clock
// ============================================================================

module acl_bist_control
  import acl_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              trst_sync_n,
  input  logic              bist_toggle,
  input  logic [SLICES-1:0] slices_busy,
  input  logic [SLICES-1:0] slice_bist_done,
  output logic              bist_requested,
  output logic              bist_running,
  output logic              bist_start,
  output logic              bist_done
);

  localparam int DRAIN_CYCLES = 15;

  logic       toggle_sync;
  logic       toggle_copy;
  logic       trst_hold;
  logic [3:0] release_delay;
  logic       reload;
  logic       request;
  logic [3:0] drain_count;
  logic       drained;
  logic       start_now;
  logic [2:0] start_delay;

  // --------------------------------------------------------------------------
  // Start toggle crossing
  // --------------------------------------------------------------------------
  acl_sync u_toggle_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (bist_toggle),
    .data_out (toggle_sync)
  );

  // trst_n clears the toggle, and that change arrives here a few cycles after
  // the synchronized trst_n has released. The hold keeps the copy reloading
  // until the cleared toggle has crossed, so it is not taken as a request.
  always_ff @(posedge clk) begin
    if (!trst_sync_n) begin
      trst_hold <= 1'b1;
    end else if (!toggle_sync) begin
      trst_hold <= 1'b0;
    end
  end

  // A toggle reaches the request up to three edges after it changes, and
  // four when the first synchronizer stage resolves late. The request stays
  // masked for four edges after the core reset ends, so that a start written
  // while the core reset is held is never taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[2:0], 1'b1};
    end
  end

  assign reload = ~reset_n | ~release_delay[3] | ~trst_sync_n | trst_hold;

  always_ff @(posedge clk) begin
    toggle_copy <= toggle_sync;
  end

  assign request = (toggle_sync ^ toggle_copy) & ~reload;

  // --------------------------------------------------------------------------
  // Request and drain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_requested <= 1'b0;
    end else if (request) begin
      bist_requested <= 1'b1;
    end
  end

  // Keys accepted up to the edge after the request leave the slices within
  // nine cycles, and a command issued before the halt sets its mark within
  // one, so fifteen cycles of drain cover both.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (bist_requested && !drained) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  assign drained = (drain_count == 4'(DRAIN_CYCLES));

  // --------------------------------------------------------------------------
  // Start and done
  // --------------------------------------------------------------------------
  assign start_now = drained & ~(|slices_busy) & ~bist_running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_running <= 1'b0;
    end else if (start_now) begin
      bist_running <= 1'b1;
    end
  end

  // Slots stop when BIST runs, but the last slot granted is still on its way
  // to the slices. The start waits three cycles so that it arrives behind it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], start_now};
    end
  end

  assign bist_start = start_delay[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= bist_running & (&slice_bist_done);
    end
  end

endmodule
