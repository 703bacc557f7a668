// ============================================================================
// acl_bist_controller.sv
// March C- sequencer for the slice's table SRAMs
// ============================================================================

module acl_bist_controller (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic       engine_busy,

  // Table operation
  output logic       running,
  output logic       write,
  output logic [7:0] address,
  output logic       fill_load,
  output logic       fill_value,

  // Signature
  output logic       misr_clear,
  output logic       misr_shift,
  output logic       check,
  output logic       done
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // 0: up (w0)  1: up (r0, w1)  2: up (r1, w0)
  // 3: down (r0, w1)  4: down (r1, w0)  5: up (r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       requested;
  logic       launch;
  logic [2:0] element;
  logic       second;
  logic       flush;
  logic       descending;
  logic       two_operations;
  logic       last_address;
  logic       turn;

  assign launch         = requested & ~engine_busy;
  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_address   = descending ? (address == 8'h00) : (address == 8'hFF);
  assign turn           = (element == 3'd2) | (element == 3'd4);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // A start is held until the update engine is idle, and only one run is
  // taken per reset. The address holds where the direction turns, and
  // otherwise steps on, wrapping into the next element.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requested <= 1'b0;
      running   <= 1'b0;
      element   <= 3'd0;
      address   <= 8'h00;
      second    <= 1'b0;
      flush     <= 1'b0;
      check     <= 1'b0;
      done      <= 1'b0;
    end else begin
      flush <= 1'b0;
      check <= flush;
      if (check) begin
        done <= 1'b1;
      end
      if (start & ~(requested | running | flush | check | done)) begin
        requested <= 1'b1;
      end
      if (launch) begin
        requested <= 1'b0;
        running   <= 1'b1;
      end
      if (running) begin
        if (two_operations & ~second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (~(last_address & turn)) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
          if (last_address & (element == LAST_ELEMENT)) begin
            running <= 1'b0;
            flush   <= 1'b1;
          end else if (last_address) begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation and data
  // --------------------------------------------------------------------------
  // The write data registers load the element's pattern one cycle ahead of
  // the write, so the launch cycle loads the zeros of the first element.
  assign write      = (element == 3'd0) | second;
  assign fill_load  = ~reset_n | launch | running;
  assign fill_value = element[0] & ~element[2];
  assign misr_clear = launch;

  always_ff @(posedge clk) begin
    misr_shift <= running & ~write;
  end

endmodule
