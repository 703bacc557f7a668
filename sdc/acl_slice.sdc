# ============================================================================
# acl_slice.sdc
# Slice constraints for the flow and every mode
# ============================================================================

# A mode file sets sdc_mode and its case analysis, then sources this file.
# Read alone, as the flow reads it, scan_en and test_mode stay free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set test_clocks [expr {$sdc_mode in {shift capture}}]

# ============================================================================
# Clock
# ============================================================================
# The clock mux at the top passes clk, or the slice's own shift phase while
# test_mode is high.
if {$test_clocks} {
  create_clock -name clk -period 10000 [get_ports clk]
  set_clock_uncertainty -setup 75 [get_clocks clk]
  set_clock_uncertainty -hold  10 [get_clocks clk]
} else {
  # 1.1 GHz, whose half period is a whole picosecond for the testbench
  set clk_period 908
  create_clock -name clk -period $clk_period [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  # The flow repairs shift hold in the same run, so it takes the shift
  # clock's 10 ps hold margin in place of 8 ps.
  set_clock_uncertainty -hold [expr {$sdc_mode eq "flow" ? 10 : 8}] [get_clocks clk]
}

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The table SRAMs have a typical view only, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Lookup, update and BIST ports
# ============================================================================
# Clock to output and a buffered 60 um wire to the top's partner register
# take 110 to 140 ps at SS (SDFHx1 and INVx2), and the rest is left for
# skew between the trees.
set port_delay 200

# In shift and capture the top runs on shift_clk0, which rises up to 7.5 ns
# before or after this slice's phase.
if {$test_clocks} {
  set port_delay [expr {7500 + 200}]
}

set data_inputs  [get_ports {key_* upd_valid upd_op* upd_bit* upd_lo* upd_hi* bist_start}]
set data_outputs [get_ports {upd_busy upd_done res_* bist_done bist_fail*}]

set_input_delay  {*}$outside -max $port_delay $data_inputs
set_input_delay  {*}$outside -min 0           $data_inputs
set_output_delay {*}$outside -max $port_delay $data_outputs
set_output_delay {*}$outside -min 0           $data_outputs

# ============================================================================
# Reset and scan enable
# ============================================================================
# With test_mode low rst_n comes from a top register beside the port, and
# the flow times scan_en and test_mode the same way.
set control_delay $port_delay

# In shift and capture rst_n and scan_en come from the top's pins, timed
# against scan_clk 1.0 ns into the 2.5 ns before this slice's edge, and the
# top's tree to the slice pin is given 0.5 ns.
if {$test_clocks} {
  set control_delay [expr {10000 - 2500 + 1000 + 500}]
}

set controls [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max $control_delay $controls
set_input_delay {*}$outside -min 0              $controls

# ============================================================================
# Scan chains
# ============================================================================
# The top gives its scan pins 40% of the chain's clock period, and 200 ps
# are allowed for the wire from the south edge to the slice pin.
set chain_delay [expr {$test_clocks ? 4000 + 200 : int(0.4 * $clk_period) + 200}]

set_input_delay  {*}$outside -max $chain_delay [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $chain_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
