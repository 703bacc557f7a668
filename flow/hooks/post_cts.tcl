# ============================================================================
# post_cts.tcl
# Constraints on the built tree, timing repair
# ============================================================================

unset_clock_latency $::sram_clock_pins

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_clock_report $::env(REPORTS_DIR)/sram_clocks_tree.txt
source $::env(PROJECT)/flow/sram_clocks.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
