# ============================================================================
# age_slice.toml : sign-off configuration of the link slice
# ============================================================================
include = "signoff/age_slice.limits.toml"
design  = "designs/age_slice.json"
patience = 3

[files]
synth = "build/age_slice/synth.v"
def   = "build/age_slice/final.def"
gds   = "build/age_slice/final.gds"

# staging SRAM, behavioural model of the project's own
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# modes
[[mode]]
name = "func"
sdc  = ["sdc/age_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/age_slice_shift.sdc"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
