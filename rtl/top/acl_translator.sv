// ============================================================================
// acl_translator.sv
// Rule fields to the byte ranges of one piece
// ============================================================================

module acl_translator
  import acl_pkg::*;
(
  input  logic                 clk,

  input  logic [31:0]          source_prefix,
  input  logic [5:0]           source_length,
  input  logic [31:0]          destination_prefix,
  input  logic [5:0]           destination_length,
  input  logic [15:0]          source_port_low,
  input  logic [15:0]          source_port_high,
  input  logic [15:0]          destination_port_low,
  input  logic [15:0]          destination_port_high,
  input  logic [7:0]           protocol_low,
  input  logic [7:0]           protocol_high,
  input  logic [1:0]           source_piece,
  input  logic [1:0]           destination_piece,

  output logic [1:0]           destination_pieces,
  output logic [3:0]           rule_pieces,
  output logic [KEY_WIDTH-1:0] range_low,
  output logic [KEY_WIDTH-1:0] range_high
);

  // --------------------------------------------------------------------------
  // Port range split
  // --------------------------------------------------------------------------
  // A port piece is four bytes: high byte low and high, low byte low and high
  typedef struct packed {
    logic [7:0] upper_low;
    logic [7:0] upper_high;
    logic [7:0] lower_low;
    logic [7:0] lower_high;
  } port_piece_t;

  typedef struct packed {
    logic [1:0]  count;
    port_piece_t first;
    port_piece_t second;
    port_piece_t third;
  } port_split_t;

  function automatic port_split_t split_port(input logic [15:0] low, input logic [15:0] high);
    port_split_t split;
    port_piece_t pieces [3];
    logic [7:0]  low_upper;
    logic [7:0]  low_lower;
    logic [7:0]  high_upper;
    logic [7:0]  high_lower;
    logic        has_first;
    logic        has_last;
    logic        has_middle;
    logic [7:0]  middle_low;
    logic [7:0]  middle_high;
    logic [1:0]  count;

    low_upper  = low[15:8];
    low_lower  = low[7:0];
    high_upper = high[15:8];
    high_lower = high[7:0];

    has_first   = (low_lower != 8'd0);
    has_last    = (high_lower != 8'd255);
    middle_low  = has_first ? low_upper + 8'd1 : low_upper;
    middle_high = has_last ? high_upper - 8'd1 : high_upper;
    has_middle  = (middle_low <= middle_high);

    pieces[0] = '0;
    pieces[1] = '0;
    pieces[2] = '0;
    count     = 2'd0;

    if (low_upper == high_upper) begin
      pieces[0] = '{low_upper, low_upper, low_lower, high_lower};
      count     = 2'd1;
    end else begin
      if (has_first) begin
        pieces[count] = '{low_upper, low_upper, low_lower, 8'd255};
        count         = count + 2'd1;
      end
      if (has_middle) begin
        pieces[count] = '{middle_low, middle_high, 8'd0, 8'd255};
        count         = count + 2'd1;
      end
      if (has_last) begin
        pieces[count] = '{high_upper, high_upper, 8'd0, high_lower};
        count         = count + 2'd1;
      end
    end

    split.count  = count;
    split.first  = pieces[0];
    split.second = pieces[1];
    split.third  = pieces[2];
    return split;
  endfunction

  function automatic port_piece_t select_piece(input port_piece_t first,
                                               input port_piece_t second,
                                               input port_piece_t third,
                                               input logic [1:0]  index);
    case (index)
      2'd0:    return first;
      2'd1:    return second;
      default: return third;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Prefix ranges
  // --------------------------------------------------------------------------
  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    if (length >= 6'd32) begin
      return 32'hFFFF_FFFF;
    end
    return ~(32'hFFFF_FFFF >> length);
  endfunction

  // --------------------------------------------------------------------------
  // Piece selection
  // --------------------------------------------------------------------------
  port_split_t source_split;
  port_split_t destination_split;
  port_piece_t source_selected;
  port_piece_t destination_selected;
  logic [31:0] source_mask;
  logic [31:0] destination_mask;
  logic [31:0] source_low;
  logic [31:0] destination_low;

  assign source_split         = split_port(source_port_low, source_port_high);
  assign destination_split    = split_port(destination_port_low, destination_port_high);
  assign source_selected      = select_piece(source_split.first, source_split.second, source_split.third, source_piece);
  assign destination_selected = select_piece(destination_split.first, destination_split.second, destination_split.third,
                                             destination_piece);

  assign source_mask      = prefix_mask(source_length);
  assign destination_mask = prefix_mask(destination_length);
  assign source_low       = source_prefix & source_mask;
  assign destination_low  = destination_prefix & destination_mask;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    destination_pieces <= destination_split.count;
    rule_pieces        <= 4'(source_split.count) * 4'(destination_split.count);
  end

  always_ff @(posedge clk) begin
    range_low  <= {source_low,
                   destination_low,
                   source_selected.upper_low,
                   source_selected.lower_low,
                   destination_selected.upper_low,
                   destination_selected.lower_low,
                   protocol_low};
    range_high <= {source_low | ~source_mask,
                   destination_low | ~destination_mask,
                   source_selected.upper_high,
                   source_selected.lower_high,
                   destination_selected.upper_high,
                   destination_selected.lower_high,
                   protocol_high};
  end

endmodule
