# ============================================================================
# acl_top.sdc
# Top-level constraints for the flow and every mode
# ============================================================================

# A mode file sets sdc_mode and its case analysis, then sources this file.
# Read alone, as the flow reads it, scan_en and test_mode stay free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Core clock
# ============================================================================
# 1.1 GHz, whose half period is a whole picosecond for the testbench
set clk_period 908
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Scan clock and shift phases
# ============================================================================
create_clock -name scan_clk -period 2500 [get_ports scan_clk]

# The divider gives four phases of scan_clk divided by 4, each rising one
# scan_clk period after the one before, shift_clk0 first.
set divider_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
foreach phase {0 1 2 3} {
  # Shift phase on the divider's output buffer
  create_generated_clock -name shift_clk$phase -source [get_ports scan_clk] \
    -edges [lindex $divider_edges $phase] [get_pins u_shift_divider/u_buffer$phase/Y]
}

set_clock_uncertainty -setup 75 [get_clocks {scan_clk shift_clk*}]
set_clock_uncertainty -hold  10 [get_clocks {scan_clk shift_clk*}]

# ============================================================================
# Test clock
# ============================================================================
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks tck]
set_clock_uncertainty -hold  10 [get_clocks tck]

# ============================================================================
# Clock muxes
# ============================================================================
# Each domain's mux passes clk with test_mode low and its shift phase with
# test_mode high. The top and slice 0 take shift_clk0.
set clock_muxes {
  top    u_clock_mux_top    0
  slice0 u_clock_mux_slice0 0
  slice1 u_clock_mux_slice1 1
  slice2 u_clock_mux_slice2 2
  slice3 u_clock_mux_slice3 3
}
set core_clocks [get_clocks clk]
set shift_clocks [get_clocks {scan_clk shift_clk*}]

# With test_mode free both clocks pass every mux. They get a clock each on
# the mux output only once the tree is built, because two clocks on one pin
# stop the tree builder. Each sign-off mode fixes test_mode and needs none.
if {$sdc_mode eq "flow" && $tree_built} {
  foreach {domain mux phase} $clock_muxes {
    set gate [get_pins $mux/u_gate/Y]
    # clk through the mux of this domain
    create_generated_clock -name clk_$domain -source [get_ports clk] -master_clock clk \
      -combinational -add $gate
    # Shift phase through the mux of this domain
    create_generated_clock -name shift_$domain -source [get_pins u_shift_divider/u_buffer$phase/Y] \
      -master_clock shift_clk$phase -combinational -add $gate
    set_clock_uncertainty -setup 30 [get_clocks clk_$domain]
    set_clock_uncertainty -hold  8  [get_clocks clk_$domain]
    set_clock_uncertainty -setup 75 [get_clocks shift_$domain]
    set_clock_uncertainty -hold  10 [get_clocks shift_$domain]
    set core_clocks [concat $core_clocks [get_clocks clk_$domain]]
    set shift_clocks [concat $shift_clocks [get_clocks shift_$domain]]
  }
}

# The muxes pass one family of clocks or the other, never both, so the flow
# does not time clk against the scan clocks.
if {$sdc_mode eq "flow"} {
  # Core and scan clocks meet only at the clock muxes
  set_clock_groups -logically_exclusive -group $core_clocks -group $shift_clocks
}

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The action and descriptor SRAMs have a typical view only, so their delays
# take 10%. The table SRAMs sit inside the slice's own view.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# After the tree the flow's registers take the generated clocks of their
# domain's mux, so the budgets count from those. The helper is wrapped again
# at each reading, since the file is read once per stage.
if {$sdc_mode eq "flow" && $tree_built} {
  if {[info commands at_mean_arrival_of_source] ne ""} {
    rename at_mean_arrival_of_source ""
  }
  rename at_mean_arrival at_mean_arrival_of_source
  proc at_mean_arrival {clock} {
    set domain [string map {clk clk_top shift_clk0 shift_top} $clock]
    if {$clock ni {clk shift_clk0}} {
      set domain $clock
    }
    return [at_mean_arrival_of_source $domain]
  }
}

# ============================================================================
# Ingress and result streams
# ============================================================================
# clk drives the logic in func and mbist, the shift phases in shift and
# capture, and the flow times both.
set core_timed   [expr {$sdc_mode ni {shift capture}}]
set shift_timed  [expr {$sdc_mode ni {func mbist}}]
set stream_shift [expr {$sdc_mode in {shift capture}}]

