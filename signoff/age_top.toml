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

# register-port inputs that no register reads
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HTRANS bit 0 only tells BUSY from IDLE and SEQ from NONSEQ, which the port treats alike; the write-data bits are reserved in every register of the map and are ignored on writes"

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

# Scan inputs in the functional mode. With no setup check there (the scan
# enable is held at 0, so no scan input is selected), the sign-off takes
# them as asynchronous; the tester holds them still in that mode.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "the tester holds the scan inputs still outside the shift mode, and with scan_en at 0 no slice flop takes its scan input"

# register port, clk_fab to clk_link
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_toggle"]
reason = "the request toggle enters clk_link through the two-stage u_regs.u_sync_req"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "held in clk_fab from the toggle until the acknowledge, and read in clk_link only once req_seen, behind u_regs.u_sync_req, differs from ack_toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["ahb_hresetn"]
to     = ["u_reset.u_sync_ahb.*"]
reason = "the fabric bus reset enters clk_link through the two-stage u_reset.u_sync_ahb"

[[crossing]]
scheme = "other"
from   = ["ahb_hresetn"]
reason = "in clk_fab the bus reset is a synchronous input of the register port, released on a clk_fab edge and timed with the bus's 1.0 ns input delay; only its path into clk_link crosses"

# register port, clk_link to clk_fab
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_toggle", "u_regs.link_ready", "u_seq.busy"]
reason = "the acknowledge toggle and the link-ready and busy levels enter clk_fab through the two-stage u_ahb.u_sync_ack, u_sync_ready and u_sync_busy"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata"]
reason = "held in clk_link until the next request, and copied to ahb_hrdata only once ack_seen, behind u_ahb.u_sync_ack, equals req_toggle"

