// ============================================================================
// acl_slice_port.sv
// Registers beside one slice's port window
// ============================================================================

module acl_slice_port
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  lookup_valid,
  input  logic [KEY_WIDTH-1:0]  lookup_key,
  input  logic                  lookup_slot,
  input  logic                  commit_token,
  input  logic                  command_valid,
  input  logic [1:0]            command_op,
  input  logic [LOCAL_BITS-1:0] command_bit,
  input  logic [KEY_WIDTH-1:0]  command_low,
  input  logic [KEY_WIDTH-1:0]  command_high,
  input  logic                  bist_start,

  output logic                  slice_rst_n,
  output logic                  key_valid,
  output logic [KEY_WIDTH-1:0]  key_data,
  output logic                  key_slot,
  output logic                  key_commit,
  output logic                  upd_valid,
  output logic [1:0]            upd_op,
  output logic [LOCAL_BITS-1:0] upd_bit,
  output logic [KEY_WIDTH-1:0]  upd_lo,
  output logic [KEY_WIDTH-1:0]  upd_hi,
  output logic                  slice_bist_start,

  input  logic                  res_valid,
  input  logic                  res_hit,
  input  logic [LOCAL_BITS-1:0] res_index,
  input  logic                  upd_done,
  input  logic                  bist_done,
  input  logic [KEY_BYTES-1:0]  bist_fail,

  output logic                  result_hit,
  output logic [LOCAL_BITS-1:0] result_index,
  output logic                  done,
  output logic                  test_done,
  output logic [KEY_BYTES-1:0]  test_fail
);

  logic reset_pipe_n;

  // --------------------------------------------------------------------------
  // Slice reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reset_pipe_n <= reset_n;
  end

  acl_reset_mux u_reset_bypass (
    .reset_functional_n (reset_pipe_n),
    .reset_test_n       (rst_n),
    .test_mode          (test_mode),
    .reset_out_n        (slice_rst_n)
  );

  // --------------------------------------------------------------------------
  // Broadcast registers (edge 2)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid        <= 1'b0;
      key_slot         <= 1'b0;
      key_commit       <= 1'b0;
      upd_valid        <= 1'b0;
      slice_bist_start <= 1'b0;
    end else begin
      key_valid        <= lookup_valid;
      key_slot         <= lookup_slot;
      key_commit       <= commit_token;
      upd_valid        <= command_valid;
      slice_bist_start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      key_data <= lookup_key;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      upd_op  <= command_op;
      upd_bit <= command_bit;
      upd_lo  <= command_low;
      upd_hi  <= command_high;
    end
  end

  // --------------------------------------------------------------------------
  // Result copies (edge 9)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_hit <= 1'b0;
      done       <= 1'b0;
      test_done  <= 1'b0;
    end else begin
      result_hit <= res_valid & res_hit;
      done       <= upd_done;
      test_done  <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= res_index;
    test_fail    <= bist_fail;
  end

endmodule
