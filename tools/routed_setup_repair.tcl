# ============================================================================
# routed_setup_repair.tcl
# Setup repair of a routed level with the router's own routed-repair command
# ============================================================================

# laypnr's repair_routed_timing sizes and buffers on the extracted wires,
# routes and extracts each round again, and takes back a round that loses.
# Here it repairs setup alone (the hold sessions of flow/hold_eco.tcl follow
# at the fast corner), moves no cell that stands and rebuilds no logic, so
# that every cell that it touches is one that it sized or added.
#   margin  setup slack to aim for, ps
#   rules   extraction rules of the platform
#   seed    detailed routing seed
#   drc     file that detailed routing writes its violations to
proc routed_setup_repair {margin rules seed drc} {
  repair_routed_timing -setup_margin $margin -skip_hold -rounds 3 \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves} \
    -route_args [list -or_seed $seed -droute_end_iter 64 -output_drc $drc]
}
