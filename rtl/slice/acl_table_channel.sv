// ============================================================================
// acl_table_channel.sv
// Per-table logic placed in the channel beside its SRAM
// ============================================================================

module acl_table_channel
  import acl_pkg::*;
  import acl_bist_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Lookup
  input  logic [7:0]                 key_byte,
  input  logic                       key_valid,
  input  logic                       key_commit,
  input  logic                       read_enable,
  output logic [RULES_PER_SLICE-1:0] live_word,

  // Update engine
  input  logic                       engine_start,
  input  logic                       start_full,
  input  logic                       engine_access,
  input  logic                       engine_write,
  input  logic                       copy,
  input  logic [7:0]                 range_low,
  input  logic [7:0]                 range_high,
  input  logic [RULES_PER_SLICE-1:0] set_mask,
  input  logic [RULES_PER_SLICE-1:0] clear_mask,
  output logic                       pending,

  // BIST
  input  logic                       bist_running,
  input  logic                       bist_write,
  input  logic [7:0]                 bist_address,
  input  logic                       fill_load,
  input  logic                       fill_value,
  input  logic                       misr_clear,
  input  logic                       misr_shift,
  output logic                       mismatch,

  // SRAM
  output logic                       sram_enable,
  output logic                       sram_write,
  output logic [7:0]                 sram_address,
  output logic [TABLE_WIDTH-1:0]     sram_write_data,
  input  logic [TABLE_WIDTH-1:0]     sram_read_data
);

  localparam int RULES = RULES_PER_SLICE;

  // Local copy of the reset, one cycle behind the band, to keep the reset
  // tree of the slice short. The clearing simply starts a cycle later here.
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------
  logic epoch;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      epoch <= 1'b0;
    end else if (key_commit) begin
      epoch <= ~epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Engine address
  // --------------------------------------------------------------------------
  logic [7:0] engine_address;
  logic [7:0] last_address;
  logic       load;
  logic       full_range;
  logic       access;
  logic       read_issued;

  assign access = engine_access & pending;

  // Each table registers its own copy of the start, so that the broadcast
  // from the engine ends at flip-flops.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      load       <= 1'b0;
      full_range <= 1'b1;
    end else begin
      load       <= engine_start;
      full_range <= start_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      engine_address <= 8'd0;
      last_address   <= 8'hFF;
      pending        <= 1'b1;
    end else if (load) begin
      engine_address <= full_range ? 8'd0 : range_low;
      last_address   <= full_range ? 8'hFF : range_high;
      pending        <= full_range | (range_low <= range_high);
    end else if (access & engine_write) begin
      if (engine_address == last_address) begin
        pending <= 1'b0;
      end else begin
        engine_address <= engine_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_issued <= access & ~engine_write;
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------
  logic [RULES-1:0] write_half_a;
  logic [RULES-1:0] write_half_b;

  assign sram_enable = bist_running | access | key_valid;
  assign sram_write  = bist_running ? bist_write : access & engine_write;

  // A key never shares a cycle with an engine or BIST access, so the key
  // byte is selected last, which keeps the slot logic off the address pins.
  always_comb begin
    if (key_valid) begin
      sram_address = key_byte;
    end else if (bist_running) begin
      sram_address = bist_address;
    end else begin
      sram_address = engine_address;
    end
  end

  // Bits above RULES_PER_SLICE in each half carry only the BIST pattern.
  always_comb begin
    sram_write_data                                = {TABLE_WIDTH{fill_value}};
    sram_write_data[RULES-1:0]                     = write_half_a;
    sram_write_data[HALF_WIDTH+RULES-1:HALF_WIDTH] = write_half_b;
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------
  logic [RULES-1:0] read_half_a;
  logic [RULES-1:0] read_half_b;
  logic [RULES-1:0] read_live;
  logic [RULES-1:0] read_shadow;
  logic [RULES-1:0] new_shadow;

  assign read_half_a = sram_read_data[RULES-1:0];
  assign read_half_b = sram_read_data[HALF_WIDTH+RULES-1:HALF_WIDTH];
  assign read_live   = epoch ? read_half_b : read_half_a;
  assign read_shadow = epoch ? read_half_a : read_half_b;
  assign new_shadow  = copy ? read_live : (read_shadow | set_mask) & ~clear_mask;

  // The write data register also holds the BIST pattern, and zeros during
  // reset for the clearing that follows it.
  always_ff @(posedge clk) begin
    if (fill_load) begin
      write_half_a <= {RULES{fill_value}};
      write_half_b <= {RULES{fill_value}};
    end else if (read_issued) begin
      write_half_a <= epoch ? new_shadow : read_half_a;
      write_half_b <= epoch ? read_half_b : new_shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Live-half read register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read_enable) begin
      live_word <= read_live;
    end
  end

  // --------------------------------------------------------------------------
  // Signature
  // --------------------------------------------------------------------------
  logic [TABLE_WIDTH-1:0] signature;

  acl_misr #(
    .WIDTH      (TABLE_WIDTH),
    .POLYNOMIAL (MISR_POLYNOMIAL)
  ) u_misr (
    .clk       (clk),
    .clear     (misr_clear),
    .shift     (misr_shift),
    .data      (sram_read_data),
    .signature (signature)
  );

  assign mismatch = signature != BIST_SIGNATURE;

endmodule
