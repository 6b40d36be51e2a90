# ============================================================================
# age_top.toml : sign-off configuration of the top level
# ============================================================================
include  = "signoff/age_top.limits.toml"
design   = "designs/age_top.json"
patience = 4

[files]
synth = "build/age_top/synth.v"
def   = "build/age_top/final.def"
gds   = "build/age_top/final.gds"

# staging SRAM inside every slice
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# hardened link slice
[[macro]]
name = "age_slice"
lef  = "build/age_slice/views/age_slice.lef"
gds  = "build/age_slice/final.gds"
lib  = { slow = "build/age_slice/views/age_slice_slow.lib", fast = "build/age_slice/views/age_slice_fast.lib", typical = "build/age_slice/views/age_slice_typical.lib" }

# modes
[[mode]]
name = "func"
sdc  = ["sdc/age_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/age_top_shift.sdc"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
modes  = ["func"]
reason = "the link reset is asynchronous and is synchronized into clk_link and clk_fab"
