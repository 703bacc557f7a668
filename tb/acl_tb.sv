// ============================================================================
// acl_tb.sv
// Self-checking top-level testbench of the classifier
// ============================================================================

`timescale 1ns / 1ps

module acl_tb;

  import acl_pkg::*;
  import acl_tb_pkg::*;

  localparam int RPS               = RULES_PER_SLICE;
  localparam int LATENCY_LIMIT     = 12;
  localparam int READY_MIN_EDGES   = 16 + 256;
  localparam int READY_MAX_EDGES   = 400;
  localparam int BIST_CYCLES       = 4000;
  localparam int BIST_ALLOWANCE    = 100;
  localparam int RATE_BUDGET_PCT   = 75;
  localparam real TCK_PERIOD_NS    = 20.0;

  // BIST timing in rising clk edges. The slices sample bist_start a launch
  // after the later of the drain's end and the end of their table work.
  localparam int BIST_SYNC_EDGES   = 2;
  localparam int BIST_DRAIN_EDGES  = 16;
  localparam int BIST_LAUNCH_EDGES = 5;
  localparam int SLICE_BIST_EDGES  = 2564;
  localparam int BIST_DONE_EDGES   = 2;
  localparam int CLEAR_END_EDGES   = 280;

  // tck stages from done in clk to the status register
  localparam int TAP_DONE_STAGES   = 3;

  // out_ready patterns
  localparam int READY_HIGH        = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_STALLS      = 2;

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
  logic                    test_mode;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns;
  real clk_rise_time;
  real reset_fall_time;
  bit  tck_running;
  real tck_skew_ns = 0.0;

  // The rise time is stored before the edge, so that a change of in_ready in
  // the same time step is always seen as following the edge.
  initial begin
    period_ns     = 1.0;
    clk_rise_time = -1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      clk           = 1'b1;
      #(period_ns / 2.0);
      clk           = 1'b0;
    end
  end

  // Offsets keep scan_clk and tck edges off the clk edges
  initial begin
    scan_clk = 1'b0;
    #0.37;
    forever #1.25 scan_clk = ~scan_clk;
  end

  // A skew set at any time lengthens the tck half period in progress
  initial begin
    real skew;
    tck         = 1'b0;
    tck_running = 1'b1;
    #3.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_skew_ns > 0.0) begin
        skew        = tck_skew_ns;
        tck_skew_ns = 0.0;
        #(skew);
      end
      if (tck_running) tck = ~tck;
      else tck = 1'b0;
    end
  end

  // ==========================================================================
  // Options, errors and the model
  // ==========================================================================
  string        test_name;
  int           seed;
  bit           log_enabled;
  longint       cycle;
  int           error_count;
  acl_tb_model  model;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 100) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (error_count == 100) $display("BENCH ERROR further errors are counted but not printed");
  endfunction

  // ==========================================================================
  // Traffic state
  // ==========================================================================
  typedef struct packed {
    bit [BEAT_WIDTH-1:0] beat0;
    bit [BEAT_WIDTH-1:0] beat1;
    bit [BEAT_WIDTH-1:0] beat2;
    bit [63:0]           cycle;
  } packet_t;

  typedef struct packed {
    bit [BEAT_WIDTH-1:0] beat;
    bit [63:0]           cycle;
    bit                  timed;
  } lookup_t;

  packet_t             packet_queue [$];
  lookup_t             lookup_queue [$];
  bit [BEAT_WIDTH-1:0] beat_queue   [$];
  int                  insert_stage;
  bit [BEAT_WIDTH-1:0] insert_beat0;
  bit [BEAT_WIDTH-1:0] insert_beat1;
  longint              insert_cycle;

  // Driver
  bit                  present_valid;
  bit [BEAT_WIDTH-1:0] present_data;
  bit [TAG_WIDTH-1:0]  present_tag;
  bit [KEY_WIDTH-1:0]  present_key;
  bit                  present_from_queue;
  bit                  next_out_ready;
  bit                  traffic_enabled;
  int                  lookup_percent;
  int                  ready_mode;
  int                  ready_percent;
  int                  stall_left;
  int                  run_left;
  int                  stall_length;

  // Checks and bookkeeping
  bit                  checks_armed      = 1'b0;
  bit                  test_mode_active  = 1'b0;
  bit                  test_mode_driving = 1'b0;
  bit                  waiting_for_ready;
  longint              reset_rise_cycle;
  int                  ready_edges;
  bit                  hold_pending;
  result_t             held_result;
  bit                  bist_finished;
  bit                  answers_frozen;
  bit                  latency_enabled;
  longint              last_stall_cycle;
  longint              last_empty_cycle;
  int                  max_latency;
  int                  packets_sent;
  int                  packets_answered;
  int                  max_outstanding;
  longint              lookups_offered;
  longint              lookups_accepted;
  longint              beats_offered;
  longint              beats_accepted;
  longint              lookups_checked;
  longint              lookups_hit;
  longint              answers_checked;
  longint              reads_checked;
  longint              reads_wrong;
  longint              lookups_wrong;
  longint              ready_low_run;
  longint              ready_high_run;
  longint              last_ready_cycle;
  longint              last_lookup_cycle;
  longint              first_accept_cycle;
  longint              bist_request_cycle;
  longint              bist_start_due    = -1;
  longint              bist_done_due;
  bit                  bist_start_exact;
  bit                  bist_idle;
  bit [KEY_WIDTH-1:0]  key_pool         [$];

  // ==========================================================================
  // Monitor
  // ==========================================================================
  function automatic void accept_beat(bit [BEAT_WIDTH-1:0] beat);
    if (log_enabled) $display("TXN IN %0d %032x", cycle, beat);
    case (insert_stage)
      0: begin
        case (beat[127:124])
          OP_LOOKUP: begin
            lookup_queue.push_back('{beat: beat, cycle: 64'(cycle),
                                     timed: latency_enabled && last_empty_cycle > last_stall_cycle});
            lookups_accepted++;
            last_lookup_cycle = cycle;
          end
          OP_INSERT: begin
            insert_beat0 = beat;
            insert_cycle = cycle;
            insert_stage = 1;
          end
          default: packet_queue.push_back('{beat0: beat, beat1: '0, beat2: '0, cycle: 64'(cycle)});
        endcase
      end
      1: begin
        insert_beat1 = beat;
        insert_stage = 2;
      end
      default: begin
        packet_queue.push_back('{beat0: insert_beat0, beat1: insert_beat1, beat2: beat,
                                 cycle: 64'(insert_cycle)});
        insert_stage = 0;
      end
    endcase
    if (packet_queue.size() > max_outstanding) max_outstanding = packet_queue.size();
  endfunction

  function automatic void take_result();
    result_t seen;
    result_t expected;
    lookup_t lookup;
    packet_t packet;
    int      latency;
    seen = '{kind: out_kind, status: out_status, tag: out_tag, hit: out_hit, index: out_index,
             action: out_action};
    if (log_enabled) $display("TXN OUT %0d %0d %0d %04x %0d %02x %016x", cycle, out_kind, out_status,
                              out_tag, out_hit, out_index, out_action);
    if (seen.kind == KIND_LOOKUP) begin
      if (lookup_queue.size() == 0) begin
        fail($sformatf("lookup result with no lookup outstanding: %s", result_text(seen)));
        return;
      end
      lookup   = lookup_queue.pop_front();
      expected = model.lookup(lookup.beat[KEY_WIDTH-1:0], lookup.beat[119:104]);
      lookups_checked++;
      if (expected.hit) lookups_hit++;
      if (seen != expected) begin
        lookups_wrong++;
        fail($sformatf("lookup beat %032x accepted at cycle %0d: expected %s, seen %s", lookup.beat,
                       lookup.cycle, result_text(expected), result_text(seen)));
      end
      if (lookup.timed && last_stall_cycle < longint'(lookup.cycle)) begin
        latency = int'(cycle - longint'(lookup.cycle));
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("lookup beat %032x accepted at cycle %0d took %0d edges, limit %0d", lookup.beat,
                         lookup.cycle, latency, LATENCY_LIMIT));
      end
    end else begin
      if (packet_queue.size() == 0) begin
        fail($sformatf("answer with no packet outstanding: %s", result_text(seen)));
        return;
      end
      packet = packet_queue.pop_front();
      packets_answered++;
      if (answers_frozen) begin
        fail($sformatf("packet %032x accepted at cycle %0d was answered after the BIST request: %s",
                       packet.beat0, packet.cycle, result_text(seen)));
        return;
      end
      expected = model.execute(packet.beat0, packet.beat1, packet.beat2);
      answers_checked++;
      if (expected.kind == KIND_READ) reads_checked++;
      if (seen != expected) begin
        if (expected.kind == KIND_READ) reads_wrong++;
        fail($sformatf("packet %032x accepted at cycle %0d: expected %s, seen %s", packet.beat0, packet.cycle,
                       result_text(expected), result_text(seen)));
      end
    end
  endfunction

  function automatic void sample_edge();
    result_t current;
    bit      checking;
    checking = checks_armed && !test_mode_active;
    current  = '{kind: out_kind, status: out_status, tag: out_tag, hit: out_hit, index: out_index,
                 action: out_action};
    if (!checking) begin
      hold_pending = 1'b0;
      return;
    end

    // Handshake and reset rules
    if ($isunknown(in_ready) || $isunknown(out_valid))
      fail($sformatf("in_ready %b or out_valid %b is unknown", in_ready, out_valid));
    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0) fail("in_ready is high while rst_n is low");
      if (out_valid !== 1'b0) fail("out_valid is high while rst_n is low");
    end else if (waiting_for_ready) begin
      if (in_ready === 1'b1) begin
        ready_edges       = int'(cycle - reset_rise_cycle);
        waiting_for_ready = 1'b0;
        if (ready_edges < READY_MIN_EDGES)
          fail($sformatf("in_ready rose %0d edges after rst_n rose, before the stretched reset and the clear (%0d)",
                         ready_edges, READY_MIN_EDGES));
      end else if (cycle - reset_rise_cycle > READY_MAX_EDGES) begin
        fail($sformatf("in_ready still low %0d edges after rst_n rose", READY_MAX_EDGES));
        waiting_for_ready = 1'b0;
      end
    end
    if (bist_finished && in_ready === 1'b1) begin
      fail("in_ready is high after BIST and before rst_n");
      bist_finished = 1'b0;
    end
    if (out_valid === 1'b1 && $isunknown({out_kind, out_status, out_tag, out_hit, out_index, out_action}))
      fail($sformatf("result fields unknown while out_valid is high: kind %b status %b tag %h hit %b index %h action %h",
                     out_kind, out_status, out_tag, out_hit, out_index, out_action));
    if (hold_pending && (out_valid !== 1'b1 || current != held_result))
      fail($sformatf("result changed while out_ready was low: held %s, now out_valid %b %s",
                     result_text(held_result), out_valid, result_text(current)));

    // Transfers
    if (rst_n === 1'b1) begin
      if (in_valid && insert_stage == 0 && in_data[127:124] == OP_LOOKUP) lookups_offered++;
      if (in_valid) beats_offered++;
      if (in_valid && in_ready === 1'b1) beats_accepted++;
      if (in_valid && in_ready === 1'b1 && first_accept_cycle < 0) first_accept_cycle = cycle;
      if (in_valid && in_ready === 1'b1) accept_beat(in_data);
      if (out_valid === 1'b1 && out_ready) take_result();
      if (!out_ready) last_stall_cycle = cycle;
      if (out_valid !== 1'b1) last_empty_cycle = cycle;
    end
    if (in_ready === 1'b1) begin
      ready_high_run++;
      last_ready_cycle = cycle;
      ready_low_run = 0;
    end else begin
      ready_low_run++;
      ready_high_run = 0;
    end
    hold_pending = rst_n === 1'b1 && out_valid === 1'b1 && !out_ready;
    held_result  = current;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================
  function automatic void choose_next();
    if (test_mode_driving) return;
    if (in_valid && in_ready === 1'b1 && rst_n === 1'b1) begin
      if (present_from_queue && beat_queue.size() != 0) void'(beat_queue.pop_front());
      present_valid = 1'b0;
    end
    if (rst_n !== 1'b1 || test_mode_active) begin
      present_valid = 1'b0;
    end else if (!present_valid && beat_queue.size() != 0) begin
      present_valid      = 1'b1;
      present_data       = beat_queue[0];
      present_from_queue = 1'b1;
    end else if (!present_valid && traffic_enabled && insert_stage == 0 && model.chance(lookup_percent)) begin
      present_valid      = 1'b1;
      present_tag        = 16'(model.random32());
      if (key_pool.size() != 0) present_key = key_pool[model.random_below(key_pool.size())];
      else present_key = model.generate_key();
      present_data       = beat_lookup(present_tag, present_key, model.random_beat());
      present_from_queue = 1'b0;
    end else if (!present_valid) begin
      present_data = model.random_beat();
    end

    case (ready_mode)
      READY_RANDOM: next_out_ready = model.chance(ready_percent);
      READY_STALLS: begin
        if (stall_left > 0) begin
          next_out_ready = 1'b0;
          stall_left--;
        end else if (run_left > 0) begin
          next_out_ready = 1'b1;
          run_left--;
        end else begin
          next_out_ready = 1'b1;
          stall_left     = stall_length / 2 + model.random_below(stall_length);
          run_left       = 4 + model.random_below(60);
        end
      end
      default: next_out_ready = 1'b1;
    endcase
  endfunction

  bit [63:0] watchdog_cycles;

  always @(posedge clk) begin
    cycle = cycle + 1;
    sample_edge();
    choose_next();
    if (cycle == longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  end

  always @(negedge clk) begin
    if (!test_mode_driving) begin
      in_valid  = present_valid;
      in_data   = present_data;
      out_ready = next_out_ready;
    end
  end

  // in_ready and out_valid come from registers, gated only by the reset
  always @(in_ready or out_valid) begin
    if (checks_armed && !test_mode_active && $realtime != clk_rise_time && $realtime != reset_fall_time)
      fail($sformatf("in_ready %b or out_valid %b changed at %0.3f ns, away from a clk edge", in_ready,
                     out_valid, $realtime));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic assert_reset();
    reset_fall_time = $realtime;
    rst_n           = 1'b0;
    if (log_enabled) $display("TXN RESET %0d", cycle);
    beat_queue.delete();
    lookup_queue.delete();
    packet_queue.delete();
    insert_stage      = 0;
    present_valid     = 1'b0;
    in_valid          = 1'b0;
    hold_pending      = 1'b0;
    waiting_for_ready = 1'b0;
    bist_finished     = 1'b0;
    answers_frozen    = 1'b0;
    packets_sent      = 0;
    packets_answered  = 0;
    test_mode_active  = 1'b0;
    bist_start_due    = -1;
    model.reset();
    #0.01;
    if (checks_armed && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b and out_valid %b did not fall at once with rst_n", in_ready, out_valid));
  endtask

  task automatic release_reset();
    rst_n              = 1'b1;
    reset_rise_cycle   = cycle;
    waiting_for_ready  = 1'b1;
    first_accept_cycle = -1;
  endtask

  // The first queued beat is offered with the release itself, before the
  // first clk edge, and must wait there for in_ready
  task automatic release_reset_offering();
    release_reset();
    if (beat_queue.size() != 0) begin
      present_valid      = 1'b1;
      present_data       = beat_queue[0];
      present_from_queue = 1'b1;
      in_valid           = 1'b1;
      in_data            = present_data;
    end
  endtask

  task automatic check_first_beat(string when);
    if (first_accept_cycle != reset_rise_cycle + longint'(ready_edges))
      fail($sformatf("%s: first beat taken at cycle %0d, not at the first edge with in_ready high (cycle %0d)", when,
                     first_accept_cycle, reset_rise_cycle + longint'(ready_edges)));
  endtask

  // rst_n in mid-traffic, then again while the slices clear their tables
  // after it, with a lookup offered through the clearing. Returns with rst_n
  // low.
  task automatic reset_during_clear(real width_ns);
    int offset;
    pulse_reset(period_ns * 2.0);
    send_lookup(model.generate_key());
    cycles(30 + model.random_below(200));
    offset = int'(cycle - reset_rise_cycle);
    if (!waiting_for_ready || offset < 20 || offset > READY_MIN_EDGES - 10)
      fail($sformatf("the second rst_n came %0d cycles after the first rose, outside the clearing", offset));
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    #(width_ns - 0.01);
  endtask

  // Reset edges are placed 0.3 of a period after a falling clk edge
  task automatic pulse_reset(real width_ns);
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    #(width_ns - 0.01);
    release_reset();
  endtask

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (waiting_for_ready && waited < READY_MAX_EDGES + 20) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR,
    TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  longint     update_dr_cycle;
  realtime    update_dr_phase;
  realtime    capture_dr_time;
  longint     capture_dr_cycle;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if ($isunknown(tdo)) fail($sformatf("tdo is unknown in TAP state %s", tap_state.name()));
    else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is 1 in TAP state %s", tap_state.name()));
    if (tap_state == TAP_UPDATE_DR) begin
      update_dr_cycle = cycle;
      update_dr_phase = $realtime - clk_rise_time;
    end
    if (tap_state == TAP_CAPTURE_DR) begin
      capture_dr_time  = $realtime;
      capture_dr_cycle = cycle;
    end
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_move(bit mode);
    bit ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  // One process shifts the TAP, so the shift code exists once
  bit         tap_busy;
  bit         tap_release_reset;
  bit         tap_is_instruction;
  bit         tap_is_raw;
  int         tap_length;
  bit [63:0]  tap_in;
  bit [63:0]  tap_out;
  string      tap_mode_text;
  string      tap_data_text;
  bit [127:0] tap_shifted;
  int         tap_shifted_count;

  // A raw sequence gives tms and tdi for each tck edge, and keeps the tdo bits
  // seen in Shift-IR and Shift-DR
  task automatic tap_walk();
    bit bit_out;
    bit shifting;
    tap_shifted       = '0;
    tap_shifted_count = 0;
    for (int i = 0; i < tap_mode_text.len(); i++) begin
      shifting = tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
      tap_step(tap_mode_text[i] == "1", i < tap_data_text.len() && tap_data_text[i] == "1", bit_out);
      if (shifting) begin
        tap_shifted[tap_shifted_count] = bit_out;
        tap_shifted_count++;
      end
    end
  endtask

  task automatic tap_scan();
    bit bit_out;
    tap_out = '0;
    if (tap_state == TAP_RESET) tap_move(1'b0);
    tap_move(1'b1);
    if (tap_is_instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < tap_length; i++) begin
      tap_step(i == tap_length - 1, tap_in[i], bit_out);
      tap_out[i] = bit_out;
    end

    // rst_n rises 6 ns after Update-DR is entered, so that an update on either
    // tck edge of that state lands within 14 cycles of the rise
    tap_move(1'b1);
    if (tap_release_reset) begin
      #6.0;
      release_reset();
      tap_release_reset = 1'b0;
      $display("BENCH NOTE rst_n rose at cycle %0d, 6 ns after Update-DR was entered", cycle);
    end
    tap_move(1'b0);
  endtask

  initial begin
    tap_busy          = 1'b0;
    tap_release_reset = 1'b0;
    tap_is_raw        = 1'b0;
    forever begin
      wait (tap_busy);
      if (tap_is_raw) tap_walk();
      else tap_scan();
      tap_busy = 1'b0;
    end
  end

  task automatic tap_request(bit instruction, int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_is_instruction = instruction;
    tap_length         = length;
    tap_in             = data_in;
    tap_busy           = 1'b1;
    wait (!tap_busy);
    data_out = tap_out;
  endtask

  task automatic tap_raw(string mode_text, string data_text);
    tap_mode_text = mode_text;
    tap_data_text = data_text;
    tap_is_raw    = 1'b1;
    tap_busy      = 1'b1;
    wait (!tap_busy);
    tap_is_raw = 1'b0;
  endtask

  task automatic tap_instruction(bit [IR_WIDTH-1:0] code);
    bit [63:0] captured;
    tap_request(1'b1, IR_WIDTH, 64'(code), captured);
    if (captured[IR_WIDTH-1:0] !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured[IR_WIDTH-1:0]));
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_request(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_reset_pin(real width_ns, bit stop_clock);
    if (stop_clock) begin
      tck_running = 1'b0;
      #25.0;
    end
    tms       = 1'b1;
    trst_n    = 1'b0;
    tap_state = TAP_RESET;
    #(width_ns);
    trst_n = 1'b1;
    if (stop_clock) begin
      #15.0;
      tck_running = 1'b1;
    end
  endtask

  // Each field is checked on its own, so that the message names the field
  function automatic void check_idcode_value(bit [31:0] value, string when);
    string errors;
    errors = idcode_errors(value);
    if (errors != "") fail($sformatf("%s read IDCODE %08x, wrong fields: %s", when, value, errors));
  endfunction

  task automatic check_idcode();
    bit [63:0] data;
    tap_data(32, 64'h0, data);
    check_idcode_value(data[31:0], "IDCODE scan");
  endtask

  task automatic read_bist_status(output bit done, output bit [51:0] fail_bits);
    bit [63:0] data;
    tap_instruction(IR_BIST_STATUS);
    tap_data(53, 64'h0, data);
    done      = data[0];
    fail_bits = data[52:1];
  endtask

  task automatic check_bist_status(bit done_expected, string when);
    bit        done;
    bit [51:0] fail_bits;
    read_bist_status(done, fail_bits);
    if (done !== done_expected || fail_bits !== '0)
      fail($sformatf("BIST status %s: done %b fail %013x, expected done %b and no fail", when, done, fail_bits,
                     done_expected));
  endtask

  task automatic write_bist_ctrl(bit start);
    bit [63:0] data;
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, {63'b0, start}, data);
    if (data[0] !== 1'b0) fail("BIST_CTRL captured 1, expected 0");
  endtask

  task automatic check_bypass(bit [IR_WIDTH-1:0] code);
    bit [63:0] pattern;
    bit [63:0] data;
    pattern = model.random64();
    tap_instruction(code);
    tap_data(17, pattern, data);
    if (data[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("bypass with IR %b shifted %05x for %05x, expected %05x", code, data[16:0], pattern[16:0],
                     {pattern[15:0], 1'b0}));
  endtask

  // ==========================================================================
  // BIST timing
  // ==========================================================================
  function automatic realtime edge_time(longint number);
    return clk_rise_time + real'(number - cycle) * period_ns;
  endfunction

  // Due times of the BIST just requested. busy_end is the edge after which
  // the last slice with table work is idle, 0 for none. Without exact, the
  // times are the least ones.
  function automatic void expect_bist(longint busy_end, bit exact);
    longint drain_end;
    if (update_dr_phase < 0.001 || update_dr_phase > period_ns - 0.001)
      fail($sformatf("the tck edge of the BIST request came %0.3f ns after a clk edge", update_dr_phase));
    bist_request_cycle = update_dr_cycle + BIST_SYNC_EDGES;
    drain_end          = bist_request_cycle + BIST_DRAIN_EDGES;
    bist_start_due     = (busy_end > drain_end ? busy_end : drain_end) + BIST_LAUNCH_EDGES;
    bist_done_due      = bist_start_due + SLICE_BIST_EDGES + BIST_DONE_EDGES;
    bist_start_exact   = exact;
    bist_idle          = busy_end == 0;
  endfunction

  // Stretches one tck half period so that a rising edge falls at the given
  // time, and returns at the rising edge before it
  task automatic align_tck(realtime rise_time);
    realtime start;
    int      periods;
    @(posedge tck);
    start   = $realtime;
    periods = int'($floor((rise_time - start) / TCK_PERIOD_NS));
    if (periods < 1) begin
      fail($sformatf("no tck edge can be moved to %0.3f ns from %0.3f ns", rise_time, start));
      return;
    end
    tck_skew_ns = rise_time - start - real'(periods) * TCK_PERIOD_NS;
    repeat (periods - 1) @(posedge tck);
  endtask

  // A Capture-DR reads done as it stood at the rising tck edge three edges
  // earlier. Two captures six tck cycles apart are placed so that the clk
  // edge that sets done lies between their samples, half a clk period after
  // the first sample or before the second. They must read 0 and then 1.
  task automatic time_bist(bit after);
    longint  fall_cycle;
    realtime done_time;
    realtime sample_time;
    bit      done_first;
    bit      done_second;
    string   side;
    side       = after ? "just after" : "just before";
    fall_cycle = -1;
    if (bist_idle) begin
      while (ready_high_run != 0) @(negedge clk);
      fall_cycle = last_ready_cycle + 1;
      if (bist_start_exact && last_ready_cycle != bist_request_cycle + 2)
        fail($sformatf("in_ready last high at cycle %0d, expected %0d, 2 edges after the BIST request was taken",
                       last_ready_cycle, bist_request_cycle + 2));
    end
    tap_instruction(IR_BIST_STATUS);
    @(negedge clk);
    done_time   = edge_time(bist_done_due);
    sample_time = done_time + (after ? 0.5 * period_ns - 6.0 * TCK_PERIOD_NS : -0.5 * period_ns);
    align_tck(sample_time + real'(TAP_DONE_STAGES - 2) * TCK_PERIOD_NS);
    tap_raw("100110", "");
    done_first = tap_shifted[0];
    if (capture_dr_time < sample_time + real'(TAP_DONE_STAGES) * TCK_PERIOD_NS - 0.01 ||
        capture_dr_time > sample_time + real'(TAP_DONE_STAGES) * TCK_PERIOD_NS + 0.01)
      fail($sformatf("the status capture came at %0.3f ns, not %0d tck periods after %0.3f ns", capture_dr_time,
                     TAP_DONE_STAGES, sample_time));
    tap_raw("100110", "");
    done_second = tap_shifted[0];
    $display("BENCH NOTE BIST request taken at cycle %0d, done due in clk at cycle %0d, read %b and %b %s it",
             bist_request_cycle, bist_done_due, done_first, done_second, side);
    if (done_first !== 1'b0 || done_second !== 1'b1)
      fail($sformatf("BIST done read %b then %b %s it was due in clk at cycle %0d, expected 0 then 1", done_first,
                     done_second, side, bist_done_due));
    if (fall_cycle >= 0) begin
      $display("BENCH NOTE BIST done captured %0d cycles after in_ready fell", capture_dr_cycle - fall_cycle);
      if (done_second === 1'b1 && capture_dr_cycle - fall_cycle > BIST_CYCLES + BIST_ALLOWANCE)
        fail($sformatf("BIST done captured %0d cycles after in_ready fell, limit %0d", capture_dr_cycle - fall_cycle,
                       BIST_CYCLES + BIST_ALLOWANCE));
    end
  endtask

  // Polls the whole status until done, which must not be sampled before its
  // least time
  task automatic poll_bist(longint limit, output bit done, output bit [51:0] fail_bits);
    longint  start;
    realtime sample_time;
    start = cycle;
    done  = 1'b0;
    while (done !== 1'b1 && cycle - start < limit) read_bist_status(done, fail_bits);
    sample_time = capture_dr_time - real'(TAP_DONE_STAGES) * TCK_PERIOD_NS;
    if (done === 1'b1 && sample_time < edge_time(bist_done_due))
      fail($sformatf("BIST done read at a capture sampling %0.3f ns, before cycle %0d at %0.3f ns", sample_time,
                     bist_done_due, edge_time(bist_done_due)));
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int outstanding();
    return packets_sent - packets_answered;
  endfunction

  task automatic send_insert(rule_t rule);
    bit [TAG_WIDTH-1:0] tag;
    tag = 16'(model.random32());
    beat_queue.push_back(beat_insert0(rule, tag, model.random_beat()));
    beat_queue.push_back(beat_insert1(rule, model.random_beat()));
    beat_queue.push_back(beat_insert2(rule, model.random_beat()));
    packets_sent++;
  endtask

  task automatic send_delete(int slot);
    bit [TAG_WIDTH-1:0] tag;
    tag = 16'(model.random32());
    beat_queue.push_back(beat_slot(OP_DELETE, tag, slot, 2'd0, model.random_beat()));
    packets_sent++;
  endtask

  task automatic send_commit();
    bit [TAG_WIDTH-1:0] tag;
    tag = 16'(model.random32());
    beat_queue.push_back(beat_header(OP_COMMIT, tag, model.random_beat()));
    packets_sent++;
  endtask

  task automatic send_read(int slot, int word);
    bit [TAG_WIDTH-1:0] tag;
    tag = 16'(model.random32());
    beat_queue.push_back(beat_slot(OP_READ, tag, slot, 2'(word), model.random_beat()));
    packets_sent++;
  endtask

  task automatic send_unknown(bit [3:0] opcode);
    bit [TAG_WIDTH-1:0] tag;
    tag = 16'(model.random32());
    beat_queue.push_back(beat_header(opcode, tag, model.random_beat()));
    packets_sent++;
  endtask

  task automatic send_lookup(bit [KEY_WIDTH-1:0] key);
    bit [TAG_WIDTH-1:0] tag;
    tag = 16'(model.random32());
    beat_queue.push_back(beat_lookup(tag, key, model.random_beat()));
  endtask

  task automatic wait_answers(int limit);
    int waited;
    waited = 0;
    while ((beat_queue.size() != 0 || insert_stage != 0 || packet_queue.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("packets still unanswered after %0d cycles: %0d queued beats, %0d accepted packets, oldest %032x",
                     limit, beat_queue.size(), packet_queue.size(),
                     packet_queue.size() != 0 ? packet_queue[0].beat0 : '0));
  endtask

  task automatic wait_drain(int limit);
    int saved;
    int waited;
    saved          = lookup_percent;
    lookup_percent = 0;
    wait_answers(limit);
    waited = 0;
    while ((lookup_queue.size() != 0 || present_valid) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("%0d lookups still without a result", lookup_queue.size()));
    lookup_percent = saved;
  endtask

  // Idle is taken as in_ready high at 48 edges in a row, with no update slot
  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (ready_high_run < 48 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("the block did not become idle within %0d cycles", limit));
  endtask

  task automatic measure_rate(int length, output longint accepted, output longint offered);
    longint accepted_start;
    longint offered_start;
    accepted_start = lookups_accepted;
    offered_start  = lookups_offered;
    cycles(length);
    accepted = lookups_accepted - accepted_start;
    offered  = lookups_offered - offered_start;
  endtask

  // ==========================================================================
  // Rules and keys
  // ==========================================================================
  task automatic insert_random(int shape, output int first);
    rule_t rule;
    rule = model.placed_rule(shape, first);
    if (first >= 0) send_insert(rule);
  endtask

  task automatic lookups_at_slot(int slot, int count);
    for (int i = 0; i < count; i++) send_lookup(model.key_near_slot(slot, i % 3 == 2));
  endtask

  // Ports around the piece edges of [1000, 3000], which splits at 1024 and 2816
  task automatic lookups_at_port_edges(bit [31:0] source, bit [31:0] destination, int protocol);
    int edges [12] = '{999, 1000, 1001, 1023, 1024, 1025, 2815, 2816, 2817, 2999, 3000, 3001};
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 12; j++) begin
        if ((i + j) % 2 == 0 || i == j)
          send_lookup(make_key(source, destination, 16'(edges[i]), 16'(edges[j]), 8'(protocol)));
      end
    end
  endtask

  // Keys at and one past both bounds of every byte of a slot's piece, with
  // the other bytes at their low bounds
  task automatic lookups_at_bounds(int slot);
    bit [KEY_WIDTH-1:0] key;
    bit [7:0]           low;
    bit [7:0]           high;
    for (int t = 0; t < KEY_BYTES; t++) begin
      low  = model.lo[slot][8 * t +: 8];
      high = model.hi[slot][8 * t +: 8];
      key  = model.lo[slot];
      if (low != 8'd0) begin
        key[8 * t +: 8] = low - 8'd1;
        send_lookup(key);
      end
      key[8 * t +: 8] = low;
      send_lookup(key);
      key[8 * t +: 8] = high;
      send_lookup(key);
      if (high != 8'd255) begin
        key[8 * t +: 8] = high + 8'd1;
        send_lookup(key);
      end
    end
  endtask

  // ==========================================================================
  // Run start and end
  // ==========================================================================
  task automatic begin_run();
    rst_n           = 1'b0;
    trst_n          = 1'b0;
    reset_fall_time = 0.0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    tms             = 1'b1;
    tdi             = 1'b0;
    tap_state       = TAP_RESET;
    if (log_enabled) $display("TXN RESET %0d", cycle);
    cycles(4);
    checks_armed = 1'b1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b not low while rst_n is low", in_ready, out_valid));
    #(period_ns * 0.3);
    trst_n = 1'b1;
    cycles(16);
    #(period_ns * 0.3);
    release_reset();
    send_lookup(model.generate_key());
    wait_ready_after_reset();
    $display("BENCH NOTE in_ready rose %0d edges after rst_n rose", ready_edges);
    wait_drain(1000);
  endtask

  task automatic end_run();
    wait_drain(200000);
    traffic_enabled = 1'b0;
    cycles(40);
    if (lookup_queue.size() != 0 || packet_queue.size() != 0)
      fail($sformatf("%0d lookups and %0d packets never got a result", lookup_queue.size(), packet_queue.size()));
    $display("BENCH NOTE %0d lookups (%0d hits) and %0d answers checked in %0d cycles", lookups_checked,
             lookups_hit, answers_checked, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic load_small_rules();
    int first;
    for (int i = 0; i < 6; i++) insert_random(SHAPE_HOST, first);
    send_commit();
    wait_answers(200000);
  endtask

  // ==========================================================================
  // Test: lookups at full rate
  // ==========================================================================
  task automatic load_lookup_rules();
    bit [31:0] source;
    bit [31:0] destination;
    source      = 32'h0A00_0001;
    destination = 32'h0A00_0002;
    send_insert(model.make_rule(0, 32'hC000_020A, 32, 32'hC633_6414, 32, 40000, 40007, 443, 443, 6, 6));
    send_insert(model.make_rule(3, source, 32, destination, 32, 2000, 2100, 0, 65535, 0, 255));
    send_insert(model.make_rule(8, source, 32, destination, 32, 1000, 3000, 1000, 3000, 6, 6));
    send_insert(model.make_rule(RPS - 2, 32'hCB00_7107, 32, 32'hCB00_7109, 32, 16'h01FF, 16'h0200, 16'h03FF,
                                16'h0400, 17, 17));
    for (int k = 1; k < SLICES; k++)
      send_insert(model.make_rule(k * RPS + 20, 32'hC612_0001, 32, 32'hC612_0002, 32, 5000, 5000 + 10 * k, 53, 53,
                                  17, 17));
    send_insert(model.make_rule(SLOTS - 1, 32'hC000_0201, 32, 32'hC000_0202, 32, 7, 7, 9, 9, 17, 17));
    send_insert(model.make_rule(2 * RPS + 40, 32'hAC10_0500, 24, 32'hAC10_0607, 32, 0, 65535, 22, 22, 6, 6));
    send_insert(model.make_rule(3 * RPS + 40, 32'h0000_0000, 0, 32'hE9FC_0000, 16, 0, 65535, 0, 65535, 1, 1));
    send_commit();
    wait_answers(200000);
  endtask

  task automatic test_lookup();
    longint accepted;
    longint offered;
    int     peak;
    begin_run();
    load_lookup_rules();
    wait_idle(100000);

    // Peak rate and latency with no configuration work
    max_latency    = 0;
    lookup_percent = 100;
    cycles(20);
    measure_rate(2000, accepted, offered);
    peak = int'((100 * accepted) / 2000);
    if (peak < 100) fail($sformatf("peak lookup rate %0d%%: %0d lookups accepted in 2000 cycles", peak, accepted));

    // Piece edges, priority across slices and the slots at slice boundaries
    lookups_at_port_edges(32'h0A00_0001, 32'h0A00_0002, 6);
    lookups_at_port_edges(32'h0A00_0001, 32'h0A00_0002, 7);
    for (int p = 4995; p <= 5035; p += 5) send_lookup(make_key(32'hC612_0001, 32'hC612_0002, 16'(p), 16'd53, 8'd17));
    for (int s = RPS - 2; s < RPS + 2; s++) lookups_at_slot(s, 12);
    lookups_at_slot(SLOTS - 1, 12);
    lookups_at_slot(2 * RPS + 40, 12);
    lookups_at_slot(3 * RPS + 40, 12);
    cycles(3000);
    wait_drain(2000);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE peak_lookup_rate_pct %0d", peak);
    end_run();
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic workload_step(int occupancy_limit);
    int first;
    int slot;
    int choice;
    choice = model.random_below(100);
    if (choice < 50 && model.occupied_slots() < occupancy_limit) begin
      choice = model.random_below(100);
      insert_random(choice < 40 ? SHAPE_HOST : choice < 80 ? SHAPE_SUBNET : SHAPE_RANGES, first);
    end else if (choice < 75) begin
      slot = model.random_rule_first();
      if (slot >= 0) send_delete(slot);
    end else if (choice < 95) begin
      send_commit();
    end else begin
      slot = model.random_below(SLOTS);
      send_read(slot, model.random_below(4));
    end
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint accepted_start;
    longint offered_start;
    longint lookup_start;
    longint accepted;
    longint offered;
    int     rate;
    int     first;
    begin_run();
    for (int i = 0; i < 12; i++) insert_random(i % 3 == 0 ? SHAPE_SUBNET : SHAPE_HOST, first);
    send_commit();
    lookup_percent = 100;
    wait_answers(200000);

    // The next packet goes in as soon as the last is answered, which keeps the
    // updates at their budget. Configuration beats take accepting edges too, so
    // the rate counts beats of every kind.
    start_cycle    = cycle;
    accepted_start = beats_accepted;
    offered_start  = beats_offered;
    lookup_start   = lookups_accepted;
    while (cycle - start_cycle < 30000) begin
      if (outstanding() == 0) workload_step(SLOTS * 3 / 4);
      @(negedge clk);
    end
    accepted = beats_accepted - accepted_start;
    offered  = beats_offered - offered_start;
    rate     = int'((100 * accepted) / (offered > 0 ? offered : 1));
    $display("BENCH NOTE workload: %0d of %0d offered beats accepted, %0d of them lookups, in %0d cycles", accepted,
             offered, lookups_accepted - lookup_start, cycle - start_cycle);
    if (rate < RATE_BUDGET_PCT)
      fail($sformatf("lookup rate %0d%% with updates at budget, below %0d%%", rate, RATE_BUDGET_PCT));
    wait_drain(200000);
    $display("FIGURE lookup_rate_pct %0d", rate);
    $display("FIGURE cycles %0d", cycle);
    end_run();
  endtask

  // ==========================================================================
  // Test: each reset alone
  // ==========================================================================
  task automatic test_resets();
    rule_t              rule;
    int                 first;
    bit [KEY_WIDTH-1:0] key;
    longint             trst_rise_cycle;
    begin_run();
    lookup_percent = 100;
    load_small_rules();

    // Long rst_n in mid-traffic with an insert in flight, then a read-back first
    insert_random(SHAPE_SUBNET, first);
    cycles(3 + model.random_below(20));
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    #(40.3);
    send_read(first < 0 ? 0 : first, 3);
    release_reset();
    wait_ready_after_reset();
    wait_answers(200000);

    // One-cycle rst_n pulse in mid-traffic, then a lookup that matched before
    load_small_rules();
    cycles(50);
    key = model.key_near_slot(model.key_slots[0], 1'b0);
    pulse_reset(period_ns);
    send_lookup(key);
    wait_ready_after_reset();
    wait_drain(2000);

    // Pulse shorter than a cycle, then an insert first
    load_small_rules();
    cycles(20);
    pulse_reset(period_ns * 0.4);
    rule = model.random_rule(RPS - 1, SHAPE_HOST);
    send_insert(rule);
    wait_ready_after_reset();
    send_commit();
    wait_answers(200000);
    lookups_at_slot(RPS - 1, 8);

    // rst_n again during the clearing, then a lookup that matched before,
    // offered from the release
    load_small_rules();
    insert_random(SHAPE_SUBNET, first);
    cycles(2 + model.random_below(6));
    key = model.key_near_slot(model.key_slots[0], 1'b0);
    reset_during_clear(period_ns * 0.4);
    send_lookup(key);
    release_reset_offering();
    wait_ready_after_reset();
    check_first_beat("lookup after rst_n during the clearing");
    wait_drain(2000);

    // The same with a longer second pulse, then an insert offered from the
    // release
    load_small_rules();
    send_commit();
    cycles(1);
    reset_during_clear(period_ns * 5.3);
    send_insert(model.random_rule(RPS + 7, SHAPE_HOST));
    send_commit();
    release_reset_offering();
    wait_ready_after_reset();
    check_first_beat("insert after rst_n during the clearing");
    wait_answers(200000);
    lookups_at_slot(RPS + 7, 8);
    wait_drain(2000);

    // trst_n alone in mid-traffic, with table work running
    load_small_rules();
    insert_random(SHAPE_SUBNET, first);
    check_bypass(IR_BYPASS);
    #(7.7);
    tap_reset_pin(13.1, 1'b0);
    if (first >= 0) lookups_at_slot(first, 4);
    check_idcode();
    send_commit();
    wait_answers(200000);
    check_bypass(4'b0101);

    // trst_n with tck stopped
    tap_reset_pin(31.7, 1'b1);
    check_idcode();
    wait_drain(50000);

    // trst_n in the middle of a status scan with a lookup at every edge,
    // released just after a tck edge. IDCODE is scanned from the next tck
    // edge, and a lookup is taken at the first clk edge.
    load_small_rules();
    wait_idle(50000);
    tap_instruction(IR_BIST_STATUS);
    tap_raw("10000000", "");
    @(posedge tck);
    #(2.3);
    tms       = 1'b1;
    trst_n    = 1'b0;
    tap_state = TAP_RESET;
    #(TCK_PERIOD_NS);
    trst_n             = 1'b1;
    trst_rise_cycle    = cycle;
    first_accept_cycle = -1;
    check_idcode();
    if (first_accept_cycle != trst_rise_cycle + 1)
      fail($sformatf("first beat after trst_n rose at cycle %0d taken at cycle %0d, not at the next edge",
                     trst_rise_cycle, first_accept_cycle));
    if (ready_high_run < cycle - trst_rise_cycle)
      fail($sformatf("in_ready fell %0d cycles after a lone trst_n", cycle - trst_rise_cycle - ready_high_run));
    wait_drain(50000);

    // test_mode raised with scan_clk running, then rst_n
    traffic_enabled = 1'b0;
    cycles(20);
    test_mode_active = 1'b1;
    @(negedge scan_clk);
    #0.2;
    test_mode = 1'b1;
    #(101.3);
    test_mode = 1'b0;
    #(20.0);
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    #(12.0);
    traffic_enabled = 1'b1;
    send_read(SLOTS - 1, 0);
    release_reset();
    wait_ready_after_reset();
    load_small_rules();
    cycles(500);
    end_run();
  endtask

  // ==========================================================================
  // Test: TAP state paths
  // ==========================================================================
  task automatic tap_paths();
    bit [63:0] data;
    bit [63:0] pattern;

    // IR scan to BYPASS through Pause-IR and Exit2-IR
    tap_raw("11000100100110", "00001100001100");
    if (tap_shifted_count != 4 || tap_shifted[3:0] !== 4'b0001)
      fail($sformatf("IR scan with a pause shifted %0d bits %b, expected 4 bits 0001", tap_shifted_count,
                     tap_shifted[3:0]));
    pattern = model.random64();
    tap_data(17, pattern, data);
    if (data[16:0] !== {pattern[15:0], 1'b0}) fail("BYPASS not selected by an IR scan with a pause");

    // Test-Logic-Reset by tms alone, then IDCODE through Pause-DR and Exit2-DR
    tap_raw("111110100000000000000000100010000000000000000110", "");
    if (tap_shifted_count != 32) fail($sformatf("IDCODE with a pause shifted %0d bits", tap_shifted_count));
    check_idcode_value(tap_shifted[31:0], "IDCODE scan with a pause");

    // Select-IR to Test-Logic-Reset, then two IDCODE scans with Update-DR to Select-DR
    tap_instruction(IR_BYPASS);
    tap_raw("1110", "");
    tap_raw("1000000000000000000000000000000000111000000000000000000000000000000000110", "");
    if (tap_shifted_count != 64)
      fail($sformatf("two IDCODE scans through Select-DR shifted %0d bits", tap_shifted_count));
    check_idcode_value(tap_shifted[31:0], "first of two IDCODE scans through Select-DR");
    check_idcode_value(tap_shifted[63:32], "second of two IDCODE scans through Select-DR");

    // BIST_CTRL through Exit2-IR, then written with 0 without a shift and through a pause
    tap_raw("110000010110", "000000010000");
    tap_raw("10110", "");
    tap_raw("10010110", "");
    if (ready_high_run < 100) fail("in_ready fell after BIST_CTRL updates that wrote 0");

    // Capture-IR to Exit1-IR loads the captured IDCODE instruction
    tap_raw("110110", "");
    check_idcode();
  endtask

  // ==========================================================================
  // Test: BIST through the TAP
  // ==========================================================================
  task automatic test_bist();
    bit        done;
    bit [51:0] fail_bits;
    longint    request_cycle;
    int        first;
    bit [63:0] data;
    bit [31:0] source;
    bit [31:0] destination;
    source      = 32'h0A00_0001;
    destination = 32'h0A00_0002;
    begin_run();

    // TAP registers, starting from Test-Logic-Reset
    check_idcode();
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0110);
    tap_instruction(IR_IDCODE);
    check_idcode();
    check_bist_status(1'b0, "after reset");
    write_bist_ctrl(1'b0);
    tap_paths();

    // Keys accepted before in_ready falls for BIST get their results
    lookup_percent = 100;
    load_small_rules();
    wait_idle(50000);
    cycles(1000);
    if (ready_high_run < 1000) fail("in_ready fell after a BIST_CTRL write of 0");
    latency_enabled = 1'b0;
    write_bist_ctrl(1'b1);
    expect_bist(0, 1'b1);
    request_cycle = cycle;
    time_bist(1'b0);
    read_bist_status(done, fail_bits);
    if (done !== 1'b1 || fail_bits !== '0)
      fail($sformatf("BIST status %0d cycles after the request: done %b fail %013x, expected done 1 and no fail",
                     cycle - request_cycle, done, fail_bits));
    if (done === 1'b1) bist_finished = 1'b1;
    if (lookup_queue.size() != 0) fail($sformatf("%0d lookups without a result after BIST", lookup_queue.size()));
    cycles(200);

    // rst_n after BIST does not start it again
    pulse_reset(25.3);
    latency_enabled = 1'b1;
    wait_ready_after_reset();
    check_bist_status(1'b0, "after the rst_n that followed BIST");
    load_small_rules();
    wait_idle(50000);
    cycles(2000);
    if (ready_high_run < 2000) fail("in_ready fell after the rst_n that followed BIST");

    // trst_n after BIST does not start it
    tap_reset_pin(17.9, 1'b0);
    for (int i = 0; i < 40; i++) send_lookup(model.generate_key());
    cycles(3000);
    if (ready_high_run < 2500) fail("in_ready fell after the trst_n that followed BIST");
    check_bist_status(1'b0, "after the trst_n that followed BIST");

    // A start written while rst_n is low is ignored
    wait_drain(2000);
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    write_bist_ctrl(1'b1);
    #(3.3);
    release_reset();
    wait_ready_after_reset();
    load_small_rules();
    wait_idle(50000);
    cycles(BIST_CYCLES + 200);
    if (ready_high_run < BIST_CYCLES) fail("in_ready fell after a BIST start written during rst_n");
    check_bist_status(1'b0, "after a start written during rst_n");

    // A start written within the 16 cycles after rst_n rises is ignored too
    wait_drain(200000);
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    tap_instruction(IR_BIST_CTRL);
    tap_release_reset = 1'b1;
    tap_data(1, 64'h1, data);
    wait_ready_after_reset();
    load_small_rules();
    wait_idle(50000);
    cycles(BIST_CYCLES + 200);
    if (ready_high_run < BIST_CYCLES) fail("in_ready fell after a BIST start written just after rst_n rose");
    check_bist_status(1'b0, "after a start written just after rst_n rose");

    // A commit still queued at the request gets no answer
    wait_drain(2000);
    first = model.find_free_slots(9);
    send_insert(model.make_rule(first, 32'h0A00_0000, 8, destination, 0, 1000, 3000, 1000, 3000, 0, 255));
    wait_answers(200000);
    send_commit();
    answers_frozen  = 1'b1;
    latency_enabled = 1'b0;
    write_bist_ctrl(1'b1);
    expect_bist(0, 1'b0);
    request_cycle = cycle;
    poll_bist(100000, done, fail_bits);
    if (done !== 1'b1 || fail_bits !== '0)
      fail($sformatf("BIST behind table work: done %b fail %013x after %0d cycles", done, fail_bits,
                     cycle - request_cycle));
    if (done === 1'b1) bist_finished = 1'b1;
    cycles(100);
    pulse_reset(10.3);
    latency_enabled = 1'b1;
    send_lookup(make_key(source, destination, 16'd1000, 16'd1000, 8'd6));
    wait_ready_after_reset();
    load_small_rules();
    cycles(300);
    end_run();
  endtask

  // ==========================================================================
  // Test: back-pressure on the result port
  // ==========================================================================
  task automatic test_backpressure();
    longint start_cycle;
    longint low_seen;
    begin_run();
    lookup_percent = 100;
    ready_mode     = READY_RANDOM;
    ready_percent  = 50;
    load_small_rules();

    // Random out_ready with configuration traffic
    start_cycle = cycle;
    while (cycle - start_cycle < 4000) begin
      if (outstanding() < 2) workload_step(SLOTS / 2);
      cycles(1 + model.random_below(30));
    end
    ready_percent = 10;
    cycles(1000);

    // In long stalls in_ready must fall before the result buffer overflows
    ready_mode   = READY_STALLS;
    stall_length = 300;
    low_seen     = 0;
    start_cycle  = cycle;
    while (cycle - start_cycle < 3000) begin
      if (outstanding() < 2 && model.chance(2)) workload_step(SLOTS / 2);
      @(negedge clk);
      if (ready_low_run > low_seen) low_seen = ready_low_run;
    end
    if (low_seen < 100)
      fail($sformatf("in_ready never stayed low through a long result stall (longest %0d cycles)", low_seen));

    // out_ready low in single cycles
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    cycles(1500);
    ready_mode = READY_HIGH;
    end_run();
  endtask

  // ==========================================================================
  // Test: configuration packets
  // ==========================================================================
  task automatic test_config();
    int                 ladder_locals [6] = '{0, 1, RPS / 2 - 1, RPS / 2, RPS - 2, RPS - 1};
    int                 narrow_slots  [4] = '{2, 5, RPS / 2 + 3, RPS - 3};
    int                 ladder [$];
    int                 slot;
    int                 base;
    longint             start_cycle;
    longint             low_seen;
    bit [KEY_WIDTH-1:0] ladder_key;
    bit [31:0]          source;
    bit [31:0]          destination;
    source      = 32'h0A00_0001;
    destination = 32'h0A00_0002;
    begin_run();
    lookup_percent = 25;

    // Read-back after reset
    for (int w = 0; w < 4; w++) begin
      send_read(0, w);
      send_read(RPS, w);
      send_read(SLOTS - 1, w);
    end
    wait_answers(200000);

    // A rule of nine pieces, read back before and after its commit
    send_insert(model.make_rule(10, source, 32, destination, 32, 1000, 3000, 1000, 3000, 6, 6));
    wait_answers(200000);
    for (int s = 9; s < 20; s++) for (int w = 0; w < 4; w++) send_read(s, w);
    lookups_at_port_edges(source, destination, 6);
    wait_answers(200000);
    send_commit();
    wait_answers(200000);
    lookups_at_port_edges(source, destination, 6);
    for (int s = 10; s < 19; s++) send_read(s, 3);
    wait_answers(200000);

    // Refused inserts, with FORMAT ahead of SLOT
    send_insert(model.make_rule(30, source, 33, destination, 32, 0, 65535, 0, 65535, 0, 255));
    send_insert(model.make_rule(30, source, 32, destination, 63, 0, 65535, 0, 65535, 0, 255));
    send_insert(model.make_rule(30, source, 32, destination, 32, 2001, 2000, 0, 65535, 0, 255));
    send_insert(model.make_rule(30, source, 32, destination, 32, 0, 65535, 81, 80, 0, 255));
    send_insert(model.make_rule(30, source, 32, destination, 32, 0, 65535, 0, 65535, 17, 6));
    send_insert(model.make_rule(12, source, 40, destination, 32, 0, 65535, 0, 65535, 0, 255));
    send_insert(model.make_rule(14, source, 32, destination, 32, 0, 65535, 0, 65535, 0, 255));
    send_insert(model.make_rule(9, source, 32, destination, 32, 1000, 1100, 0, 65535, 0, 255));
    wait_answers(200000);

    // Boundary slots and wrap past the last slot
    send_insert(model.make_rule(SLOTS - 1, source, 32, destination, 32, 16'h01FF, 16'h0200, 80, 80, 6, 6));
    send_insert(model.make_rule(SLOTS - 8, source, 32, destination, 32, 1000, 3000, 1000, 3000, 17, 17));
    send_insert(model.make_rule(250, source, 32, destination, 32, 1000, 3000, 1000, 3000, 17, 17));
    send_insert(model.make_rule(SLOTS - 9, source, 32, destination, 32, 1000, 3000, 1000, 3000, 17, 17));
    send_insert(model.make_rule(SLOTS - 1, source, 32, destination, 32, 80, 80, 80, 80, 6, 6));
    send_insert(model.make_rule(255, source, 32, destination, 32, 80, 80, 80, 80, 6, 6));
    send_insert(model.make_rule(2 * RPS + 2, 32'hC612_0101, 32, 32'hC612_0102, 32, 80, 80, 80, 80, 6, 6));
    send_delete(255);
    send_read(255, 3);
    if (SLOTS < 256) begin
      send_insert(model.make_rule(SLOTS, source, 32, destination, 32, 80, 80, 80, 80, 6, 6));
      send_insert(model.make_rule(SLOTS + 2, 32'hC612_0101, 32, 32'hC612_0102, 32, 80, 80, 80, 80, 6, 6));
      send_delete(SLOTS);
      send_delete(SLOTS + 2);
      send_read(SLOTS, 0);
      send_read(SLOTS + 2, 3);
    end
    wait_answers(200000);
    send_commit();
    wait_answers(200000);
    lookups_at_slot(2 * RPS + 2, 16);
    lookups_at_slot(SLOTS - 9, 8);
    lookups_at_slot(SLOTS - 1, 8);

    // A delete of a later piece is refused, and of the first piece removes all
    send_delete(11);
    send_delete(18);
    send_delete(10);
    send_read(14, 3);
    send_delete(10);
    send_insert(model.make_rule(12, source, 32, destination, 32, 80, 80, 80, 80, 6, 6));
    lookups_at_port_edges(source, destination, 6);
    send_commit();
    lookups_at_port_edges(source, destination, 6);
    send_read(10, 0);
    send_read(18, 3);
    send_delete(10);
    wait_answers(200000);

    // A pending add deleted at once, and its slots reused before the commit
    send_insert(model.make_rule(30, 32'hC612_0201, 32, 32'hC612_0202, 32, 16'h01FF, 16'h0200, 443, 443, 6, 6));
    send_delete(30);
    send_read(31, 3);
    send_insert(model.make_rule(31, 32'hC612_0201, 32, 32'hC612_0202, 32, 16'h0200, 16'h0200, 443, 443, 6, 6));
    send_commit();
    wait_answers(200000);
    for (int p = 16'h01FE; p <= 16'h0201; p++)
      send_lookup(make_key(32'hC612_0201, 32'hC612_0202, 16'(p), 16'd443, 8'd6));

    // Commits with no change, and an insert and delete of one pending rule
    send_commit();
    wait_answers(200000);
    send_insert(model.make_rule(40, 32'hC612_0301, 32, 32'hC612_0302, 32, 80, 80, 80, 80, 6, 6));
    send_delete(40);
    send_commit();
    send_commit();
    wait_answers(200000);

    // Commit-commit, commit-insert and insert-commit back to back
    send_insert(model.make_rule(41, 32'hC612_0401, 32, 32'hC612_0402, 32, 80, 80, 80, 80, 6, 6));
    wait_answers(200000);
    send_commit();
    send_commit();
    wait_answers(200000);
    lookups_at_slot(41, 8);
    send_insert(model.make_rule(RPS + 3, 32'hC612_0500, 24, 32'hC612_0502, 32, 80, 80, 80, 80, 6, 6));
    wait_answers(200000);
    send_commit();
    send_insert(model.make_rule(RPS + 4, 32'hC612_0601, 32, 32'hC612_0602, 32, 80, 80, 80, 80, 6, 6));
    send_commit();
    wait_answers(200000);
    lookups_at_slot(RPS + 3, 8);
    lookups_at_slot(RPS + 4, 8);
    send_insert(model.make_rule(RPS + 5, 32'hC612_0701, 32, 32'hC612_0702, 32, 80, 80, 80, 80, 6, 6));
    send_commit();
    send_lookup(model.key_near_slot(RPS + 4, 1'b0));
    send_delete(RPS + 4);
    send_commit();
    wait_answers(200000);
    lookups_at_slot(RPS + 4, 8);
    lookups_at_slot(RPS + 5, 8);

    // Delete then lookup: the deleted rule stops matching at the commit
    send_delete(41);
    lookups_at_slot(41, 4);
    send_commit();
    wait_answers(200000);
    lookups_at_slot(41, 8);

    // One key matched at both edges and the middle of every slice, with the
    // lowest rules deleted three at a time
    wait_drain(200000);
    ladder_key = make_key(32'hC633_6407, 32'hCB00_7109, 16'd4000, 16'd80, 8'd6);
    ladder.delete();
    for (int k = 0; k < SLICES; k++) begin
      foreach (ladder_locals[i]) begin
        slot = k * RPS + ladder_locals[i];
        if (model.state[slot] == SLOT_FREE) begin
          ladder.push_back(slot);
          send_insert(model.make_rule(slot, 32'hC633_6407, 29 + slot % 4, 32'hCB00_7109, 32, 4000 - slot % 100,
                                      4000 + slot % 7, 80, 80 + slot % 3, 6, 6));
        end
      end
    end
    send_commit();
    wait_answers(200000);
    while (ladder.size() != 0) begin
      for (int i = 0; i < 3; i++) send_lookup(ladder_key);
      for (int i = 0; i < ladder.size() && i < 6; i++) lookups_at_slot(ladder[i], 2);
      for (int i = 0; i < 3 && ladder.size() != 0; i++) send_delete(ladder.pop_front());
      send_commit();
      wait_answers(200000);
    end
    send_lookup(ladder_key);

    // A rule whose pieces lie in two slices, deleted
    send_insert(model.make_rule(RPS - 2, 32'hCB00_7107, 32, 32'hCB00_7109, 32, 16'h01FF, 16'h0200, 16'h03FF,
                                16'h0400, 17, 17));
    send_commit();
    wait_answers(200000);
    for (int s = RPS - 2; s < RPS + 2; s++) lookups_at_slot(s, 4);
    send_delete(RPS - 2);
    for (int s = RPS - 2; s < RPS + 2; s++) lookups_at_slot(s, 2);
    send_commit();
    wait_answers(200000);
    for (int s = RPS - 2; s < RPS + 2; s++) lookups_at_slot(s, 4);

    // Unknown opcodes, one at a time
    for (int code = 5; code < 16; code++) begin
      send_unknown(4'(code));
      wait_answers(200000);
    end

    // Full queue behind a commit that waits for a long insert
    wait_drain(2000);
    wait_idle(100000);
    base = RPS + 30;
    send_insert(model.make_rule(base, 32'h0A00_0000, 8, 32'h0, 0, 0, 65535, 0, 65535, 0, 255));
    wait_answers(200000);
    max_outstanding = 0;
    send_commit();
    for (int i = 0; i < 8; i++) begin
      if (i % 3 == 1) send_insert(model.make_rule(base + 1 + i, 32'hC612_0801, 32, 32'hC612_0802, 32, 80, 80,
                                                  80 + i, 80 + i, 6, 6));
      else send_read(base, i % 4);
    end
    low_seen    = 0;
    start_cycle = cycle;
    while (beat_queue.size() != 0 && cycle - start_cycle < 3000) begin
      @(negedge clk);
      if (ready_low_run > low_seen) low_seen = ready_low_run;
    end
    if (max_outstanding < 3)
      fail($sformatf("the queue took only %0d packets behind a waiting commit", max_outstanding));
    if (low_seen < 100)
      fail($sformatf("in_ready did not stay low while the queue was full (longest %0d cycles)", low_seen));
    wait_answers(200000);
    lookups_at_slot(base, 8);
    send_commit();
    wait_answers(200000);
    for (int i = 1; i < 8; i += 3) lookups_at_slot(base + 1 + i, 4);

    // Narrow ranges in slice 0, looked up at and past every bound. The
    // second and third rules hold the complements of the first's low and
    // high bounds, so every bit of every bound is seen both set and clear.
    wait_drain(200000);
    send_insert(model.make_rule(narrow_slots[0], 32'h5A3C_96E5, 31, 32'h69C3_A51E, 31, 16'h1234, 16'h1237,
                                16'hA5C8, 16'hA5C9, 8'h2C, 8'h2F));
    send_insert(model.make_rule(narrow_slots[1], 32'hA5C3_691B, 32, 32'h963C_5AE1, 32, 16'hEDCB, 16'hEDCB,
                                16'h5A37, 16'h5A37, 8'hD3, 8'hD3));
    send_insert(model.make_rule(narrow_slots[2], 32'hA5C3_691A, 32, 32'h963C_5AE0, 32, 16'hEDC8, 16'hEDC8,
                                16'h5A36, 16'h5A36, 8'hD0, 8'hD0));
    send_insert(model.make_rule(narrow_slots[3], 32'h3C96_E500, 23, 32'hC3A5_1E00, 15, 16'h7F80, 16'h7F87,
                                16'h0001, 16'h0002, 8'hFE, 8'hFF));
    send_commit();
    wait_answers(200000);
    foreach (narrow_slots[i]) begin
      if (model.state[narrow_slots[i]] != SLOT_LIVE)
        fail($sformatf("the narrow-range rule at slot %0d is not live", narrow_slots[i]));
      lookups_at_bounds(narrow_slots[i]);
    end
    foreach (narrow_slots[i]) send_delete(narrow_slots[i]);
    send_commit();
    wait_answers(200000);
    foreach (narrow_slots[i]) lookups_at_bounds(narrow_slots[i]);
    end_run();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================
  task automatic random_step();
    int    choice;
    int    slot;
    int    first;
    int    count;
    choice = model.random_below(100);
    if (choice < 35) begin
      choice = model.random_below(100);
      if (choice < 15) send_insert(model.random_rule(model.random_below(256), SHAPE_ANY));
      else insert_random(choice < 85 ? SHAPE_HOST : choice < 95 ? SHAPE_RANGES : SHAPE_SUBNET, first);
    end else if (choice < 55) begin
      slot = model.random_rule_first();
      if (model.chance(30) || slot < 0) slot = model.random_below(256);
      else if (model.chance(20)) slot = slot + 1;
      send_delete(slot);
    end else if (choice < 70) begin
      send_commit();
    end else if (choice < 90) begin
      slot = model.chance(90) ? model.random_below(SLOTS) : model.random_below(256);
      send_read(slot, model.random_below(4));
    end else if (choice < 93) begin
      if (outstanding() == 0) send_unknown(4'(5 + model.random_below(11)));
    end else begin
      count = 1 + model.random_below(6);
      for (int i = 0; i < count; i++) send_lookup(model.generate_key());
    end
  endtask

  task automatic test_random();
    longint start_cycle;
    int     phase;
    int     depth;
    begin_run();
    depth          = 2;
    lookup_percent = 80;
    load_small_rules();
    start_cycle    = cycle;
    phase          = 0;
    while (cycle - start_cycle < 12000) begin
      if ((cycle - start_cycle) / 1500 != phase) begin
        phase          = int'((cycle - start_cycle) / 1500);
        depth          = 1 + model.random_below(4);
        lookup_percent = 40 + model.random_below(61);
        ready_mode     = model.random_below(3);
        ready_percent  = 20 + model.random_below(81);
        stall_length   = 10 + model.random_below(80);
        if (phase == 4) begin
          pulse_reset(period_ns * (1 + model.random_below(20)));
          wait_ready_after_reset();
        end
      end
      if (outstanding() < depth) random_step();
      cycles(1 + model.random_below(40));
    end
    ready_mode = READY_HIGH;
    end_run();
  endtask

  // ==========================================================================
  // Test: every slot on its own
  // ==========================================================================
  // Every byte of slot s's rule and key is s, so each key matches one slot
  function automatic rule_t walk_rule(int slot);
    bit [7:0] value;
    value = 8'(slot);
    return model.make_rule(slot, {4{value}}, 32, {4{value}}, 32, int'({value, value}), int'({value, value}),
                           int'({value, value}), int'({value, value}), int'(value), int'(value));
  endfunction

  function automatic bit [KEY_WIDTH-1:0] walk_key(int slot, int table_index, int offset);
    bit [KEY_WIDTH-1:0] key;
    key = {KEY_BYTES{8'(slot)}};
    if (table_index >= 0) key[8 * table_index +: 8] = 8'(slot + offset);
    return key;
  endfunction

  // A key one off in a single byte falls in the neighbouring slot's entry of
  // that table, which catches a stray bit in any partial AND
  task automatic walk_slot(int slot);
    send_lookup(walk_key(slot, -1, 0));
    for (int t = 0; t < KEY_BYTES; t++) begin
      send_lookup(walk_key(slot, t, 1));
      send_lookup(walk_key(slot, t, -1));
    end
  endtask

  task automatic walk_all_slots();
    for (int s = 0; s < SLOTS; s++) walk_slot(s);
    wait_drain(200000);
  endtask

  task automatic test_slots();
    int free_slots    [4];
    int deleted_slots [4];
    bit skipped;
    free_slots    = '{5, RPS + 6, 2 * RPS + 7, 3 * RPS + 8};
    deleted_slots = '{0, RPS + 2, 2 * RPS + 1, SLOTS - 1};
    begin_run();
    lookup_percent = 0;

    // One rule per slot, a few left free
    for (int s = 0; s < SLOTS; s++) begin
      skipped = 1'b0;
      foreach (free_slots[i]) if (free_slots[i] == s) skipped = 1'b1;
      if (!skipped) send_insert(walk_rule(s));
    end
    foreach (free_slots[i]) send_read(free_slots[i], 3);
    send_commit();
    wait_answers(200000);

    // Free slots stay free at a commit
    foreach (free_slots[i]) send_read(free_slots[i], 3);
    wait_answers(200000);
    walk_all_slots();

    // Deleted rules are freed by the next commit and can be inserted again
    foreach (deleted_slots[i]) send_delete(deleted_slots[i]);
    foreach (deleted_slots[i]) send_read(deleted_slots[i], 3);
    foreach (deleted_slots[i]) walk_slot(deleted_slots[i]);
    send_commit();
    foreach (deleted_slots[i]) send_read(deleted_slots[i], 3);
    foreach (free_slots[i]) send_read(free_slots[i], 3);
    wait_answers(200000);
    walk_all_slots();
    foreach (deleted_slots[i]) send_insert(walk_rule(deleted_slots[i]));
    foreach (free_slots[i]) send_insert(walk_rule(free_slots[i]));
    send_commit();
    wait_answers(200000);
    foreach (deleted_slots[i]) walk_slot(deleted_slots[i]);
    foreach (free_slots[i]) walk_slot(free_slots[i]);
    wait_drain(200000);

    // State of every slot, then a commit with nothing to change
    for (int s = 0; s < SLOTS; s++) send_read(s, 3);
    send_commit();
    send_read(0, 3);
    send_read(SLOTS - 1, 3);
    wait_answers(200000);

    // Every descriptor word reads 0 after a reset, starting with the first beat
    pulse_reset(period_ns * 3);
    for (int w = 0; w < 4; w++) for (int s = 0; s < SLOTS; s++) send_read(s, w);
    wait_ready_after_reset();
    wait_answers(200000);
    for (int s = 0; s < SLOTS; s += 5) send_lookup(walk_key(s, -1, 0));
    end_run();
  endtask

  // ==========================================================================
  // Test: BIST drain against lookups
  // ==========================================================================
  // Slice k holds a rule at local bit 3 whose key has byte 12 at 0 and byte 8
  // at 255, and decoys at bits 1 and 2 that differ only there. A key read at
  // another address, or an entry 0 or 255 rewritten by the march, changes the
  // result of every key in the pool.
  task automatic load_drain_rules();
    bit [31:0] source;
    bit [31:0] destination;
    int        base;
    key_pool.delete();
    for (int k = 0; k < SLICES; k++) begin
      base        = k * RPS;
      source      = {8'h00, 8'(k + 1), 8'h20, 8'h30};
      destination = {8'hFF, 8'h40, 8'(k + 1), 8'h50};
      send_insert(model.make_rule(base + 1, {8'h01, source[23:0]}, 32, destination, 32, 16'h0102 + k,
                                  16'h0102 + k, 16'h0304, 16'h0304, 6, 6));
      send_insert(model.make_rule(base + 2, source, 32, {8'hFE, destination[23:0]}, 32, 16'h0102 + k,
                                  16'h0102 + k, 16'h0304, 16'h0304, 6, 6));
      send_insert(model.make_rule(base + 3, source, 32, destination, 32, 16'h0102 + k, 16'h0102 + k, 16'h0304,
                                  16'h0304, 6, 6));
      key_pool.push_back(make_key(source, destination, 16'h0102 + 16'(k), 16'h0304, 8'd6));
      key_pool.push_back(make_key({8'h01, source[23:0]}, destination, 16'h0102 + 16'(k), 16'h0304, 8'd6));
      key_pool.push_back(make_key(source, {8'hFE, destination[23:0]}, 16'h0102 + 16'(k), 16'h0304, 8'd6));
    end
    send_commit();
    wait_answers(200000);
  endtask

  task automatic test_drain();
    bit        done;
    bit [51:0] fail_bits;
    bit [63:0] data;
    longint    request_cycle;
    begin_run();
    for (int round = 0; round < 6; round++) begin
      if (round != 0) begin
        pulse_reset(period_ns * (2 + round));
        wait_ready_after_reset();
      end
      load_drain_rules();
      wait_idle(50000);

      // Lookups at every edge until in_ready falls for the request
      tck_skew_ns     = 0.17 * round;
      lookup_percent  = 100;
      latency_enabled = 1'b0;
      cycles(30 + 7 * round);
      write_bist_ctrl(1'b1);
      expect_bist(0, 1'b1);
      request_cycle = cycle;
      time_bist(round % 2 == 1);
      read_bist_status(done, fail_bits);
      if (done !== 1'b1 || fail_bits !== '0)
        fail($sformatf("BIST in round %0d: done %b fail %013x %0d cycles after the request", round, done,
                       fail_bits, cycle - request_cycle));
      if (done === 1'b1) bist_finished = 1'b1;
      lookup_percent = 0;
      cycles(50);
      $display("BENCH NOTE drain round %0d: in_ready last high at cycle %0d, last lookup accepted at cycle %0d",
               round, last_ready_cycle, last_lookup_cycle);
      if (last_lookup_cycle != last_ready_cycle)
        fail($sformatf("drain round %0d: no lookup accepted at the last edge with in_ready high (cycle %0d)", round,
                       last_ready_cycle));
      if (lookup_queue.size() != 0)
        fail($sformatf("drain round %0d: %0d lookups without a result after BIST", round, lookup_queue.size()));
      key_pool.delete();
    end

    // A request while the slices clear their tables after rst_n. The
    // instruction is loaded first, so that Update-DR lands inside the clear.
    tap_instruction(IR_BIST_CTRL);
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    #(5.3);
    release_reset();
    waiting_for_ready = 1'b0;
    tap_data(1, 64'h1, data);
    $display("BENCH NOTE BIST requested %0d cycles after rst_n rose", cycle - reset_rise_cycle);
    if (cycle - reset_rise_cycle < 20 || cycle - reset_rise_cycle > 250)
      fail($sformatf("the request came %0d cycles after rst_n rose, outside the clear", cycle - reset_rise_cycle));
    expect_bist(reset_rise_cycle + CLEAR_END_EDGES, 1'b1);
    time_bist(1'b1);
    read_bist_status(done, fail_bits);
    if (done !== 1'b1 || fail_bits !== '0)
      fail($sformatf("BIST requested during the clear: done %b fail %013x %0d cycles after rst_n rose", done,
                     fail_bits, cycle - reset_rise_cycle));
    if (ready_high_run != 0 || last_ready_cycle > reset_rise_cycle)
      fail($sformatf("in_ready rose at cycle %0d, after rst_n rose at cycle %0d and before BIST and the next rst_n",
                     last_ready_cycle, reset_rise_cycle));

    pulse_reset(period_ns * 4);
    latency_enabled = 1'b1;
    wait_ready_after_reset();
    load_small_rules();
    cycles(200);
    end_run();
  endtask

  // ==========================================================================
  // Test: lone trst_n at every phase of clk
  // ==========================================================================
  // tck is held still while trst_n is low, and trst_n rises at the given
  // fraction of the clk period after a rising edge
  task automatic lone_trst(real release_phase, real width_ns);
    real offset;
    tck_running = 1'b0;
    #25.0;
    @(posedge clk);
    offset = release_phase * period_ns - width_ns;
    while (offset < 0.0) offset = offset + period_ns;
    #(offset);
    tms       = 1'b1;
    trst_n    = 1'b0;
    tap_state = TAP_RESET;
    #(width_ns);
    trst_n = 1'b1;
    #15.0;
    tck_running = 1'b1;
  endtask

  task automatic test_trst();
    real    widths [4] = '{0.2, 0.7, 1.4, 2.3};
    real    phase;
    bit     done;
    longint pulse_cycle;
    begin_run();
    lookup_percent = 50;
    load_small_rules();

    // One BIST run, then rst_n
    wait_idle(50000);
    latency_enabled = 1'b0;
    write_bist_ctrl(1'b1);
    expect_bist(0, 1'b1);
    time_bist(1'b1);
    check_bist_status(1'b1, "before the trst_n phase walk");
    bist_finished = 1'b1;
    pulse_reset(period_ns * 2);
    latency_enabled = 1'b1;
    wait_ready_after_reset();

    for (int round = 0; round < 12; round++) begin
      // From the second round on, a start written during rst_n sets the TAP's
      // side again without starting BIST
      if (round != 0) begin
        wait_drain(2000);
        @(negedge clk);
        #(period_ns * 0.3);
        assert_reset();
        write_bist_ctrl(1'b1);
        #(2.1);
        release_reset();
        wait_ready_after_reset();
      end
      load_small_rules();
      wait_idle(50000);

      phase = (round % 10) / 10.0 + (round >= 10 ? 0.05 : 0.0);
      lone_trst(phase, widths[round % 4]);
      pulse_cycle = cycle;
      cycles(400);
      if (ready_high_run < cycle - pulse_cycle)
        fail($sformatf("in_ready fell %0d cycles after a lone trst_n released at %0.2f of the clk period (%0.1f ns wide)",
                       cycle - pulse_cycle - ready_high_run, phase, widths[round % 4]));
      check_bist_status(1'b0, $sformatf("after a lone trst_n released at %0.2f of the clk period", phase));
    end
    end_run();
  endtask

  // ==========================================================================
  // Test: function on the shift clocks
  // ==========================================================================
  // shift_clk0 rises on the first scan_clk edge after test_mode rises and on
  // every fourth edge after it, so the count below finds its edges
  int scan_edge_count = 0;

  always @(posedge scan_clk) begin
    if (test_mode !== 1'b1) scan_edge_count = 0;
    else scan_edge_count++;
  end

  // Waits for the scan_clk falling edge after a shift_clk0 rising edge. The
  // ports are sampled and driven there, half a scan_clk period from the edges.
  task automatic shift_cycle();
    do @(negedge scan_clk); while (scan_edge_count == 0 || (scan_edge_count - 1) % 4 != 0);
  endtask

  // With test_mode high, rst_n reaches in_ready and out_valid through the
  // reset gating alone, and the timing constraints give that path one
  // shift_clk0 period. A read of either output sooner after rst_n moved is a
  // tester error, so the bench fails it.
  localparam realtime SHIFT_PERIOD_NS = 10.0;
  realtime rst_n_moved_at  = 0.0;
  logic    rst_n_seen      = 1'bx;
  int      strobes_checked = 0;
  int      strobes_early   = 0;

  always @(rst_n) begin
    rst_n_moved_at = $realtime;
    rst_n_seen     = rst_n;
  end

  // A change made earlier in this time step may not have reached the block
  // above yet, so a value that differs from the one seen counts as a change
  // made now.
  function automatic void strobe_handshake(string step);
    realtime since;
    if (test_mode !== 1'b1) return;
    strobes_checked++;
    since = rst_n !== rst_n_seen ? 0.0 : $realtime - rst_n_moved_at;
    if (since < SHIFT_PERIOD_NS) begin
      strobes_early++;
      fail($sformatf("test mode, %s: in_ready and out_valid read %0.2f ns after rst_n moved", step, since));
    end
  endfunction

  // Beats from beat_queue, one shift_clk0 cycle each, with out_ready high
  task automatic shift_traffic(int count);
    for (int i = 0; i < count; i++) begin
      shift_cycle();
      strobe_handshake("traffic");
      if (out_valid === 1'b1) take_result();
      if (in_valid && in_ready === 1'b1) begin
        accept_beat(in_data);
        void'(beat_queue.pop_front());
      end
      in_valid  = beat_queue.size() != 0;
      in_data   = beat_queue.size() != 0 ? beat_queue[0] : model.random_beat();
      out_ready = 1'b1;
    end
  endtask

  // Traffic in flight is lost at a reset that the bench gives in test mode
  function automatic void drop_traffic();
    if (log_enabled) $display("TXN RESET %0d", cycle);
    model.reset();
    beat_queue.delete();
    lookup_queue.delete();
    packet_queue.delete();
    packets_sent     = 0;
    packets_answered = 0;
    insert_stage     = 0;
  endfunction

  task automatic test_testmode();
    int waited;
    int slot;
    begin_run();
    lookup_percent = 0;

    // Rules in every slice, on clk
    for (int k = 0; k < SLICES; k++) send_insert(walk_rule(k * RPS + 9));
    send_commit();
    wait_drain(200000);
    traffic_enabled = 1'b0;
    cycles(20);

    // test_mode high with scan_en low, then rst_n without the synchronizer
    test_mode_active  = 1'b1;
    test_mode_driving = 1'b1;
    in_valid          = 1'b0;
    @(negedge scan_clk);
    #0.2;
    test_mode = 1'b1;
    shift_cycle();
    rst_n = 1'b0;
    drop_traffic();
    repeat (4) begin
      shift_cycle();
      strobe_handshake("rst_n low");
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("test mode: in_ready %b and out_valid %b while rst_n is low", in_ready, out_valid));
    end
    rst_n  = 1'b1;
    waited = 0;
    do begin
      shift_cycle();
      strobe_handshake("rst_n release");
      waited++;
    end while (in_ready !== 1'b1 && waited < READY_MAX_EDGES + 20);
    $display("BENCH NOTE test mode: in_ready rose %0d shift_clk0 cycles after rst_n rose", waited);
    if (in_ready !== 1'b1)
      fail($sformatf("test mode: in_ready still low %0d shift_clk0 cycles after rst_n rose", waited));

    // A rule in every slice and a commit, which waits for every slice's table work
    for (int k = 0; k < SLICES; k++) begin
      slot = k * RPS + 11;
      send_insert(walk_rule(slot));
      send_read(slot, 3);
    end
    send_commit();
    for (int k = 0; k < SLICES; k++) send_read(k * RPS + 11, 3);
    waited = 0;
    while ((beat_queue.size() != 0 || packet_queue.size() != 0) && waited < 20000) begin
      shift_traffic(1);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("test mode: %0d beats and %0d packets unanswered after %0d shift_clk0 cycles",
                     beat_queue.size(), packet_queue.size(), waited));
    $display("BENCH NOTE test mode: packets answered within %0d shift_clk0 cycles", waited);
    $display("BENCH NOTE test mode: %0d reads of in_ready and out_valid, %0d within one shift_clk0 period of an rst_n change",
             strobes_checked, strobes_early);
    shift_traffic(20);

    // Back to clk through a reset, because test_mode is static in use
    in_valid = 1'b0;
    @(negedge clk);
    #(period_ns * 0.3);
    assert_reset();
    test_mode         = 1'b0;
    test_mode_driving = 1'b0;
    #(12.0);
    traffic_enabled = 1'b1;
    release_reset();
    wait_ready_after_reset();
    load_small_rules();
    cycles(200);
    scan_exit_rounds();
    end_run();
  endtask

  // ==========================================================================
  // Test: leaving test mode after a shift during the clearing
  // ==========================================================================
  // Shift in the clearing, and the clearing's end
  localparam int SCAN_ENTRY_EDGES   = 60;
  localparam int SCAN_LOAD_VECTORS  = 634;
  localparam int SCAN_CLEAR_CYCLES  = 30;
  localparam int CLEAR_READY_EDGES  = 283;

  // Without +exit_reset=0 the bench leaves test mode as the tester must
  int scan_exit_reset = 1;

  // test_mode moves only while clk and scan_clk are both low
  task automatic wait_clocks_low();
    do #0.05; while (clk !== 1'b0 || scan_clk !== 1'b0);
  endtask

  task automatic enter_test_mode();
    test_mode_active  = 1'b1;
    test_mode_driving = 1'b1;
    waiting_for_ready = 1'b0;
    in_valid          = 1'b0;
    out_ready         = 1'b1;
    wait_clocks_low();
    test_mode = 1'b1;
  endtask

  // One load of the longest chain with random chain data
  task automatic scan_load();
    shift_cycle();
    scan_en = 1'b1;
    for (int i = 0; i < SCAN_LOAD_VECTORS; i++) begin
      shift_cycle();
      scan_in = SCAN_CHAINS'(model.random64());
    end
    shift_cycle();
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // scan_en and test_mode low, then an rst_n pulse. The first beat is offered from the release, and must be taken at the
  // edge at which the clearing ends.
  task automatic leave_test_mode(string when);
    shift_cycle();
    wait_clocks_low();
    test_mode = 1'b0;
    #(12.0);
    test_mode_driving = 1'b0;
    @(negedge clk);
    if (scan_exit_reset) begin
      #(period_ns * 0.3);
      assert_reset();
      #(period_ns * 2.0);
      send_read(0, 3);
      release_reset_offering();
      wait_ready_after_reset();
      check_first_beat($sformatf("first beat after leaving test mode, %s", when));
      if (ready_edges != CLEAR_READY_EDGES)
        fail($sformatf("%s: in_ready rose %0d edges after rst_n rose, expected %0d", when, ready_edges,
                       CLEAR_READY_EDGES));
    end else begin
      test_mode_active = 1'b0;
      cycles(CLEAR_READY_EDGES);
    end
  endtask

  // Every free slot gets a rule, looked up in traffic. Returns a key inside
  // every slot's piece.
  task automatic fill_every_slot(output bit [KEY_WIDTH-1:0] keys [$]);
    lookup_percent = 30;
    for (int s = 0; s < SLOTS; s++) if (model.state[s] == SLOT_FREE) send_insert(walk_rule(s));
    send_commit();
    wait_answers(200000);
    for (int s = 0; s < SLOTS; s += 3) send_lookup(model.key_near_slot(s, 1'b0));
    wait_drain(200000);
    lookup_percent = 0;
    keys.delete();
    for (int s = 0; s < SLOTS; s++) keys.push_back(model.key_near_slot(s, 1'b0));
  endtask

  // Rules inserted, deleted and inserted again, the keys of the rules held
  // before the scan, and every descriptor word read back
  task automatic check_after_scan(string when, bit [KEY_WIDTH-1:0] keys [$]);
    rule_t  rules [4];
    longint reads_start;
    longint reads_wrong_start;
    longint lookups_start;
    longint lookups_wrong_start;
    reads_start         = reads_checked;
    reads_wrong_start   = reads_wrong;
    lookups_start       = lookups_checked;
    lookups_wrong_start = lookups_wrong;
    lookup_percent      = 20;
    rules[0] = model.random_rule(3, SHAPE_HOST);
    rules[1] = model.make_rule(RPS - 2, 32'hCB00_7107, 32, 32'hCB00_7109, 32, 16'h01FF, 16'h0200, 16'h03FF,
                               16'h0400, 17, 17);
    rules[2] = model.random_rule(2 * RPS + 17, SHAPE_SUBNET);
    rules[3] = model.make_rule(SLOTS - 1, 32'hC000_0201, 32, 32'hC000_0202, 32, 7, 7, 9, 9, 17, 17);

    foreach (keys[i]) send_lookup(keys[i]);
    foreach (rules[i]) send_insert(rules[i]);
    send_commit();
    wait_answers(200000);
    foreach (rules[i]) lookups_at_slot(int'(rules[i].first), 6);
    foreach (rules[i]) send_delete(int'(rules[i].first));
    send_commit();
    wait_answers(200000);
    foreach (rules[i]) lookups_at_slot(int'(rules[i].first), 4);
    foreach (rules[i]) send_insert(rules[i]);
    send_commit();
    wait_answers(200000);
    foreach (rules[i]) lookups_at_slot(int'(rules[i].first), 6);
    foreach (keys[i]) send_lookup(keys[i]);
    for (int w = 0; w < 4; w++) for (int s = 0; s < SLOTS; s++) send_read(s, w);
    wait_drain(200000);

    $display("BENCH NOTE scan exit, %s: %0d of %0d read-back words and %0d of %0d lookups differ from the reference model",
             when, reads_wrong - reads_wrong_start, reads_checked - reads_start, lookups_wrong - lookups_wrong_start,
             lookups_checked - lookups_start);

    // Printed past the cap on messages, which the mismatches above can fill
    if (reads_wrong != reads_wrong_start || lookups_wrong != lookups_wrong_start) begin
      error_count++;
      $display("BENCH ERROR cycle %0d: stale state after leaving test mode, %s", cycle, when);
    end
  endtask

  task automatic scan_exit_rounds();
    bit [KEY_WIDTH-1:0] keys [$];
    string              when;
    void'($value$plusargs("exit_reset=%d", scan_exit_reset));
    wait_drain(200000);

    // rst_n on clk, and test_mode raised in the clearing that follows
    when = scan_exit_reset ? "shift in the clearing on clk" : "shift in the clearing on clk, no rst_n after it";
    fill_every_slot(keys);
    pulse_reset(period_ns * 2.0);
    cycles(SCAN_ENTRY_EDGES);
    enter_test_mode();
    scan_load();
    leave_test_mode(when);
    check_after_scan(when, keys);

    // rst_n in test mode, which starts the clearing on the shift clocks
    when = scan_exit_reset ? "shift in the clearing on shift_clk0" :
                             "shift in the clearing on shift_clk0, no rst_n after it";
    fill_every_slot(keys);
    enter_test_mode();
    shift_cycle();
    rst_n = 1'b0;
    drop_traffic();
    repeat (4) shift_cycle();
    rst_n = 1'b1;
    repeat (SCAN_CLEAR_CYCLES) shift_cycle();
    scan_load();
    leave_test_mode(when);
    check_after_scan(when, keys);
  endtask

  task automatic test_scanexit();
    begin_run();
    lookup_percent = 50;
    load_small_rules();
    scan_exit_rounds();
    end_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Both resets start high and fall 0.1 ns later, as at power-on. From a
  // two-state random start, a pin that starts low has no falling edge, so
  // the asynchronous clears of the TAP and the reset synchronizers would
  // never act and their flops would keep their random start values.
  initial begin
    rst_n              = 1'b1;
    trst_n             = 1'b1;
    in_valid           = 1'b0;
    in_data            = '0;
    out_ready          = 1'b1;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    tms                = 1'b1;
    tdi                = 1'b0;
    cycle              = 0;
    error_count        = 0;
    insert_stage       = 0;
    insert_beat0       = '0;
    insert_beat1       = '0;
    insert_cycle       = 0;
    present_valid      = 1'b0;
    present_data       = '0;
    present_from_queue = 1'b0;
    next_out_ready     = 1'b1;
    traffic_enabled    = 1'b1;
    lookup_percent     = 0;
    ready_mode         = READY_HIGH;
    ready_percent      = 100;
    stall_left         = 0;
    run_left           = 0;
    stall_length       = 100;
    checks_armed       = 1'b0;
    test_mode_active   = 1'b0;
    waiting_for_ready  = 1'b0;
    reset_rise_cycle   = 0;
    ready_edges        = 0;
    hold_pending       = 1'b0;
    held_result        = '0;
    bist_finished      = 1'b0;
    answers_frozen     = 1'b0;
    latency_enabled    = 1'b1;
    last_stall_cycle   = -1;
    last_empty_cycle   = 0;
    max_latency        = 0;
    packets_sent       = 0;
    packets_answered   = 0;
    max_outstanding    = 0;
    lookups_offered    = 0;
    lookups_accepted   = 0;
    beats_offered      = 0;
    beats_accepted     = 0;
    lookups_checked    = 0;
    lookups_hit        = 0;
    answers_checked    = 0;
    reads_checked      = 0;
    reads_wrong        = 0;
    lookups_wrong      = 0;
    ready_low_run      = 0;
    ready_high_run     = 0;
    last_ready_cycle   = 0;
    last_lookup_cycle  = 0;
    first_accept_cycle = -1;
    watchdog_cycles    = 300000;
    tap_state          = TAP_RESET;

    test_name   = "random";
    seed        = 1;
    log_enabled = $test$plusargs("log");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(seed);
    $display("BENCH NOTE test %s seed %0d, %0d rules per slice", test_name, seed, RPS);
    #0.1;
    rst_n  = 1'b0;
    trst_n = 1'b0;

    case (test_name)
      "lookup":       test_lookup();
      "workload":     test_workload();
      "resets":       test_resets();
      "bist":         test_bist();
      "backpressure": test_backpressure();
      "config":       test_config();
      "random":       test_random();
      "slots":        test_slots();
      "drain":        test_drain();
      "trst":         test_trst();
      "testmode":     test_testmode();
      "scanexit":     test_scanexit();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL %0d errors", error_count);
        $finish;
      end
    endcase
  end

endmodule
