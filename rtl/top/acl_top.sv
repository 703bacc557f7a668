// ============================================================================
// acl_top.sv
// Four-slice classifier with ingress, rule manager and results
// ============================================================================

module acl_top
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [BEAT_WIDTH-1:0]   in_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [2:0]              out_kind,
  output logic [1:0]              out_status,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic                    out_hit,
  output logic [7:0]              out_index,
  output logic [ACTION_WIDTH-1:0] out_action,

  input  logic                    tck,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  input  logic                    trst_n,

  input  logic                    scan_clk,
  input  logic                    test_mode,
  input  logic                    scan_en,
  // The top's own chains are stitched in the netlist, so the RTL leaves
  // their inputs unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic [3:0]        shift_clk;
  logic              clk_top;
  logic [SLICES-1:0] clk_slice;

  acl_shift_divider u_shift_divider (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .shift_clk (shift_clk)
  );

  acl_clock_mux u_clock_mux_top (
    .clock_functional (clk),
    .clock_test       (shift_clk[0]),
    .test_mode        (test_mode),
    .clock_out        (clk_top)
  );

  acl_clock_mux u_clock_mux_slice0 (
    .clock_functional (clk),
    .clock_test       (shift_clk[0]),
    .test_mode        (test_mode),
    .clock_out        (clk_slice[0])
  );

  acl_clock_mux u_clock_mux_slice1 (
    .clock_functional (clk),
    .clock_test       (shift_clk[1]),
    .test_mode        (test_mode),
    .clock_out        (clk_slice[1])
  );

  acl_clock_mux u_clock_mux_slice2 (
    .clock_functional (clk),
    .clock_test       (shift_clk[2]),
    .test_mode        (test_mode),
    .clock_out        (clk_slice[2])
  );

  acl_clock_mux u_clock_mux_slice3 (
    .clock_functional (clk),
    .clock_test       (shift_clk[3]),
    .test_mode        (test_mode),
    .clock_out        (clk_slice[3])
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic reset_sync_n;
  logic trst_sync_n;
  logic reset_n;

  acl_reset_sync u_reset_sync (
    .clk         (clk_top),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_sync_n)
  );

  acl_reset_sync u_trst_sync (
    .clk         (clk_top),
    .reset_in_n  (trst_n),
    .test_mode   (test_mode),
    .reset_out_n (trst_sync_n)
  );

  acl_reset_stretch u_reset_stretch (
    .clk          (clk_top),
    .reset_sync_n (reset_sync_n),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n)
  );

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------
  logic                              lookup_valid;
  logic [KEY_WIDTH-1:0]              lookup_key;
  logic [TAG_WIDTH-1:0]              lookup_tag;
  logic                              lookup_slot;
  logic                              lookup_credit;
  logic                              queue_write;
  logic [1:0]                        queue_beat;
  logic [2:0]                        queue_kind;
  logic [BEAT_WIDTH-1:0]             queue_data;
  logic                              queue_pop;
  logic                              slot_next;
  logic                              update_work;
  logic                              initialized;
  logic                              commit_token;
  logic                              merge_slot;
  logic                              action_write;
  logic [7:0]                        action_address;
  logic [ACTION_WIDTH-1:0]           action_data;
  logic                              answer_write;
  logic [2:0]                        answer_kind;
  logic [1:0]                        answer_status;
  logic [TAG_WIDTH-1:0]              answer_tag;
  logic [7:0]                        answer_index;
  logic [ACTION_WIDTH-1:0]           answer_data;
  logic                              answer_space;
  logic                              answer_waiting;
  logic                              credit_release;
  logic                              result_delivered;
  logic                              result_valid;
  logic [2:0]                        result_kind;
  logic [1:0]                        result_status;
  logic [TAG_WIDTH-1:0]              result_tag;
  logic                              result_hit;
  logic [7:0]                        result_index;
  logic [ACTION_WIDTH-1:0]           result_action;
  logic [SLICES-1:0]                 command_valid;
  logic [1:0]                        command_op;
  logic [LOCAL_BITS-1:0]             command_bit;
  logic [KEY_WIDTH-1:0]              command_low;
  logic [KEY_WIDTH-1:0]              command_high;
  logic [SLICES-1:0]                 slices_busy;
  logic [SLICES-1:0]                 slice_done;
  logic [SLICES-1:0]                 slice_hit;
  logic [SLICES-1:0][LOCAL_BITS-1:0] slice_index;
  logic [SLICES-1:0]                 slice_bist_done;
  logic [SLICES*KEY_BYTES-1:0]       slice_bist_fail;
  logic                              bist_toggle;
  logic                              bist_requested;
  logic                              bist_running;
  logic                              bist_start;
  logic                              bist_done;

  // Slice port nets
  logic [SLICES-1:0]                 slice_rst_n;
  logic [SLICES-1:0]                 key_valid;
  logic [SLICES-1:0][KEY_WIDTH-1:0]  key_data;
  logic [SLICES-1:0]                 key_slot;
  logic [SLICES-1:0]                 key_commit;
  logic [SLICES-1:0]                 upd_valid;
  logic [SLICES-1:0][1:0]            upd_op;
  logic [SLICES-1:0][LOCAL_BITS-1:0] upd_bit;
  logic [SLICES-1:0][KEY_WIDTH-1:0]  upd_lo;
  logic [SLICES-1:0][KEY_WIDTH-1:0]  upd_hi;
  logic [SLICES-1:0]                 upd_done;
  logic [SLICES-1:0]                 res_valid;
  logic [SLICES-1:0]                 res_hit;
  logic [SLICES-1:0][LOCAL_BITS-1:0] res_index;
  logic [SLICES-1:0]                 slice_bist_start;
  logic [SLICES-1:0]                 bist_done_port;
  logic [SLICES-1:0][KEY_BYTES-1:0]  bist_fail_port;

  // --------------------------------------------------------------------------
  // Ingress and scheduling
  // --------------------------------------------------------------------------
  acl_ingress u_ingress (
    .clk              (clk_top),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .initialized      (initialized),
    .bist_requested   (bist_requested),
    .slot_next        (slot_next),
    .queue_pop        (queue_pop),
    .credit_release   (credit_release),
    .result_delivered (result_delivered),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_tag       (lookup_tag),
    .lookup_slot      (lookup_slot),
    .lookup_credit    (lookup_credit),
    .queue_write      (queue_write),
    .queue_beat       (queue_beat),
    .queue_kind       (queue_kind),
    .queue_data       (queue_data)
  );

  acl_slot_scheduler u_slot_scheduler (
    .clk          (clk_top),
    .reset_n      (reset_n),
    .update_work  (update_work),
    .bist_running (bist_running),
    .slot_next    (slot_next)
  );

  // --------------------------------------------------------------------------
  // Rule manager
  // --------------------------------------------------------------------------
  acl_rule_manager u_rule_manager (
    .clk            (clk_top),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .queue_write    (queue_write),
    .queue_beat     (queue_beat),
    .queue_kind     (queue_kind),
    .queue_data     (queue_data),
    .queue_pop      (queue_pop),
    .halt           (bist_requested),
    .decode_slot    (lookup_slot),
    .decode_credit  (lookup_credit),
    .commit_token   (commit_token),
    .merge_slot     (merge_slot),
    .action_write   (action_write),
    .action_address (action_address),
    .action_data    (action_data),
    .answer_write   (answer_write),
    .answer_kind    (answer_kind),
    .answer_status  (answer_status),
    .answer_tag     (answer_tag),
    .answer_index   (answer_index),
    .answer_data    (answer_data),
    .answer_space   (answer_space),
    .answer_waiting (answer_waiting),
    .slice_done     (slice_done),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_bit    (command_bit),
    .command_low    (command_low),
    .command_high   (command_high),
    .slices_busy    (slices_busy),
    .initialized    (initialized),
    .update_work    (update_work)
  );

  // --------------------------------------------------------------------------
  // Slice port registers
  // --------------------------------------------------------------------------
  acl_slice_port u_slice_port0 (
    .clk              (clk_top),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_slot      (lookup_slot),
    .commit_token     (commit_token),
    .command_valid    (command_valid[0]),
    .command_op       (command_op),
    .command_bit      (command_bit),
    .command_low      (command_low),
    .command_high     (command_high),
    .bist_start       (bist_start),
    .slice_rst_n      (slice_rst_n[0]),
    .key_valid        (key_valid[0]),
    .key_data         (key_data[0]),
    .key_slot         (key_slot[0]),
    .key_commit       (key_commit[0]),
    .upd_valid        (upd_valid[0]),
    .upd_op           (upd_op[0]),
    .upd_bit          (upd_bit[0]),
    .upd_lo           (upd_lo[0]),
    .upd_hi           (upd_hi[0]),
    .slice_bist_start (slice_bist_start[0]),
    .res_valid        (res_valid[0]),
    .res_hit          (res_hit[0]),
    .res_index        (res_index[0]),
    .upd_done         (upd_done[0]),
    .bist_done        (bist_done_port[0]),
    .bist_fail        (bist_fail_port[0]),
    .result_hit       (slice_hit[0]),
    .result_index     (slice_index[0]),
    .done             (slice_done[0]),
    .test_done        (slice_bist_done[0]),
    .test_fail        (slice_bist_fail[0*KEY_BYTES +: KEY_BYTES])
  );

  acl_slice_port u_slice_port1 (
    .clk              (clk_top),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_slot      (lookup_slot),
    .commit_token     (commit_token),
    .command_valid    (command_valid[1]),
    .command_op       (command_op),
    .command_bit      (command_bit),
    .command_low      (command_low),
    .command_high     (command_high),
    .bist_start       (bist_start),
    .slice_rst_n      (slice_rst_n[1]),
    .key_valid        (key_valid[1]),
    .key_data         (key_data[1]),
    .key_slot         (key_slot[1]),
    .key_commit       (key_commit[1]),
    .upd_valid        (upd_valid[1]),
    .upd_op           (upd_op[1]),
    .upd_bit          (upd_bit[1]),
    .upd_lo           (upd_lo[1]),
    .upd_hi           (upd_hi[1]),
    .slice_bist_start (slice_bist_start[1]),
    .res_valid        (res_valid[1]),
    .res_hit          (res_hit[1]),
    .res_index        (res_index[1]),
    .upd_done         (upd_done[1]),
    .bist_done        (bist_done_port[1]),
    .bist_fail        (bist_fail_port[1]),
    .result_hit       (slice_hit[1]),
    .result_index     (slice_index[1]),
    .done             (slice_done[1]),
    .test_done        (slice_bist_done[1]),
    .test_fail        (slice_bist_fail[1*KEY_BYTES +: KEY_BYTES])
  );

  acl_slice_port u_slice_port2 (
    .clk              (clk_top),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_slot      (lookup_slot),
    .commit_token     (commit_token),
    .command_valid    (command_valid[2]),
    .command_op       (command_op),
    .command_bit      (command_bit),
    .command_low      (command_low),
    .command_high     (command_high),
    .bist_start       (bist_start),
    .slice_rst_n      (slice_rst_n[2]),
    .key_valid        (key_valid[2]),
    .key_data         (key_data[2]),
    .key_slot         (key_slot[2]),
    .key_commit       (key_commit[2]),
    .upd_valid        (upd_valid[2]),
    .upd_op           (upd_op[2]),
    .upd_bit          (upd_bit[2]),
    .upd_lo           (upd_lo[2]),
    .upd_hi           (upd_hi[2]),
    .slice_bist_start (slice_bist_start[2]),
    .res_valid        (res_valid[2]),
    .res_hit          (res_hit[2]),
    .res_index        (res_index[2]),
    .upd_done         (upd_done[2]),
    .bist_done        (bist_done_port[2]),
    .bist_fail        (bist_fail_port[2]),
    .result_hit       (slice_hit[2]),
    .result_index     (slice_index[2]),
    .done             (slice_done[2]),
    .test_done        (slice_bist_done[2]),
    .test_fail        (slice_bist_fail[2*KEY_BYTES +: KEY_BYTES])
  );

  acl_slice_port u_slice_port3 (
    .clk              (clk_top),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_slot      (lookup_slot),
    .commit_token     (commit_token),
    .command_valid    (command_valid[3]),
    .command_op       (command_op),
    .command_bit      (command_bit),
    .command_low      (command_low),
    .command_high     (command_high),
    .bist_start       (bist_start),
    .slice_rst_n      (slice_rst_n[3]),
    .key_valid        (key_valid[3]),
    .key_data         (key_data[3]),
    .key_slot         (key_slot[3]),
    .key_commit       (key_commit[3]),
    .upd_valid        (upd_valid[3]),
    .upd_op           (upd_op[3]),
    .upd_bit          (upd_bit[3]),
    .upd_lo           (upd_lo[3]),
    .upd_hi           (upd_hi[3]),
    .slice_bist_start (slice_bist_start[3]),
    .res_valid        (res_valid[3]),
    .res_hit          (res_hit[3]),
    .res_index        (res_index[3]),
    .upd_done         (upd_done[3]),
    .bist_done        (bist_done_port[3]),
    .bist_fail        (bist_fail_port[3]),
    .result_hit       (slice_hit[3]),
    .result_index     (slice_index[3]),
    .done             (slice_done[3]),
    .test_done        (slice_bist_done[3]),
    .test_fail        (slice_bist_fail[3*KEY_BYTES +: KEY_BYTES])
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  // upd_busy is left open. The rule manager's busy marks are set when the
  // work is issued, so they are never late as the returned busy would be.
  /* verilator lint_off PINCONNECTEMPTY */
  acl_slice u_slice0 (
    .clk        (clk_slice[0]),
    .rst_n      (slice_rst_n[0]),
    .key_valid  (key_valid[0]),
    .key_data   (key_data[0]),
    .key_slot   (key_slot[0]),
    .key_commit (key_commit[0]),
    .upd_valid  (upd_valid[0]),
    .upd_op     (upd_op[0]),
    .upd_bit    (upd_bit[0]),
    .upd_lo     (upd_lo[0]),
    .upd_hi     (upd_hi[0]),
    .upd_busy   (),
    .upd_done   (upd_done[0]),
    .res_valid  (res_valid[0]),
    .res_hit    (res_hit[0]),
    .res_index  (res_index[0]),
    .bist_start (slice_bist_start[0]),
    .bist_done  (bist_done_port[0]),
    .bist_fail  (bist_fail_port[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice1 (
    .clk        (clk_slice[1]),
    .rst_n      (slice_rst_n[1]),
    .key_valid  (key_valid[1]),
    .key_data   (key_data[1]),
    .key_slot   (key_slot[1]),
    .key_commit (key_commit[1]),
    .upd_valid  (upd_valid[1]),
    .upd_op     (upd_op[1]),
    .upd_bit    (upd_bit[1]),
    .upd_lo     (upd_lo[1]),
    .upd_hi     (upd_hi[1]),
    .upd_busy   (),
    .upd_done   (upd_done[1]),
    .res_valid  (res_valid[1]),
    .res_hit    (res_hit[1]),
    .res_index  (res_index[1]),
    .bist_start (slice_bist_start[1]),
    .bist_done  (bist_done_port[1]),
    .bist_fail  (bist_fail_port[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice2 (
    .clk        (clk_slice[2]),
    .rst_n      (slice_rst_n[2]),
    .key_valid  (key_valid[2]),
    .key_data   (key_data[2]),
    .key_slot   (key_slot[2]),
    .key_commit (key_commit[2]),
    .upd_valid  (upd_valid[2]),
    .upd_op     (upd_op[2]),
    .upd_bit    (upd_bit[2]),
    .upd_lo     (upd_lo[2]),
    .upd_hi     (upd_hi[2]),
    .upd_busy   (),
    .upd_done   (upd_done[2]),
    .res_valid  (res_valid[2]),
    .res_hit    (res_hit[2]),
    .res_index  (res_index[2]),
    .bist_start (slice_bist_start[2]),
    .bist_done  (bist_done_port[2]),
    .bist_fail  (bist_fail_port[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice3 (
    .clk        (clk_slice[3]),
    .rst_n      (slice_rst_n[3]),
    .key_valid  (key_valid[3]),
    .key_data   (key_data[3]),
    .key_slot   (key_slot[3]),
    .key_commit (key_commit[3]),
    .upd_valid  (upd_valid[3]),
    .upd_op     (upd_op[3]),
    .upd_bit    (upd_bit[3]),
    .upd_lo     (upd_lo[3]),
    .upd_hi     (upd_hi[3]),
    .upd_busy   (),
    .upd_done   (upd_done[3]),
    .res_valid  (res_valid[3]),
    .res_hit    (res_hit[3]),
    .res_index  (res_index[3]),
    .bist_start (slice_bist_start[3]),
    .bist_done  (bist_done_port[3]),
    .bist_fail  (bist_fail_port[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  acl_result_merge u_result_merge (
    .clk            (clk_top),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .lookup_slot    (lookup_slot),
    .lookup_credit  (lookup_credit),
    .slice_hit      (slice_hit),
    .slice_index    (slice_index),
    .merge_slot     (merge_slot),
    .action_write   (action_write),
    .action_address (action_address),
    .action_data    (action_data),
    .answer_write   (answer_write),
    .answer_kind    (answer_kind),
    .answer_status  (answer_status),
    .answer_tag     (answer_tag),
    .answer_index   (answer_index),
    .answer_data    (answer_data),
    .answer_space   (answer_space),
    .answer_waiting (answer_waiting),
    .credit_release (credit_release),
    .result_valid   (result_valid),
    .result_kind    (result_kind),
    .result_status  (result_status),
    .result_tag     (result_tag),
    .result_hit     (result_hit),
    .result_index   (result_index),
    .result_action  (result_action)
  );

  acl_result_buffer u_result_buffer (
    .clk              (clk_top),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_status    (result_status),
    .result_tag       (result_tag),
    .result_hit       (result_hit),
    .result_index     (result_index),
    .result_action    (result_action),
    .result_delivered (result_delivered),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_kind         (out_kind),
    .out_status       (out_status),
    .out_tag          (out_tag),
    .out_hit          (out_hit),
    .out_index        (out_index),
    .out_action       (out_action)
  );

  // --------------------------------------------------------------------------
  // Test access and BIST
  // --------------------------------------------------------------------------
  acl_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_toggle (bist_toggle),
    .bist_done   (bist_done),
    .bist_fail   (slice_bist_fail)
  );

  acl_bist_control u_bist_control (
    .clk             (clk_top),
    .reset_n         (reset_n),
    .trst_sync_n     (trst_sync_n),
    .bist_toggle     (bist_toggle),
    .slices_busy     (slices_busy),
    .slice_bist_done (slice_bist_done),
    .bist_requested  (bist_requested),
    .bist_running    (bist_running),
    .bist_start      (bist_start),
    .bist_done       (bist_done)
  );

endmodule