# The flow picks each budget's reference register on the wires it
# estimates, and the routed reference has been seen to arrive up to 15 ps
# later, which took 15 ps of hold from the input paths. The flow alone
# therefore holds inputs from 15 ps before the mean arrival.
set input_hold [expr {$sdc_mode eq "flow" ? -15 : 0}]

set stream_inputs  [get_ports {in_valid in_data* out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_kind* out_status* out_tag* out_hit out_index* out_action*}]

if {$core_timed} {
  set outside [at_mean_arrival clk]
  set_input_delay  {*}$outside -max 450 $stream_inputs
  set_input_delay  {*}$outside -min $input_hold $stream_inputs
  set_output_delay {*}$outside -max 500 $stream_outputs
  set_output_delay {*}$outside -min 0   $stream_outputs
}

# With test_mode high the top's own logic runs on shift_clk0. The flow
# times the streams against clk alone. With both corners in its session,
# shift_clk0 took the slow latency up to its divider at FF, and hold repair
# put 370 ps of hold cells on each key bit into the ingress register, where
# the shift mode at FF alone has 83 ps to spare and function mode at SS
# then had 28 ps of setup left (run R26). The hold ECO stage times the shift
# paths at FF alone.
if {$stream_shift} {
  set add [expr {$sdc_mode eq "flow" ? "-add_delay" : ""}]
  set outside [at_mean_arrival shift_clk0]
  set_input_delay  {*}$outside -max 4000 {*}$add $stream_inputs
  set_input_delay  {*}$outside -min $input_hold {*}$add $stream_inputs
  set_output_delay {*}$outside -max 4000 {*}$add $stream_outputs
  set_output_delay {*}$outside -min 0    {*}$add $stream_outputs
}

# ============================================================================
# Resets
# ============================================================================
# With test_mode low rst_n is asynchronous and enters through the reset
# synchronizers. Its wire is bounded and hold is dropped, because the
# synchronizers resolve the release.
#
# The bound ends at the synchronizers' clear pins. The reset bypasses, which
# rst_n also reaches, pass it only with test_mode high, so their paths end
# at the bypass gate here and are timed in the test modes instead.
if {$sdc_mode in {func mbist}} {
  # Asynchronous reset into the synchronizers
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_reset_sync/stages*/RESETN u_*/u_port_reset_sync/stages*/RESETN}]
  # The synchronizers take the release, so hold is not timed
  set_false_path -hold -from [get_ports rst_n]
}

# The flow times rst_n against scan_clk below, where its input delay of
# 1000 ps also counts into a set_max_delay. The bound of func and mbist is
# given here on top of that delay, 1,908 ps, so that hold repair on the wire
# that the synchronizers share with the slices' rst_n pins keeps to it.
if {$sdc_mode eq "flow"} {
  # Asynchronous reset into the synchronizers, after the shift input delay
  set_max_delay [expr {1000 + $clk_period}] -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_reset_sync/stages*/RESETN u_*/u_port_reset_sync/stages*/RESETN}]
}

# With test_mode high rst_n bypasses the synchronizers and reaches every
# register of all four phases, so it is timed against scan_clk. The flow
# times it the same way, so that hold repair sees the paths into the
# registers and the slices' rst_n pins. A set_max_delay would count this
# input delay as well, so the flow leaves the bound of func and mbist to
# those modes.
if {$shift_timed} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 1000 [get_ports rst_n]
  set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

  # With test_mode high the bypass passes rst_n and blocks the stages, and
  # the stages are not scanned, so nothing reads them. Removal at their
  # clear pins is not timed.
  set_false_path -hold -from [get_ports rst_n] \
    -to [get_pins {u_reset_sync/stages*/RESETN u_*/u_port_reset_sync/stages*/RESETN}]
}

# rst_n reaches in_ready and out_valid through the reset gating alone. The
# tester strobes them 4.0 ns ahead of each shift_clk0 edge and reads an
# rst_n change made after one strobe at the next, one shift_clk0 period on.
# The testbench fails any test-mode read of either output made less than one
# shift_clk0 period after rst_n moved. A set_max_delay would count both port
# delays, which together exceed the specification's 1.0 ns bound.
if {$shift_timed} {
  # Reset gating to the stream handshake, one shift_clk0 period
  set_multicycle_path -setup -end 2 -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
  # The tester moves rst_n itself and never strobes across its own change
  set_false_path -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
}

