# ============================================================================
# stage_parasitics.tcl
# Parasitics that suit the stage being timed
# ============================================================================

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT)/$::env(STAGE).spef
    read_spef $::env(OUT)/$::env(STAGE).spef
  }
  default {
    utl::error FLW 902 "unknown parasitics $parasitics"
  }
}
