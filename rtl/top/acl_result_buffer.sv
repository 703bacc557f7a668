// ============================================================================
// acl_result_buffer.sv
// Result FIFO and output register
// ============================================================================

module acl_result_buffer
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    result_valid,
  input  logic [2:0]              result_kind,
  input  logic [1:0]              result_status,
  input  logic [TAG_WIDTH-1:0]    result_tag,
  input  logic                    result_hit,
  input  logic [7:0]              result_index,
  input  logic [ACTION_WIDTH-1:0] result_action,
  output logic                    result_delivered,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [2:0]              out_kind,
  output logic [1:0]              out_status,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic                    out_hit,
  output logic [7:0]              out_index,
  output logic [ACTION_WIDTH-1:0] out_action
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 3 + 2 + TAG_WIDTH + 1 + 8 + ACTION_WIDTH;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] outgoing;
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] loaded;
  logic [WIDTH-1:0] next_free;
  logic [WIDTH-1:0] next_held;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             empty;
  logic             fill;
  logic             output_valid;
  logic             port_enable;

  assign incoming = {result_kind, result_status, result_tag, result_hit, result_index, result_action};
  assign current  = {out_kind, out_status, out_tag, out_hit, out_index, out_action};

  // As at the ingress, a synchronizer beside the port gates only the port
  acl_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_enable)
  );

  assign out_valid = output_valid & port_enable;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  // Every result is written at the tail, also one that goes straight to the
  // output register, so the write does not wait for out_ready. The tail
  // only moves for a result that stays. The credits keep a result from
  // arriving while all 16 entries are full.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (result_valid && write_pointer == 4'(i)) begin
        entries[i] <= incoming;
      end
    end
  end

  assign outgoing = entries[read_pointer];
  assign empty    = (count == 5'd0);
  assign fill     = ~empty | result_valid;

  // --------------------------------------------------------------------------
  // Next state for a free and a held output
  // --------------------------------------------------------------------------
  // Both outcomes are ready before out_ready arrives, which only picks one
  // at each register's input. The output is free when it is empty or taken.
  logic [3:0] write_free;
  logic [3:0] write_held;
  logic [3:0] read_free;
  logic [4:0] count_free;
  logic [4:0] count_held;
  logic       pop_free;
  logic       push_free;
  logic       push_held;

  assign pop_free  = ~empty;
  assign push_free = result_valid & ~empty;
  assign push_held = result_valid;

  assign write_free = write_pointer + 4'(push_free);
  assign write_held = write_pointer + 4'(push_held);
  assign read_free  = read_pointer + 4'(pop_free);
  assign count_free = count + 5'(push_free) - 5'(pop_free);
  assign count_held = count + 5'(push_held);

  assign loaded    = empty ? incoming : outgoing;
  assign next_free = fill ? loaded : current;
  assign next_held = output_valid ? current : next_free;

  // --------------------------------------------------------------------------
  // Pointers and output register (edge 11)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      count            <= '0;
      output_valid     <= 1'b0;
      result_delivered <= 1'b0;
    end else if (out_ready || !output_valid) begin
      write_pointer    <= write_free;
      read_pointer     <= read_free;
      count            <= count_free;
      output_valid     <= fill;
      result_delivered <= output_valid;
    end else begin
      write_pointer    <= write_held;
      count            <= count_held;
      result_delivered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    {out_kind, out_status, out_tag, out_hit, out_index, out_action} <= out_ready ? next_free : next_held;
  end

endmodule
