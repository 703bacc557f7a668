// ============================================================================
// acl_slice.f
// Sources of the slice, in compile order
// ============================================================================
../common/acl_pkg.sv
acl_bist_pkg.sv
acl_table_sram.sv
acl_misr.sv
acl_table_channel.sv
acl_update_engine.sv
acl_bist_controller.sv
acl_and_tree.sv
acl_priority_encoder.sv
acl_slice.sv