# trst_n clears the TAP at once and reaches the core through its own
# synchronizer, in every mode, so its wire is bounded as well
set_max_delay $clk_period -ignore_clock_latency -from [get_ports trst_n]
# The TAP and the synchronizer take the release, so hold is not timed
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Scan control
# ============================================================================
# scan_en reaches all four phases, so it is timed against scan_clk, not
# against one shift phase.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_en test_mode}]

if {$sdc_mode eq "flow"} {
  # test_mode changes only while the clocks are stopped, and every sign-off
  # mode holds it by case analysis
  set_false_path -from [get_ports test_mode]
}

# ============================================================================
# Scan chains
# ============================================================================
# The slices' chains come first, eight a slice, and the top's own nine
# chains on shift_clk0 follow. The count must match the ports, or the last
# chains would keep only the delays of an earlier reading of this file.
set slice_chains 8
set top_chains   9
set chain_count  [expr {4 * $slice_chains + $top_chains}]
if {[llength [get_ports scan_in*]] != $chain_count} {
  error "acl_top.sdc: $chain_count scan chains expected, [llength [get_ports scan_in*]] scan_in ports found"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set phase [expr {$chain < 4 * $slice_chains ? $chain / $slice_chains : 0}]
  lappend chain_inputs($phase)  [get_ports "scan_in\[$chain\]"]
  lappend chain_outputs($phase) [get_ports "scan_out\[$chain\]"]
}

# With test_mode high each chain shifts on its own phase.
if {$shift_timed} {
  foreach phase {0 1 2 3} {
    set outside [at_mean_arrival shift_clk$phase]
    set_input_delay  {*}$outside -max 4000 $chain_inputs($phase)
    set_input_delay  {*}$outside -min $input_hold $chain_inputs($phase)
    set_output_delay {*}$outside -max 4000 $chain_outputs($phase)
    set_output_delay {*}$outside -min 0    $chain_outputs($phase)
  }
}

# With test_mode low the chains' registers run on clk and the shift phases
# stop at the muxes, so the scan ports are timed against clk at 40% of its
# period, 363 ps. A stopped phase reaches no register to count from, and its paths
# into clk would need an exception.
if {$core_timed} {
  set add [expr {$sdc_mode eq "flow" ? "-add_delay" : ""}]
  set outside [at_mean_arrival clk]
  set scan_budget [expr {int(0.4 * $clk_period)}]
  set_input_delay  {*}$outside -max $scan_budget {*}$add [get_ports scan_in*]
  set_input_delay  {*}$outside -min $input_hold {*}$add [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_budget {*}$add [get_ports scan_out*]
  set_output_delay {*}$outside -min 0   {*}$add [get_ports scan_out*]

  # With test_mode low, scan_en is held low, so the scan inputs reach only
  # the SI pins of scan flops, which the scan mux ignores, and their setup
  # check against clk is false. The flow reads it too, so that hold repair
  # for the shift phases is not held back by this setup check. The routed
  # netlist is proved equal to the RTL with scan_en low, and no RTL register
  # reads scan_in. The hold check stays.
  set_false_path -setup -from [get_ports scan_in*] -to $core_clocks
}

# ============================================================================
# TAP
# ============================================================================
set outside [at_mean_arrival tck]
set_input_delay  {*}$outside -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$outside -min $input_hold [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8000 [get_ports tdo]
set_output_delay {*}$outside -min 0    [get_ports tdo]

# ============================================================================
# Crossings with tck
# ============================================================================
# The BIST start toggle enters the core domain through a synchronizer, and
# done and the fail bits return through one, so each wire is bounded to one
# core period and hold is not timed. The core domain is clk with test_mode
# low and the shift phases with test_mode high.
set core_domain {}
if {$core_timed} {
  set core_domain $core_clocks
}
if {$shift_timed} {
  set core_domain [concat $core_domain [get_clocks shift_*]]
}

# TAP to core, into the start synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to $core_domain
# BIST done and fail bits, into the TAP
set_max_delay $clk_period -ignore_clock_latency -from $core_domain -to [get_clocks tck]
# Both directions end on synchronizers, so hold is not timed
set_false_path -hold -from [get_clocks tck] -to $core_domain
# As above, core to TAP
set_false_path -hold -from $core_domain -to [get_clocks tck]
