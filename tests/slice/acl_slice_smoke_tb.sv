// ============================================================================
// acl_slice_smoke_tb.sv
// Self-checking smoke test of one slice
// ============================================================================

`timescale 1ns / 1ps

module acl_slice_smoke_tb;
  import acl_pkg::*;

  localparam int RULES      = RULES_PER_SLICE;
  localparam int FIRST_RULE = RULES - 24;
  localparam int LATENCY    = 5;
  localparam int SLOT_EVERY = 4;
  localparam int CLEAR_EDGES = 259;
  localparam int BIST_EDGES  = 2564;

  // --------------------------------------------------------------------------
  // Slice
  // --------------------------------------------------------------------------
  logic                    clk;
  logic                    rst_n;
  logic                    key_valid;
  logic [KEY_WIDTH-1:0]    key_data;
  logic                    key_slot;
  logic                    key_commit;
  logic                    upd_valid;
  logic [1:0]              upd_op;
  logic [LOCAL_BITS-1:0]   upd_bit;
  logic [KEY_WIDTH-1:0]    upd_lo;
  logic [KEY_WIDTH-1:0]    upd_hi;
  logic                    upd_busy;
  logic                    upd_done;
  logic                    res_valid;
  logic                    res_hit;
  logic [LOCAL_BITS-1:0]   res_index;
  logic                    bist_start;
  logic                    bist_done;
  logic [KEY_BYTES-1:0]    bist_fail;
  logic                    scan_en;
  logic                    test_mode;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  acl_slice u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_slot   (key_slot),
    .key_commit (key_commit),
    .upd_valid  (upd_valid),
    .upd_op     (upd_op),
    .upd_bit    (upd_bit),
    .upd_lo     (upd_lo),
    .upd_hi     (upd_hi),
    .upd_busy   (upd_busy),
    .upd_done   (upd_done),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_index  (res_index),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Reference tables
  // --------------------------------------------------------------------------
  logic [RULES-1:0] live_model   [KEY_BYTES][256];
  logic [RULES-1:0] shadow_model [KEY_BYTES][256];

  // Byte ranges of every rule set so far, for keys that hit it
  logic [7:0] rule_lo [RULES][KEY_BYTES];
  logic [7:0] rule_hi [RULES][KEY_BYTES];
  logic       rule_known [RULES];

  int errors;

  function automatic logic [RULES-1:0] expected_match(logic [KEY_WIDTH-1:0] key);
    logic [RULES-1:0] match;
    match = '1;
    for (int t = 0; t < KEY_BYTES; t++) begin
      match = match & live_model[t][key[8*t+:8]];
    end
    return match;
  endfunction

  function automatic int lowest_bit(logic [RULES-1:0] match);
    for (int b = 0; b < RULES; b++) begin
      if (match[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Top emulation
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, and outputs are read there too, so a
  // key driven in cycle c gives its result at the falling edge of cycle c + 6.
  int  cycle;
  bit  keys_on;
  bit  marked_busy;
  bit  command_request;
  bit  commit_request;
  bit  bist_request;
  int  issue_cycle;
  int  done_cycle;
  int  key_count;
  int  hit_count;
  int  last_rule;
  int  commit_cycle;
  int  boundary_count;

  // Reset and BIST timing, in rising clk edges
  bit  armed;
  bit  clearing;
  int  edges;
  int  rise_edge;
  int  bist_start_edge;
  int  first_command_cycle;
  int  first_key_cycle;
  int  fall_edge;

  logic [1:0]            request_op;
  logic [LOCAL_BITS-1:0] request_bit;
  logic [KEY_WIDTH-1:0]  request_lo;
  logic [KEY_WIDTH-1:0]  request_hi;

  int               expect_cycle    [$];
  logic             expect_hit      [$];
  logic [RULES-1:0] expect_match    [$];
  bit               expect_optional [$];

  // About half the keys fall inside a rule that has been set, and the keys
  // on either side of a commit fall inside the last rule set.
  function automatic logic [KEY_WIDTH-1:0] random_key(bit targeted);
    logic [KEY_WIDTH-1:0] key;
    int                   rule;
    for (int t = 0; t < KEY_BYTES; t++) begin
      key[8*t+:8] = 8'($urandom_range(255));
    end
    rule = targeted ? last_rule : $urandom_range(RULES - 1);
    if (!targeted && $urandom_range(3) != 0) begin
      for (int attempt = 0; attempt < 8 && !rule_known[rule]; attempt++) begin
        rule = $urandom_range(RULES - 1);
      end
    end
    if (rule_known[rule] && (targeted || $urandom_range(3) != 0)) begin
      for (int t = 0; t < KEY_BYTES; t++) begin
        key[8*t+:8] = 8'($urandom_range(int'(rule_hi[rule][t]), int'(rule_lo[rule][t])));
      end
    end
    return key;
  endfunction

  task automatic apply_command();
    for (int t = 0; t < KEY_BYTES; t++) begin
      for (int entry = int'(request_lo[8*t+:8]); entry <= int'(request_hi[8*t+:8]); entry++) begin
        shadow_model[t][entry][request_bit] = (request_op == UPDATE_SET);
      end
    end
  endtask

  task automatic apply_commit();
    for (int t = 0; t < KEY_BYTES; t++) begin
      for (int entry = 0; entry < 256; entry++) begin
        live_model[t][entry] = shadow_model[t][entry];
      end
    end
  endtask

  // A key in flight when rst_n falls may lose its result, but any result
  // that still arrives must be right.
  task automatic check_result();
    logic [RULES-1:0] match;
    int               due;
    if (!armed) begin
      return;
    end
    if (expect_cycle.size() != 0 && expect_cycle[0] + LATENCY + 1 < cycle) begin
      if (!expect_optional[0]) begin
        $error("result of the key of cycle %0d is missing", expect_cycle[0]);
        errors++;
      end
      void'(expect_cycle.pop_front());
      void'(expect_hit.pop_front());
      void'(expect_match.pop_front());
      void'(expect_optional.pop_front());
    end
    if (res_valid !== 1'b1) begin
      return;
    end
    if (expect_cycle.size() == 0) begin
      $error("unexpected result in cycle %0d", cycle);
      errors++;
      return;
    end
    due   = expect_cycle.pop_front() + LATENCY + 1;
    match = expect_match.pop_front();
    void'(expect_optional.pop_front());
    if (due != cycle) begin
      $error("result in cycle %0d, expected in cycle %0d", cycle, due);
      errors++;
    end
    if (res_hit !== expect_hit.pop_front()) begin
      $error("cycle %0d: hit %b, expected %b", cycle, res_hit, |match);
      errors++;
    end else if (res_hit && int'(res_index) != lowest_bit(match)) begin
      $error("cycle %0d: index %0d, expected %0d", cycle, res_index, lowest_bit(match));
      errors++;
    end else if (!res_hit && res_index !== '0) begin
      $error("cycle %0d: index %0d on a miss", cycle, res_index);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    edges++;
  end

  // The clearing ends with upd_done a fixed number of edges after rst_n
  // rises, and only then may keys and commands come.
  always @(negedge clk) begin
    cycle++;
    check_result();
    if (upd_done === 1'b1) begin
      marked_busy = 1'b0;
      done_cycle  = cycle;
      if (upd_busy !== 1'b0) begin
        $error("upd_busy still high at upd_done in cycle %0d", cycle);
        errors++;
      end
      if (clearing && edges - rise_edge != CLEAR_EDGES) begin
        $error("clearing ended %0d edges after rst_n rose, expected %0d", edges - rise_edge, CLEAR_EDGES);
        errors++;
      end
      clearing = 1'b0;
    end
    if (armed && bist_done === 1'b1 && bist_start_edge >= 0) begin
      if (edges - bist_start_edge != BIST_EDGES) begin
        $error("bist_done rose %0d edges after bist_start was sampled, expected %0d", edges - bist_start_edge,
               BIST_EDGES);
        errors++;
      end
      bist_start_edge = -1;
    end

    key_valid  = 1'b0;
    key_slot   = 1'b0;
    key_commit = 1'b0;
    upd_valid  = 1'b0;
    bist_start = 1'b0;
    key_data   = 'x;

    if (rst_n) begin
      if ((cycle % SLOT_EVERY == 0) && (marked_busy || command_request || commit_request)) begin
        key_slot = 1'b1;
        if (commit_request && !marked_busy) begin
          key_commit     = 1'b1;
          commit_request = 1'b0;
          marked_busy    = 1'b1;
          issue_cycle    = cycle;
          commit_cycle   = cycle;
          apply_commit();
        end
      end else if (keys_on && !clearing) begin
        logic [RULES-1:0] match;
        bit               boundary;
        boundary  = (cycle == commit_cycle + 1)
                  || ((cycle + 1) % SLOT_EVERY == 0 && commit_request && !marked_busy);
        key_valid = 1'b1;
        key_data  = random_key(boundary);
        match     = expected_match(key_data);
        expect_cycle.push_back(cycle);
        expect_hit.push_back(|match);
        expect_match.push_back(match);
        expect_optional.push_back(1'b0);
        if (first_key_cycle < 0) begin
          first_key_cycle = cycle;
        end
        key_count++;
        hit_count      += int'(|match);
        boundary_count += int'(boundary);
      end
      if (command_request && !marked_busy && !key_commit) begin
        upd_valid       = 1'b1;
        upd_op          = request_op;
        upd_bit         = request_bit;
        upd_lo          = request_lo;
        upd_hi          = request_hi;
        command_request = 1'b0;
        marked_busy     = 1'b1;
        issue_cycle     = cycle;
        if (first_command_cycle < 0) begin
          first_command_cycle = cycle;
        end
        apply_command();
      end
      if (bist_request) begin
        bist_start      = 1'b1;
        bist_request    = 1'b0;
        issue_cycle     = cycle;
        bist_start_edge = edges + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(string what, int limit);
    int start;
    start = cycle;
    while (marked_busy || command_request || commit_request) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        $fatal(1, "%s did not finish within %0d cycles", what, limit);
      end
    end
    #0.1;
    $display("%s: %0d cycles", what, done_cycle - issue_cycle);
  endtask

  task automatic do_reset(int length);
    keys_on = 1'b0;
    @(negedge clk);
    rst_n    = 1'b0;
    clearing = 1'b1;
    wait_cycles(length);
    armed = 1'b1;
    if (upd_busy !== 1'b1 || upd_done !== 1'b0 || res_valid !== 1'b0 || bist_done !== 1'b0) begin
      $error("control outputs during reset: busy %b done %b valid %b bist_done %b",
             upd_busy, upd_done, res_valid, bist_done);
      errors++;
    end
    if ($isunknown({res_hit, res_index, bist_fail, scan_out})) begin
      $error("unknown outputs during reset");
      errors++;
    end
    for (int t = 0; t < KEY_BYTES; t++) begin
      for (int entry = 0; entry < 256; entry++) begin
        live_model[t][entry]   = '0;
        shadow_model[t][entry] = '0;
      end
    end
    for (int b = 0; b < RULES; b++) begin
      rule_known[b] = 1'b0;
    end
    expect_cycle.delete();
    expect_hit.delete();
    expect_match.delete();
    expect_optional.delete();
    marked_busy = 1'b1;
    rst_n       = 1'b1;
    rise_edge   = edges;
    issue_cycle = cycle;
    wait_idle("clearing after reset", 400);
    keys_on = 1'b1;
  endtask

  // The port registers take rst_n at the first edge and reset the rest at
  // the second
  task automatic check_reset_outputs();
    if (edges == fall_edge + 2 &&
        (upd_busy !== 1'b1 || upd_done !== 1'b0 || res_valid !== 1'b0 || bist_done !== 1'b0)) begin
      $error("control outputs two edges after rst_n fell: busy %b done %b valid %b bist_done %b",
             upd_busy, upd_done, res_valid, bist_done);
      errors++;
    end
  endtask

  // rst_n alone with keys at every edge and a command or BIST running. A set
  // of the given ranges and a key are sent in the first cycle after the
  // clearing ends, and the reset clears the rules that were live.
  task automatic reset_in_traffic(int length, int b, logic [KEY_WIDTH-1:0] lo, logic [KEY_WIDTH-1:0] hi);
    @(negedge clk);
    rst_n          = 1'b0;
    fall_edge      = edges;
    clearing       = 1'b1;
    commit_request = 1'b0;
    bist_request   = 1'b0;
    foreach (expect_optional[i]) begin
      expect_optional[i] = 1'b1;
    end
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      check_reset_outputs();
    end
    for (int t = 0; t < KEY_BYTES; t++) begin
      for (int entry = 0; entry < 256; entry++) begin
        live_model[t][entry]   = '0;
        shadow_model[t][entry] = '0;
      end
    end
    for (int r = 0; r < RULES; r++) begin
      rule_known[r] = 1'b0;
    end
    bist_start_edge     = -1;
    first_command_cycle = -1;
    first_key_cycle     = -1;
    marked_busy         = 1'b1;
    keys_on             = 1'b1;
    send_command_later(UPDATE_SET, b, lo, hi);
    rst_n     = 1'b1;
    rise_edge = edges;
    while (clearing) begin
      @(negedge clk);
      check_reset_outputs();
      if (edges - rise_edge > 2 * CLEAR_EDGES) begin
        $fatal(1, "the clearing after a reset in traffic did not end");
      end
    end
    #0.1;
    if (first_command_cycle != done_cycle || first_key_cycle != done_cycle) begin
      $error("after the clearing ended in cycle %0d, the first command came in cycle %0d and the first key in %0d",
             done_cycle, first_command_cycle, first_key_cycle);
      errors++;
    end
    $display("reset in traffic: clearing %0d edges, then a command and a key in the next cycle", CLEAR_EDGES);
    wait_idle("set after a reset in traffic", 3000);
  endtask

  task automatic send_command(string what, logic [1:0] op, int b, logic [KEY_WIDTH-1:0] lo,
                              logic [KEY_WIDTH-1:0] hi, int limit);
    send_command_later(op, b, lo, hi);
    wait_idle(what, limit);
  endtask

  task automatic send_command_later(logic [1:0] op, int b, logic [KEY_WIDTH-1:0] lo, logic [KEY_WIDTH-1:0] hi);
    request_op      = op;
    request_bit     = LOCAL_BITS'(b);
    request_lo      = lo;
    request_hi      = hi;
    command_request = 1'b1;
    if (op == UPDATE_SET) begin
      rule_known[b] = 1'b1;
      last_rule     = b;
      for (int t = 0; t < KEY_BYTES; t++) begin
        rule_lo[b][t] = lo[8*t+:8];
        rule_hi[b][t] = hi[8*t+:8];
      end
    end else begin
      rule_known[b] = 1'b0;
    end
  endtask

  task automatic send_commit(int limit);
    commit_request = 1'b1;
    wait_idle("commit and copy-back", limit);
  endtask

  task automatic run_bist(int expected_fail, int fault_table);
    int start;
    keys_on = 1'b0;
    while (expect_cycle.size() != 0) begin
      @(negedge clk);
    end
    bist_request = 1'b1;
    @(negedge clk);
    start = cycle;
    if (fault_table >= 0) begin
      wait_cycles(1000);
      inject_fault(fault_table);
    end
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        $fatal(1, "BIST did not finish within 4000 cycles");
      end
    end
    $display("BIST: %0d cycles", cycle - issue_cycle);
    if (int'(bist_fail) != expected_fail) begin
      $error("bist_fail %013b, expected %013b", bist_fail, 13'(expected_fail));
      errors++;
    end
    wait_cycles(8);
    if (bist_done !== 1'b1) begin
      $error("bist_done did not stay high");
      errors++;
    end
  endtask

  // A single flipped bit in one word, which the next march element reads.
  task automatic inject_fault(int table_index);
    case (table_index)
      5: u_dut.g_table[5].u_table.u_ram.memory[100][37] = ~u_dut.g_table[5].u_table.u_ram.memory[100][37];
      default: $fatal(1, "no fault site for table %0d", table_index);
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Rule ranges
  // --------------------------------------------------------------------------
  function automatic logic [KEY_WIDTH-1:0] pack(int values [KEY_BYTES]);
    logic [KEY_WIDTH-1:0] packed_value;
    for (int t = 0; t < KEY_BYTES; t++) begin
      packed_value[8*t+:8] = 8'(values[t]);
    end
    return packed_value;
  endfunction

  // Narrow random ranges, with wide ones in the given tables
  task automatic make_ranges(output logic [KEY_WIDTH-1:0] lo, output logic [KEY_WIDTH-1:0] hi,
                             input int width, input int wide_table);
    int low_values [KEY_BYTES];
    int high_values [KEY_BYTES];
    for (int t = 0; t < KEY_BYTES; t++) begin
      low_values[t]  = $urandom_range(255 - width);
      high_values[t] = low_values[t] + $urandom_range(width);
      if (t == wide_table) begin
        low_values[t]  = 0;
        high_values[t] = 255;
      end
    end
    lo = pack(low_values);
    hi = pack(high_values);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [KEY_WIDTH-1:0] lo;
  logic [KEY_WIDTH-1:0] hi;

  initial begin
    errors          = 0;
    cycle           = 0;
    last_rule       = 0;
    commit_cycle    = -10;
    boundary_count  = 0;
    armed           = 1'b0;
    clearing        = 1'b0;
    edges           = 0;
    rise_edge       = 0;
    fall_edge       = 0;
    bist_start_edge = -1;
    first_command_cycle = -1;
    first_key_cycle     = -1;
    keys_on         = 1'b0;
    marked_busy     = 1'b0;
    command_request = 1'b0;
    commit_request  = 1'b0;
    bist_request    = 1'b0;
    rst_n           = 1'b0;
    key_valid       = 1'b0;
    key_slot        = 1'b0;
    key_commit      = 1'b0;
    upd_valid       = 1'b0;
    bist_start      = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    upd_op          = '0;
    upd_bit         = '0;
    upd_lo          = '0;
    upd_hi          = '0;
    key_data        = '0;

    // Reset and clearing
    do_reset(20);
    wait_cycles(40);

    // Set, then commit and copy back
    make_ranges(lo, hi, 3, -1);
    send_command("set, ranges of 1 to 4", UPDATE_SET, FIRST_RULE, lo, hi, 100);
    wait_cycles(30);
    send_commit(3000);
    wait_cycles(60);

    // Overlapping rules, the lower bit wins
    make_ranges(lo, hi, 3, -1);
    send_command("set", UPDATE_SET, FIRST_RULE + 1, lo, hi, 100);
    make_ranges(lo, hi, 1, 12);
    send_command("set, one wildcard byte", UPDATE_SET, 7, lo, hi, 3000);
    for (int t = 0; t < KEY_BYTES; t++) begin
      lo[8*t+:8] = (t == 12) ? 8'd0 : rule_lo[FIRST_RULE][t];
      hi[8*t+:8] = (t == 12) ? 8'd255 : rule_hi[FIRST_RULE][t];
    end
    send_command("set over the first rule", UPDATE_SET, 3, lo, hi, 3000);
    send_commit(3000);
    wait_cycles(100);

    // Clear, commit, and the first rule wins again
    for (int t = 0; t < KEY_BYTES; t++) begin
      lo[8*t+:8] = (t == 12) ? 8'd0 : rule_lo[FIRST_RULE][t];
      hi[8*t+:8] = (t == 12) ? 8'd255 : rule_hi[FIRST_RULE][t];
    end
    send_command("clear", UPDATE_CLEAR, 3, lo, hi, 3000);
    wait_cycles(20);
    send_commit(3000);
    wait_cycles(100);

    // Top and bottom bits
    make_ranges(lo, hi, 2, -1);
    send_command("set bit 0", UPDATE_SET, 0, lo, hi, 100);
    make_ranges(lo, hi, 2, -1);
    send_command("set last bit", UPDATE_SET, RULES - 1, lo, hi, 100);
    send_commit(3000);
    wait_cycles(100);

    // rst_n alone in traffic with a table-wide set running, then a set and a
    // key in the first cycle after the clearing
    make_ranges(lo, hi, 1, 12);
    send_command_later(UPDATE_SET, 20, lo, hi);
    wait_cycles(300);
    make_ranges(lo, hi, 3, -1);
    reset_in_traffic(1, 21, lo, hi);
    send_commit(3000);
    wait_cycles(100);

    // BIST cut short by rst_n, then the same after the clearing
    keys_on = 1'b0;
    wait_cycles(10);
    bist_request = 1'b1;
    wait_cycles(1000);
    make_ranges(lo, hi, 3, -1);
    reset_in_traffic(4, 22, lo, hi);
    send_commit(3000);
    wait_cycles(100);

    // BIST passes, and after a reset finds a flipped bit
    run_bist(0, -1);
    do_reset(3);
    make_ranges(lo, hi, 3, -1);
    send_command("set after reset", UPDATE_SET, 9, lo, hi, 100);
    send_commit(3000);
    wait_cycles(40);
    run_bist(1 << 5, 5);

    $display("lookups checked: %0d keys, %0d hits, %0d beside a commit", key_count, hit_count, boundary_count);
    if (errors == 0 && hit_count > 1000 && boundary_count >= 8) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
