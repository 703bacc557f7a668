# ============================================================================
# pre_cts.tcl
# Top's memory clock gates for their enable setup, then the common hook
# ============================================================================

# In the slice each memory clock gate drives its macro's clock pin, for
# which the RTL sizes it (specification, section 4.5). At the top the two
# macros' clock pins lie 40 to 200 um from their gates, and the tree
# builder drives each through clock buffers of its own, so the gate's size
# buys no slew at the pin. The gate's enable is then timed against a clock
# that the buffers make early, and the DC gates' enable setup at SS is
# about 50 ps longer than that of the plain gates (107 against 59 ps at
# 40 ps slews in the kit's Liberty). The top's gates become the largest
# plain gate before the tree is built and balanced through it.
set memory_gate_cell ICGx5_ASAP7_75t_R
set swapped 0
foreach gate [get_cells -hierarchical */u_clock_gate] {
  if {![replace_cell $gate $memory_gate_cell]} {
    error "sram clocks: [get_full_name $gate] could not become $memory_gate_cell"
  }
  incr swapped
}
if {$swapped != 2} {
  error "sram clocks: expected the top's 2 memory clock gates, found $swapped"
}
puts "sram clocks: $swapped memory clock gates made $memory_gate_cell"

source $::env(PROJECT)/flow/hooks/pre_cts.tcl
