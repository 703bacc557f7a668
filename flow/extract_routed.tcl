# ============================================================================
# extract_routed.tcl
# Extracted wires of a routed level from its DEF
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so every via would
# be extracted as a short. Each cut layer takes the kit's via resistance
# from the platform's wire values, which are in kilohms.
set wire_values [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $wire_values]
close $wire_values
set vias [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
if {[llength $vias] == 0} {
  error "extract_routed.tcl: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# The ASAP7 rules hold one model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
