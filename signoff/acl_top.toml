# ============================================================================
# acl_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/acl_top.limits.toml"
design  = "designs/acl_top.json"

# The slice's abstract and timing views, as its flow writes them
[vars]
slice_views = "build/acl_slice/abstract"

[files]
synth = "build/acl_top/synth/acl_top.v"
def   = "build/acl_top/orfs/results/asap7/acl_top/base/6_final.def"
gds   = "build/acl_top/orfs/results/asap7/acl_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["sdc/acl_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/acl_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/acl_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/acl_top_mbist.sdc"]

# ============================================================================
# Macros
# ============================================================================
# The table SRAM, placed inside the slice
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "acl_slice"
lef  = "$slice_views/acl_slice.lef"
gds  = "build/acl_slice/orfs/results/asap7/acl_slice/base/6_final.gds"
lib  = { slow = "$slice_views/acl_slice_slow.lib", typical = "$slice_views/acl_slice_typical.lib", fast = "$slice_views/acl_slice_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous pin, asserted at once and released into clk through u_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_trst_sync*"]
modes  = ["func", "mbist"]
reason = "asynchronous pin, released into clk through u_trst_sync"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap*"]
reason = "IEEE 1149.1 clears the TAP asynchronously, and tck is held still while trst_n rises, so the release meets no tck edge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "with test_mode high both resets bypass their synchronizers so that the tester controls them, and rst_n is timed against scan_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap*bist_toggle*"]
reason = "BIST start is a toggle in tck, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_control*bist_done*"]
reason = "BIST done is a level in clk, taken into tck by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_slice_port*test_fail*"]
reason = "the slices hold their fail bits once BIST is done, and tck copies them on the rising edge of the synchronized done"
