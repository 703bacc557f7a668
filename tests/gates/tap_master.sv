// ============================================================================
// tap_master.sv
// TAP clock and scans for the gate testbenches
// ============================================================================

`timescale 1ns / 1ps

module tap_master #(
  parameter real PERIOD_NS = 20.0
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    forever #(PERIOD_NS / 2) tck = ~tck;
  end

  // TMS and TDI change on the falling edge of tck, and TDO is taken on the
  // rising edge, where the TAP samples its inputs.
  task automatic clock(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic reset();
    logic ignored;
    repeat (5) clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Update back to Run-Test/Idle
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic ignored;
    data_out = '0;
    clock(1'b1, 1'b0, ignored);
    if (instruction) clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++)
      clock(index == length - 1, data_in[index], data_out[index]);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
  endtask

endmodule
