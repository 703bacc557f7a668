# ============================================================================
# save_image.tcl
# Layout picture of one placed level
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
# Supply straps and rails would hide the cells, so no wiring is drawn and
# the cells show as a density map.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
