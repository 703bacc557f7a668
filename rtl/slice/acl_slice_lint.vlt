`verilator_config
// ============================================================================
// acl_slice_lint.vlt
// Lint waivers for the slice
// ============================================================================

// The package holds the constants of the whole block, and the slice uses
// only its sizes.
lint_off -rule UNUSEDPARAM -file "*acl_pkg.sv"
