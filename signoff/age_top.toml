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

# scan ports, functional mode: the tester holds them still, on the link budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# scan shift: 2 ns of the 10 ns cycle outside
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# clocks and the asynchronous link reset: driver only
[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_link_n"
driver = "BUFx4_ASAP7_75t_R"

# functional ports keep their budgets in the shift mode
[[timing.port]]
name      = "link*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "so*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ft_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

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
