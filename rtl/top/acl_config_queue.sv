// ============================================================================
// acl_config_queue.sv
// Queue of configuration packets, assembled beat by beat
// ============================================================================

module acl_config_queue
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    write,
  input  logic [1:0]              write_beat,
  input  logic [2:0]              write_kind,
  input  logic [BEAT_WIDTH-1:0]   write_data,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [2:0]              head_kind,
  output logic [TAG_WIDTH-1:0]    head_tag,
  output logic [103:16]           head_arguments,
  output logic [31:0]             head_source_prefix,
  output logic [31:0]             head_destination_prefix,
  output logic [5:0]              head_source_length,
  output logic [5:0]              head_destination_length,
  output logic [ACTION_WIDTH-1:0] head_action
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]        entry_valid;
  logic [1:0]              tail;
  logic [1:0]              head;
  logic                    complete;

  logic [2:0]              kind               [DEPTH];
  logic [TAG_WIDTH-1:0]    tag                [DEPTH];
  // Zero-based, so that every reader names the stored bits alike
  logic [87:0]             arguments          [DEPTH];
  logic [31:0]             source_prefix      [DEPTH];
  logic [31:0]             destination_prefix [DEPTH];
  logic [5:0]              source_length      [DEPTH];
  logic [5:0]              destination_length [DEPTH];
  logic [ACTION_WIDTH-1:0] action             [DEPTH];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // An insert becomes visible after its third beat, any other packet after
  // its only beat
  assign complete = write & ((write_beat == 2'd2) | ((write_beat == 2'd0) & (write_kind != KIND_INSERT)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (complete) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (complete && tail == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && head == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && tail == 2'(i)) begin
        case (write_beat)
          2'd0: begin
            kind[i]      <= write_kind;
            tag[i]       <= write_data[119:104];
            arguments[i] <= write_data[103:16];
          end
          2'd1: begin
            source_prefix[i]      <= write_data[127:96];
            destination_prefix[i] <= write_data[95:64];
            source_length[i]      <= write_data[61:56];
            destination_length[i] <= write_data[53:48];
          end
          default: begin
            action[i] <= write_data[ACTION_WIDTH-1:0];
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_valid              = entry_valid[head];
  assign head_kind               = kind[head];
  assign head_tag                = tag[head];
  assign head_arguments          = arguments[head];
  assign head_source_prefix      = source_prefix[head];
  assign head_destination_prefix = destination_prefix[head];
  assign head_source_length      = source_length[head];
  assign head_destination_length = destination_length[head];
  assign head_action             = action[head];

endmodule
