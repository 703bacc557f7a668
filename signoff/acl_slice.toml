# ============================================================================
# acl_slice.toml
# Sign-off configuration of the slice
# ============================================================================

include = "signoff/acl_slice.limits.toml"
design  = "designs/acl_slice.json"

# The slice's build folder. A metal-only ECO at the top signs off the
# release's own slice with -D slice_build=<release build>/acl_slice.
[vars]
slice_build = "build/acl_slice"

[files]
synth = "$slice_build/synth/acl_slice.v"
def   = "$slice_build/orfs/results/asap7/acl_slice/base/6_final.def"
gds   = "$slice_build/orfs/results/asap7/acl_slice/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["sdc/acl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/acl_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/acl_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/acl_slice_mbist.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The slice's own budgets, derived in its constraints from the partner
# registers at the top. The specification's limits hold none for the slice.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.563]
output_ns = [0.0, 0.563]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["rst_n", "scan_en", "test_mode"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 9.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ============================================================================
# Macros
# ============================================================================
# The tables' specified power at the workload's access rate stays under
# their Liberty power, so no [power] macro_mw is set (make sram-power).
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The top's SRAMs, which the testbench builds around the slice
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the port belongs to the slice interface, but the clock mux and the reset bypass that test mode switches sit at the top, so nothing in the slice reads it"
