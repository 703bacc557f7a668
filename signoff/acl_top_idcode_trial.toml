# ============================================================================
# acl_top_idcode_trial.toml
# Sign-off configuration of the top's IDCODE trial ECO
# ============================================================================

include = ["signoff/acl_top.limits.toml", "signoff/acl_top.common.toml"]
design  = "build/eco/idcode_trial/acl_top.json"

# The release's own slice, signed off into its build's signoff folder, and
# the patched copy's constraints. The ECO stage links the release's build
# folder into its own.
[vars]
eco         = "build/eco/idcode_trial"
release     = "$eco/release"
sdc_dir     = "$eco/src/sdc"
slice_build = "$release/acl_slice"
slice_views = "$release/acl_slice/abstract"
slice_report = "$release/signoff/acl_slice/report.json"

[files]
synth = "$eco/synth/acl_top.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# Sign-off holds the listed layers unchanged. The router may rewire M2 to
# M7, and its vias to the pins reach M1, so the layers above M7 are held.
[frozen]
start  = "$release/acl_top/orfs/results/asap7/acl_top/base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only ECO on a release: the cells, their places, the pins and the outline stay as released, and only signal wires on M1 to M7 change"

# ============================================================================
# ECO targets
# ============================================================================
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
