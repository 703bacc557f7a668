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
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             empty;
  logic             output_valid;
  logic             transfer;
  logic             output_free;
  logic             push;
  logic             pop;
  logic             load_direct;
  logic             port_enable;

  assign incoming = {result_kind, result_status, result_tag, result_hit, result_index, result_action};

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // A result goes straight to the output register when nothing waits ahead
  // of it, otherwise into the FIFO
  // As at the ingress, a synchronizer beside the port gates only the port
  acl_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_enable)
  );

  assign out_valid   = output_valid & port_enable;
  assign transfer    = output_valid & out_ready;
  assign output_free = ~output_valid | transfer;
  assign empty       = (count == 5'd0);
  assign pop         = output_free & ~empty;
  assign load_direct = output_free & empty & result_valid;
  assign push        = result_valid & ~load_direct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == 4'(i)) begin
        entries[i] <= incoming;
      end
    end
  end

  assign outgoing = entries[read_pointer];

  // --------------------------------------------------------------------------
  // Output register (edge 11)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid     <= 1'b0;
      result_delivered <= 1'b0;
    end else begin
      result_delivered <= transfer;
      if (output_free) begin
        output_valid <= ~empty | result_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_kind, out_status, out_tag, out_hit, out_index, out_action} <= outgoing;
    end else if (load_direct) begin
      {out_kind, out_status, out_tag, out_hit, out_index, out_action} <= incoming;
    end
  end

endmodule
