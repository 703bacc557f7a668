# ============================================================================
# save_image.tcl
# Layout picture of one routed level
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The cells show by their own M1 shapes. Routing above M1, the supply rails
# and fill are left out, because they would cover the cells.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 1} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
foreach hidden {Nets/Power Nets/Ground Instances/Physical/Fill\ cell} {
  lappend options -display_option [list $hidden false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
