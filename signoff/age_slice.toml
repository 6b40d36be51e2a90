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

# port budgets, derived from the top (design specification, section 5.2)
[[timing.port]]
name      = "link_*"
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
input_ns  = [-0.010, 0.130]
output_ns = [-0.040, 0.130]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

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