# supply feeds: a staggered bump pattern on the M9 straps, VDD and VSS
# alternating at a 51.84 um pitch in rows 51.84 um apart, odd rows moved
# 17.28 um east; each bump lands on its strap at three points over 14.4 um
[power]
sources.VDD = [
    ["M9", 25.920, 31.680], ["M9", 25.920, 38.880], ["M9", 25.920, 46.080], ["M9", 129.600, 31.680],
    ["M9", 129.600, 38.880], ["M9", 129.600, 46.080], ["M9", 233.280, 31.680], ["M9", 233.280, 38.880],
    ["M9", 233.280, 46.080], ["M9", 336.960, 31.680], ["M9", 336.960, 38.880], ["M9", 336.960, 46.080],
    ["M9", 440.640, 31.680], ["M9", 440.640, 38.880], ["M9", 440.640, 46.080], ["M9", 60.480, 83.520],
    ["M9", 60.480, 90.720], ["M9", 60.480, 97.920], ["M9", 164.160, 83.520], ["M9", 164.160, 90.720],
    ["M9", 164.160, 97.920], ["M9", 267.840, 83.520], ["M9", 267.840, 90.720], ["M9", 267.840, 97.920],
    ["M9", 371.520, 83.520], ["M9", 371.520, 90.720], ["M9", 371.520, 97.920], ["M9", 475.200, 83.520],
    ["M9", 475.200, 90.720], ["M9", 475.200, 97.920], ["M9", 25.920, 135.360], ["M9", 25.920, 142.560],
    ["M9", 25.920, 149.760], ["M9", 129.600, 135.360], ["M9", 129.600, 142.560], ["M9", 129.600, 149.760],
    ["M9", 233.280, 135.360], ["M9", 233.280, 142.560], ["M9", 233.280, 149.760], ["M9", 336.960, 135.360],
    ["M9", 336.960, 142.560], ["M9", 336.960, 149.760], ["M9", 440.640, 135.360], ["M9", 440.640, 142.560],
    ["M9", 440.640, 149.760], ["M9", 60.480, 187.200], ["M9", 60.480, 194.400], ["M9", 60.480, 201.600],
    ["M9", 164.160, 187.200], ["M9", 164.160, 194.400], ["M9", 164.160, 201.600], ["M9", 267.840, 187.200],
    ["M9", 267.840, 194.400], ["M9", 267.840, 201.600], ["M9", 371.520, 187.200], ["M9", 371.520, 194.400],
    ["M9", 371.520, 201.600], ["M9", 475.200, 187.200], ["M9", 475.200, 194.400], ["M9", 475.200, 201.600],
    ["M9", 25.920, 239.040], ["M9", 25.920, 246.240], ["M9", 25.920, 253.440], ["M9", 129.600, 239.040],
    ["M9", 129.600, 246.240], ["M9", 129.600, 253.440], ["M9", 233.280, 239.040], ["M9", 233.280, 246.240],
    ["M9", 233.280, 253.440], ["M9", 336.960, 239.040], ["M9", 336.960, 246.240], ["M9", 336.960, 253.440],
    ["M9", 440.640, 239.040], ["M9", 440.640, 246.240], ["M9", 440.640, 253.440], ["M9", 60.480, 290.880],
    ["M9", 60.480, 298.080], ["M9", 60.480, 305.280], ["M9", 164.160, 290.880], ["M9", 164.160, 298.080],
    ["M9", 164.160, 305.280], ["M9", 267.840, 290.880], ["M9", 267.840, 298.080], ["M9", 267.840, 305.280],
    ["M9", 371.520, 290.880], ["M9", 371.520, 298.080], ["M9", 371.520, 305.280], ["M9", 475.200, 290.880],
    ["M9", 475.200, 298.080], ["M9", 475.200, 305.280], ["M9", 25.920, 342.720], ["M9", 25.920, 349.920],
    ["M9", 25.920, 357.120], ["M9", 129.600, 342.720], ["M9", 129.600, 349.920], ["M9", 129.600, 357.120],
    ["M9", 233.280, 342.720], ["M9", 233.280, 349.920], ["M9", 233.280, 357.120], ["M9", 336.960, 342.720],
    ["M9", 336.960, 349.920], ["M9", 336.960, 357.120], ["M9", 440.640, 342.720], ["M9", 440.640, 349.920],
    ["M9", 440.640, 357.120], ["M9", 60.480, 394.560], ["M9", 60.480, 401.760], ["M9", 60.480, 408.960],
    ["M9", 164.160, 394.560], ["M9", 164.160, 401.760], ["M9", 164.160, 408.960], ["M9", 267.840, 394.560],
    ["M9", 267.840, 401.760], ["M9", 267.840, 408.960], ["M9", 371.520, 394.560], ["M9", 371.520, 401.760],
    ["M9", 371.520, 408.960], ["M9", 475.200, 394.560], ["M9", 475.200, 401.760], ["M9", 475.200, 408.960],
    ["M9", 25.920, 446.400], ["M9", 25.920, 453.600], ["M9", 25.920, 460.800], ["M9", 129.600, 446.400],
    ["M9", 129.600, 453.600], ["M9", 129.600, 460.800], ["M9", 233.280, 446.400], ["M9", 233.280, 453.600],
    ["M9", 233.280, 460.800], ["M9", 336.960, 446.400], ["M9", 336.960, 453.600], ["M9", 336.960, 460.800],
    ["M9", 440.640, 446.400], ["M9", 440.640, 453.600], ["M9", 440.640, 460.800], ["M9", 60.480, 498.240],
    ["M9", 60.480, 505.440], ["M9", 60.480, 512.640], ["M9", 164.160, 498.240], ["M9", 164.160, 505.440],
    ["M9", 164.160, 512.640], ["M9", 267.840, 498.240], ["M9", 267.840, 505.440], ["M9", 267.840, 512.640],
    ["M9", 371.520, 498.240], ["M9", 371.520, 505.440], ["M9", 371.520, 512.640], ["M9", 475.200, 498.240],
    ["M9", 475.200, 505.440], ["M9", 475.200, 512.640],
]
sources.VSS = [
    ["M9", 77.760, 31.680], ["M9", 77.760, 38.880], ["M9", 77.760, 46.080], ["M9", 181.440, 31.680],
    ["M9", 181.440, 38.880], ["M9", 181.440, 46.080], ["M9", 285.120, 31.680], ["M9", 285.120, 38.880],
    ["M9", 285.120, 46.080], ["M9", 388.800, 31.680], ["M9", 388.800, 38.880], ["M9", 388.800, 46.080],
    ["M9", 8.640, 83.520], ["M9", 8.640, 90.720], ["M9", 8.640, 97.920], ["M9", 112.320, 83.520],
    ["M9", 112.320, 90.720], ["M9", 112.320, 97.920], ["M9", 216.000, 83.520], ["M9", 216.000, 90.720],
    ["M9", 216.000, 97.920], ["M9", 319.680, 83.520], ["M9", 319.680, 90.720], ["M9", 319.680, 97.920],
    ["M9", 423.360, 83.520], ["M9", 423.360, 90.720], ["M9", 423.360, 97.920], ["M9", 77.760, 135.360],
    ["M9", 77.760, 142.560], ["M9", 77.760, 149.760], ["M9", 181.440, 135.360], ["M9", 181.440, 142.560],
    ["M9", 181.440, 149.760], ["M9", 285.120, 135.360], ["M9", 285.120, 142.560], ["M9", 285.120, 149.760],
    ["M9", 388.800, 135.360], ["M9", 388.800, 142.560], ["M9", 388.800, 149.760], ["M9", 8.640, 187.200],
    ["M9", 8.640, 194.400], ["M9", 8.640, 201.600], ["M9", 112.320, 187.200], ["M9", 112.320, 194.400],
    ["M9", 112.320, 201.600], ["M9", 216.000, 187.200], ["M9", 216.000, 194.400], ["M9", 216.000, 201.600],
    ["M9", 319.680, 187.200], ["M9", 319.680, 194.400], ["M9", 319.680, 201.600], ["M9", 423.360, 187.200],
    ["M9", 423.360, 194.400], ["M9", 423.360, 201.600], ["M9", 77.760, 239.040], ["M9", 77.760, 246.240],
    ["M9", 77.760, 253.440], ["M9", 181.440, 239.040], ["M9", 181.440, 246.240], ["M9", 181.440, 253.440],
    ["M9", 285.120, 239.040], ["M9", 285.120, 246.240], ["M9", 285.120, 253.440], ["M9", 388.800, 239.040],
    ["M9", 388.800, 246.240], ["M9", 388.800, 253.440], ["M9", 8.640, 290.880], ["M9", 8.640, 298.080],
    ["M9", 8.640, 305.280], ["M9", 112.320, 290.880], ["M9", 112.320, 298.080], ["M9", 112.320, 305.280],
    ["M9", 216.000, 290.880], ["M9", 216.000, 298.080], ["M9", 216.000, 305.280], ["M9", 319.680, 290.880],
    ["M9", 319.680, 298.080], ["M9", 319.680, 305.280], ["M9", 423.360, 290.880], ["M9", 423.360, 298.080],
    ["M9", 423.360, 305.280], ["M9", 77.760, 342.720], ["M9", 77.760, 349.920], ["M9", 77.760, 357.120],
    ["M9", 181.440, 342.720], ["M9", 181.440, 349.920], ["M9", 181.440, 357.120], ["M9", 285.120, 342.720],
    ["M9", 285.120, 349.920], ["M9", 285.120, 357.120], ["M9", 388.800, 342.720], ["M9", 388.800, 349.920],
    ["M9", 388.800, 357.120], ["M9", 8.640, 394.560], ["M9", 8.640, 401.760], ["M9", 8.640, 408.960],
    ["M9", 112.320, 394.560], ["M9", 112.320, 401.760], ["M9", 112.320, 408.960], ["M9", 216.000, 394.560],
    ["M9", 216.000, 401.760], ["M9", 216.000, 408.960], ["M9", 319.680, 394.560], ["M9", 319.680, 401.760],
    ["M9", 319.680, 408.960], ["M9", 423.360, 394.560], ["M9", 423.360, 401.760], ["M9", 423.360, 408.960],
    ["M9", 77.760, 446.400], ["M9", 77.760, 453.600], ["M9", 77.760, 460.800], ["M9", 181.440, 446.400],
    ["M9", 181.440, 453.600], ["M9", 181.440, 460.800], ["M9", 285.120, 446.400], ["M9", 285.120, 453.600],
    ["M9", 285.120, 460.800], ["M9", 388.800, 446.400], ["M9", 388.800, 453.600], ["M9", 388.800, 460.800],
    ["M9", 8.640, 498.240], ["M9", 8.640, 505.440], ["M9", 8.640, 512.640], ["M9", 112.320, 498.240],
    ["M9", 112.320, 505.440], ["M9", 112.320, 512.640], ["M9", 216.000, 498.240], ["M9", 216.000, 505.440],
    ["M9", 216.000, 512.640], ["M9", 319.680, 498.240], ["M9", 319.680, 505.440], ["M9", 319.680, 512.640],
    ["M9", 423.360, 498.240], ["M9", 423.360, 505.440], ["M9", 423.360, 512.640],
]
