# ============================================================================
# pre_cts.tcl
# SRAM clock lead asked of the tree builder
# ============================================================================

# The SRAMs are to be clocked SRAM_CLOCK_LEAD ps ahead of their registers.
# The tree builder, as set up in the tool layer, builds a latency set on a
# pin as skew and then removes it, so the negative latency below is the
# lead that it builds. It traces the clock through each SRAM's own clock
# gate and balances the macro pin behind it as a sink, gate delay
# included, so the lead is asked at the macro pin.
set ::sram_clock_pins [get_pins -hierarchical */u_ram/clk]
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $::sram_clock_pins
puts "sram clocks: [llength $::sram_clock_pins] SRAM clock pins asked $::env(SRAM_CLOCK_LEAD) ps ahead"

# The memory clock gates are sized for their macro pins, so the tree
# builder may not resize them.
set memory_gates [get_cells -hierarchical */u_clock_gate]
set_dont_touch $memory_gates
puts "sram clocks: [llength $memory_gates] memory clock gates held at their size"
