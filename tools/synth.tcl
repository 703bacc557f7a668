# ============================================================================
# synth.tcl
# Logic synthesis of one level
# ============================================================================

set out $::env(SYNTH_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# The first library sets the units and the flops' Vt; the macros come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Registers stay one to one with the RTL, because the sign-off RTL check
# pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Flat names keep the RTL hierarchy with the divider that the constraints
# and sign-off use for leaf pins (u_shift_divider/u_buffer0/Y).
set_flatten_separator /

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $::env(SYNTH_TOP)]
foreach dir $::env(SYNTH_INCLUDE) {
  lappend read_options -include $dir
}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$::env(SYNTH_TOP).v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
report_checks -path_count 20 -group_path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
