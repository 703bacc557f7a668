# ============================================================================
# acl_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/acl_top.limits.toml", "signoff/acl_top.common.toml"]
design  = "designs/acl_top.json"

# The slice's abstract and timing views, as its flow writes them
[vars]
sdc_dir      = "sdc"
slice_build  = "build/acl_slice"
slice_views  = "build/acl_slice/abstract"
slice_report = "build/signoff/acl_slice/report.json"

[files]
synth = "build/acl_top/synth/acl_top.v"
def   = "build/acl_top/orfs/results/asap7/acl_top/base/6_final.def"
gds   = "build/acl_top/orfs/results/asap7/acl_top/base/6_final.gds"
