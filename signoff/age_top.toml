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

# supply feeds, written by scripts/bump_sources.py: 16 um bumps in rows
# 34.56 um apart, VDD and VSS alternating every 34.56 um, odd rows moved
# 17.28 um east; each bump feeds the two M9 straps of its rail under it
# at three points over 14.4 um
[power]
sources.VDD = [
    ["M9", 17.280, 5.760], ["M9", 17.280, 12.960], ["M9", 17.280, 20.160], ["M9", 25.920, 5.760],
    ["M9", 25.920, 12.960], ["M9", 25.920, 20.160], ["M9", 86.400, 5.760], ["M9", 86.400, 12.960],
    ["M9", 86.400, 20.160], ["M9", 95.040, 5.760], ["M9", 95.040, 12.960], ["M9", 95.040, 20.160],
    ["M9", 155.520, 5.760], ["M9", 155.520, 12.960], ["M9", 155.520, 20.160], ["M9", 164.160, 5.760],
    ["M9", 164.160, 12.960], ["M9", 164.160, 20.160], ["M9", 224.640, 5.760], ["M9", 224.640, 12.960],
    ["M9", 224.640, 20.160], ["M9", 233.280, 5.760], ["M9", 233.280, 12.960], ["M9", 233.280, 20.160],
    ["M9", 293.760, 5.760], ["M9", 293.760, 12.960], ["M9", 293.760, 20.160], ["M9", 302.400, 5.760],
    ["M9", 302.400, 12.960], ["M9", 302.400, 20.160], ["M9", 362.880, 5.760], ["M9", 362.880, 12.960],
    ["M9", 362.880, 20.160], ["M9", 371.520, 5.760], ["M9", 371.520, 12.960], ["M9", 371.520, 20.160],
    ["M9", 432.000, 5.760], ["M9", 432.000, 12.960], ["M9", 432.000, 20.160], ["M9", 440.640, 5.760],
    ["M9", 440.640, 12.960], ["M9", 440.640, 20.160], ["M9", 501.120, 5.760], ["M9", 501.120, 12.960],
    ["M9", 501.120, 20.160], ["M9", 509.760, 5.760], ["M9", 509.760, 12.960], ["M9", 509.760, 20.160],
    ["M9", 69.120, 40.320], ["M9", 69.120, 47.520], ["M9", 69.120, 54.720], ["M9", 77.760, 40.320],
    ["M9", 77.760, 47.520], ["M9", 77.760, 54.720], ["M9", 138.240, 40.320], ["M9", 138.240, 47.520],
    ["M9", 138.240, 54.720], ["M9", 146.880, 40.320], ["M9", 146.880, 47.520], ["M9", 146.880, 54.720],
    ["M9", 207.360, 40.320], ["M9", 207.360, 47.520], ["M9", 207.360, 54.720], ["M9", 216.000, 40.320],
    ["M9", 216.000, 47.520], ["M9", 216.000, 54.720], ["M9", 276.480, 40.320], ["M9", 276.480, 47.520],
    ["M9", 276.480, 54.720], ["M9", 285.120, 40.320], ["M9", 285.120, 47.520], ["M9", 285.120, 54.720],
    ["M9", 345.600, 40.320], ["M9", 345.600, 47.520], ["M9", 345.600, 54.720], ["M9", 354.240, 40.320],
    ["M9", 354.240, 47.520], ["M9", 354.240, 54.720], ["M9", 414.720, 40.320], ["M9", 414.720, 47.520],
    ["M9", 414.720, 54.720], ["M9", 423.360, 40.320], ["M9", 423.360, 47.520], ["M9", 423.360, 54.720],
    ["M9", 483.840, 40.320], ["M9", 483.840, 47.520], ["M9", 483.840, 54.720], ["M9", 492.480, 40.320],
    ["M9", 492.480, 47.520], ["M9", 492.480, 54.720], ["M9", 17.280, 74.880], ["M9", 17.280, 82.080],
    ["M9", 17.280, 89.280], ["M9", 25.920, 74.880], ["M9", 25.920, 82.080], ["M9", 25.920, 89.280],
    ["M9", 86.400, 74.880], ["M9", 86.400, 82.080], ["M9", 86.400, 89.280], ["M9", 95.040, 74.880],
    ["M9", 95.040, 82.080], ["M9", 95.040, 89.280], ["M9", 155.520, 74.880], ["M9", 155.520, 82.080],
    ["M9", 155.520, 89.280], ["M9", 164.160, 74.880], ["M9", 164.160, 82.080], ["M9", 164.160, 89.280],
    ["M9", 224.640, 74.880], ["M9", 224.640, 82.080], ["M9", 224.640, 89.280], ["M9", 233.280, 74.880],
    ["M9", 233.280, 82.080], ["M9", 233.280, 89.280], ["M9", 293.760, 74.880], ["M9", 293.760, 82.080],
    ["M9", 293.760, 89.280], ["M9", 302.400, 74.880], ["M9", 302.400, 82.080], ["M9", 302.400, 89.280],
    ["M9", 362.880, 74.880], ["M9", 362.880, 82.080], ["M9", 362.880, 89.280], ["M9", 371.520, 74.880],
    ["M9", 371.520, 82.080], ["M9", 371.520, 89.280], ["M9", 432.000, 74.880], ["M9", 432.000, 82.080],
    ["M9", 432.000, 89.280], ["M9", 440.640, 74.880], ["M9", 440.640, 82.080], ["M9", 440.640, 89.280],
    ["M9", 501.120, 74.880], ["M9", 501.120, 82.080], ["M9", 501.120, 89.280], ["M9", 509.760, 74.880],
    ["M9", 509.760, 82.080], ["M9", 509.760, 89.280], ["M9", 69.120, 109.440], ["M9", 69.120, 116.640],
    ["M9", 69.120, 123.840], ["M9", 77.760, 109.440], ["M9", 77.760, 116.640], ["M9", 77.760, 123.840],
    ["M9", 138.240, 109.440], ["M9", 138.240, 116.640], ["M9", 138.240, 123.840], ["M9", 146.880, 109.440],
    ["M9", 146.880, 116.640], ["M9", 146.880, 123.840], ["M9", 207.360, 109.440], ["M9", 207.360, 116.640],
    ["M9", 207.360, 123.840], ["M9", 216.000, 109.440], ["M9", 216.000, 116.640], ["M9", 216.000, 123.840],
    ["M9", 276.480, 109.440], ["M9", 276.480, 116.640], ["M9", 276.480, 123.840], ["M9", 285.120, 109.440],
    ["M9", 285.120, 116.640], ["M9", 285.120, 123.840], ["M9", 345.600, 109.440], ["M9", 345.600, 116.640],
    ["M9", 345.600, 123.840], ["M9", 354.240, 109.440], ["M9", 354.240, 116.640], ["M9", 354.240, 123.840],
    ["M9", 414.720, 109.440], ["M9", 414.720, 116.640], ["M9", 414.720, 123.840], ["M9", 423.360, 109.440],
    ["M9", 423.360, 116.640], ["M9", 423.360, 123.840], ["M9", 483.840, 109.440], ["M9", 483.840, 116.640],
    ["M9", 483.840, 123.840], ["M9", 492.480, 109.440], ["M9", 492.480, 116.640], ["M9", 492.480, 123.840],
    ["M9", 17.280, 144.000], ["M9", 17.280, 151.200], ["M9", 17.280, 158.400], ["M9", 25.920, 144.000],
    ["M9", 25.920, 151.200], ["M9", 25.920, 158.400], ["M9", 86.400, 144.000], ["M9", 86.400, 151.200],
    ["M9", 86.400, 158.400], ["M9", 95.040, 144.000], ["M9", 95.040, 151.200], ["M9", 95.040, 158.400],
    ["M9", 155.520, 144.000], ["M9", 155.520, 151.200], ["M9", 155.520, 158.400], ["M9", 164.160, 144.000],
    ["M9", 164.160, 151.200], ["M9", 164.160, 158.400], ["M9", 224.640, 144.000], ["M9", 224.640, 151.200],
    ["M9", 224.640, 158.400], ["M9", 233.280, 144.000], ["M9", 233.280, 151.200], ["M9", 233.280, 158.400],
    ["M9", 293.760, 144.000], ["M9", 293.760, 151.200], ["M9", 293.760, 158.400], ["M9", 302.400, 144.000],
    ["M9", 302.400, 151.200], ["M9", 302.400, 158.400], ["M9", 362.880, 144.000], ["M9", 362.880, 151.200],
    ["M9", 362.880, 158.400], ["M9", 371.520, 144.000], ["M9", 371.520, 151.200], ["M9", 371.520, 158.400],
    ["M9", 432.000, 144.000], ["M9", 432.000, 151.200], ["M9", 432.000, 158.400], ["M9", 440.640, 144.000],
    ["M9", 440.640, 151.200], ["M9", 440.640, 158.400], ["M9", 501.120, 144.000], ["M9", 501.120, 151.200],
    ["M9", 501.120, 158.400], ["M9", 509.760, 144.000], ["M9", 509.760, 151.200], ["M9", 509.760, 158.400],
    ["M9", 69.120, 178.560], ["M9", 69.120, 185.760], ["M9", 69.120, 192.960], ["M9", 77.760, 178.560],
    ["M9", 77.760, 185.760], ["M9", 77.760, 192.960], ["M9", 138.240, 178.560], ["M9", 138.240, 185.760],
    ["M9", 138.240, 192.960], ["M9", 146.880, 178.560], ["M9", 146.880, 185.760], ["M9", 146.880, 192.960],
    ["M9", 207.360, 178.560], ["M9", 207.360, 185.760], ["M9", 207.360, 192.960], ["M9", 216.000, 178.560],
    ["M9", 216.000, 185.760], ["M9", 216.000, 192.960], ["M9", 276.480, 178.560], ["M9", 276.480, 185.760],
    ["M9", 276.480, 192.960], ["M9", 285.120, 178.560], ["M9", 285.120, 185.760], ["M9", 285.120, 192.960],
    ["M9", 345.600, 178.560], ["M9", 345.600, 185.760], ["M9", 345.600, 192.960], ["M9", 354.240, 178.560],
    ["M9", 354.240, 185.760], ["M9", 354.240, 192.960], ["M9", 414.720, 178.560], ["M9", 414.720, 185.760],
    ["M9", 414.720, 192.960], ["M9", 423.360, 178.560], ["M9", 423.360, 185.760], ["M9", 423.360, 192.960],
    ["M9", 483.840, 178.560], ["M9", 483.840, 185.760], ["M9", 483.840, 192.960], ["M9", 492.480, 178.560],
    ["M9", 492.480, 185.760], ["M9", 492.480, 192.960], ["M9", 17.280, 213.120], ["M9", 17.280, 220.320],
    ["M9", 17.280, 227.520], ["M9", 25.920, 213.120], ["M9", 25.920, 220.320], ["M9", 25.920, 227.520],
    ["M9", 86.400, 213.120], ["M9", 86.400, 220.320], ["M9", 86.400, 227.520], ["M9", 95.040, 213.120],
    ["M9", 95.040, 220.320], ["M9", 95.040, 227.520], ["M9", 155.520, 213.120], ["M9", 155.520, 220.320],
    ["M9", 155.520, 227.520], ["M9", 164.160, 213.120], ["M9", 164.160, 220.320], ["M9", 164.160, 227.520],
    ["M9", 224.640, 213.120], ["M9", 224.640, 220.320], ["M9", 224.640, 227.520], ["M9", 233.280, 213.120],
    ["M9", 233.280, 220.320], ["M9", 233.280, 227.520], ["M9", 293.760, 213.120], ["M9", 293.760, 220.320],
    ["M9", 293.760, 227.520], ["M9", 302.400, 213.120], ["M9", 302.400, 220.320], ["M9", 302.400, 227.520],
    ["M9", 362.880, 213.120], ["M9", 362.880, 220.320], ["M9", 362.880, 227.520], ["M9", 371.520, 213.120],
    ["M9", 371.520, 220.320], ["M9", 371.520, 227.520], ["M9", 432.000, 213.120], ["M9", 432.000, 220.320],
    ["M9", 432.000, 227.520], ["M9", 440.640, 213.120], ["M9", 440.640, 220.320], ["M9", 440.640, 227.520],
    ["M9", 501.120, 213.120], ["M9", 501.120, 220.320], ["M9", 501.120, 227.520], ["M9", 509.760, 213.120],
    ["M9", 509.760, 220.320], ["M9", 509.760, 227.520], ["M9", 69.120, 247.680], ["M9", 69.120, 254.880],
    ["M9", 69.120, 262.080], ["M9", 77.760, 247.680], ["M9", 77.760, 254.880], ["M9", 77.760, 262.080],
    ["M9", 138.240, 247.680], ["M9", 138.240, 254.880], ["M9", 138.240, 262.080], ["M9", 146.880, 247.680],
    ["M9", 146.880, 254.880], ["M9", 146.880, 262.080], ["M9", 207.360, 247.680], ["M9", 207.360, 254.880],
    ["M9", 207.360, 262.080], ["M9", 216.000, 247.680], ["M9", 216.000, 254.880], ["M9", 216.000, 262.080],
    ["M9", 276.480, 247.680], ["M9", 276.480, 254.880], ["M9", 276.480, 262.080], ["M9", 285.120, 247.680],
    ["M9", 285.120, 254.880], ["M9", 285.120, 262.080], ["M9", 345.600, 247.680], ["M9", 345.600, 254.880],
    ["M9", 345.600, 262.080], ["M9", 354.240, 247.680], ["M9", 354.240, 254.880], ["M9", 354.240, 262.080],
    ["M9", 414.720, 247.680], ["M9", 414.720, 254.880], ["M9", 414.720, 262.080], ["M9", 423.360, 247.680],
    ["M9", 423.360, 254.880], ["M9", 423.360, 262.080], ["M9", 483.840, 247.680], ["M9", 483.840, 254.880],
    ["M9", 483.840, 262.080], ["M9", 492.480, 247.680], ["M9", 492.480, 254.880], ["M9", 492.480, 262.080],
    ["M9", 17.280, 282.240], ["M9", 17.280, 289.440], ["M9", 17.280, 296.640], ["M9", 25.920, 282.240],
    ["M9", 25.920, 289.440], ["M9", 25.920, 296.640], ["M9", 86.400, 282.240], ["M9", 86.400, 289.440],
    ["M9", 86.400, 296.640], ["M9", 95.040, 282.240], ["M9", 95.040, 289.440], ["M9", 95.040, 296.640],
    ["M9", 155.520, 282.240], ["M9", 155.520, 289.440], ["M9", 155.520, 296.640], ["M9", 164.160, 282.240],
    ["M9", 164.160, 289.440], ["M9", 164.160, 296.640], ["M9", 224.640, 282.240], ["M9", 224.640, 289.440],
    ["M9", 224.640, 296.640], ["M9", 233.280, 282.240], ["M9", 233.280, 289.440], ["M9", 233.280, 296.640],
    ["M9", 293.760, 282.240], ["M9", 293.760, 289.440], ["M9", 293.760, 296.640], ["M9", 302.400, 282.240],
    ["M9", 302.400, 289.440], ["M9", 302.400, 296.640], ["M9", 362.880, 282.240], ["M9", 362.880, 289.440],
    ["M9", 362.880, 296.640], ["M9", 371.520, 282.240], ["M9", 371.520, 289.440], ["M9", 371.520, 296.640],
    ["M9", 432.000, 282.240], ["M9", 432.000, 289.440], ["M9", 432.000, 296.640], ["M9", 440.640, 282.240],
    ["M9", 440.640, 289.440], ["M9", 440.640, 296.640], ["M9", 501.120, 282.240], ["M9", 501.120, 289.440],
    ["M9", 501.120, 296.640], ["M9", 509.760, 282.240], ["M9", 509.760, 289.440], ["M9", 509.760, 296.640],
    ["M9", 69.120, 316.800], ["M9", 69.120, 324.000], ["M9", 69.120, 331.200], ["M9", 77.760, 316.800],
    ["M9", 77.760, 324.000], ["M9", 77.760, 331.200], ["M9", 138.240, 316.800], ["M9", 138.240, 324.000],
    ["M9", 138.240, 331.200], ["M9", 146.880, 316.800], ["M9", 146.880, 324.000], ["M9", 146.880, 331.200],
    ["M9", 207.360, 316.800], ["M9", 207.360, 324.000], ["M9", 207.360, 331.200], ["M9", 216.000, 316.800],
    ["M9", 216.000, 324.000], ["M9", 216.000, 331.200], ["M9", 276.480, 316.800], ["M9", 276.480, 324.000],
    ["M9", 276.480, 331.200], ["M9", 285.120, 316.800], ["M9", 285.120, 324.000], ["M9", 285.120, 331.200],
    ["M9", 345.600, 316.800], ["M9", 345.600, 324.000], ["M9", 345.600, 331.200], ["M9", 354.240, 316.800],
    ["M9", 354.240, 324.000], ["M9", 354.240, 331.200], ["M9", 414.720, 316.800], ["M9", 414.720, 324.000],
    ["M9", 414.720, 331.200], ["M9", 423.360, 316.800], ["M9", 423.360, 324.000], ["M9", 423.360, 331.200],
    ["M9", 483.840, 316.800], ["M9", 483.840, 324.000], ["M9", 483.840, 331.200], ["M9", 492.480, 316.800],
    ["M9", 492.480, 324.000], ["M9", 492.480, 331.200], ["M9", 17.280, 351.360], ["M9", 17.280, 358.560],
    ["M9", 17.280, 365.760], ["M9", 25.920, 351.360], ["M9", 25.920, 358.560], ["M9", 25.920, 365.760],
    ["M9", 86.400, 351.360], ["M9", 86.400, 358.560], ["M9", 86.400, 365.760], ["M9", 95.040, 351.360],
    ["M9", 95.040, 358.560], ["M9", 95.040, 365.760], ["M9", 155.520, 351.360], ["M9", 155.520, 358.560],
    ["M9", 155.520, 365.760], ["M9", 164.160, 351.360], ["M9", 164.160, 358.560], ["M9", 164.160, 365.760],
    ["M9", 224.640, 351.360], ["M9", 224.640, 358.560], ["M9", 224.640, 365.760], ["M9", 233.280, 351.360],
    ["M9", 233.280, 358.560], ["M9", 233.280, 365.760], ["M9", 293.760, 351.360], ["M9", 293.760, 358.560],
    ["M9", 293.760, 365.760], ["M9", 302.400, 351.360], ["M9", 302.400, 358.560], ["M9", 302.400, 365.760],
    ["M9", 362.880, 351.360], ["M9", 362.880, 358.560], ["M9", 362.880, 365.760], ["M9", 371.520, 351.360],
    ["M9", 371.520, 358.560], ["M9", 371.520, 365.760], ["M9", 432.000, 351.360], ["M9", 432.000, 358.560],
    ["M9", 432.000, 365.760], ["M9", 440.640, 351.360], ["M9", 440.640, 358.560], ["M9", 440.640, 365.760],
    ["M9", 501.120, 351.360], ["M9", 501.120, 358.560], ["M9", 501.120, 365.760], ["M9", 509.760, 351.360],
    ["M9", 509.760, 358.560], ["M9", 509.760, 365.760], ["M9", 69.120, 385.920], ["M9", 69.120, 393.120],
    ["M9", 69.120, 400.320], ["M9", 77.760, 385.920], ["M9", 77.760, 393.120], ["M9", 77.760, 400.320],
    ["M9", 138.240, 385.920], ["M9", 138.240, 393.120], ["M9", 138.240, 400.320], ["M9", 146.880, 385.920],
    ["M9", 146.880, 393.120], ["M9", 146.880, 400.320], ["M9", 207.360, 385.920], ["M9", 207.360, 393.120],
    ["M9", 207.360, 400.320], ["M9", 216.000, 385.920], ["M9", 216.000, 393.120], ["M9", 216.000, 400.320],
    ["M9", 276.480, 385.920], ["M9", 276.480, 393.120], ["M9", 276.480, 400.320], ["M9", 285.120, 385.920],
    ["M9", 285.120, 393.120], ["M9", 285.120, 400.320], ["M9", 345.600, 385.920], ["M9", 345.600, 393.120],
    ["M9", 345.600, 400.320], ["M9", 354.240, 385.920], ["M9", 354.240, 393.120], ["M9", 354.240, 400.320],
    ["M9", 414.720, 385.920], ["M9", 414.720, 393.120], ["M9", 414.720, 400.320], ["M9", 423.360, 385.920],
    ["M9", 423.360, 393.120], ["M9", 423.360, 400.320], ["M9", 483.840, 385.920], ["M9", 483.840, 393.120],
    ["M9", 483.840, 400.320], ["M9", 492.480, 385.920], ["M9", 492.480, 393.120], ["M9", 492.480, 400.320],
    ["M9", 17.280, 420.480], ["M9", 17.280, 427.680], ["M9", 17.280, 434.880], ["M9", 25.920, 420.480],
    ["M9", 25.920, 427.680], ["M9", 25.920, 434.880], ["M9", 86.400, 420.480], ["M9", 86.400, 427.680],
    ["M9", 86.400, 434.880], ["M9", 95.040, 420.480], ["M9", 95.040, 427.680], ["M9", 95.040, 434.880],
    ["M9", 155.520, 420.480], ["M9", 155.520, 427.680], ["M9", 155.520, 434.880], ["M9", 164.160, 420.480],
    ["M9", 164.160, 427.680], ["M9", 164.160, 434.880], ["M9", 224.640, 420.480], ["M9", 224.640, 427.680],
    ["M9", 224.640, 434.880], ["M9", 233.280, 420.480], ["M9", 233.280, 427.680], ["M9", 233.280, 434.880],
    ["M9", 293.760, 420.480], ["M9", 293.760, 427.680], ["M9", 293.760, 434.880], ["M9", 302.400, 420.480],
    ["M9", 302.400, 427.680], ["M9", 302.400, 434.880], ["M9", 362.880, 420.480], ["M9", 362.880, 427.680],
    ["M9", 362.880, 434.880], ["M9", 371.520, 420.480], ["M9", 371.520, 427.680], ["M9", 371.520, 434.880],
    ["M9", 432.000, 420.480], ["M9", 432.000, 427.680], ["M9", 432.000, 434.880], ["M9", 440.640, 420.480],
    ["M9", 440.640, 427.680], ["M9", 440.640, 434.880], ["M9", 501.120, 420.480], ["M9", 501.120, 427.680],
    ["M9", 501.120, 434.880], ["M9", 509.760, 420.480], ["M9", 509.760, 427.680], ["M9", 509.760, 434.880],
    ["M9", 69.120, 455.040], ["M9", 69.120, 462.240], ["M9", 69.120, 469.440], ["M9", 77.760, 455.040],
    ["M9", 77.760, 462.240], ["M9", 77.760, 469.440], ["M9", 138.240, 455.040], ["M9", 138.240, 462.240],
    ["M9", 138.240, 469.440], ["M9", 146.880, 455.040], ["M9", 146.880, 462.240], ["M9", 146.880, 469.440],
    ["M9", 207.360, 455.040], ["M9", 207.360, 462.240], ["M9", 207.360, 469.440], ["M9", 216.000, 455.040],
    ["M9", 216.000, 462.240], ["M9", 216.000, 469.440], ["M9", 276.480, 455.040], ["M9", 276.480, 462.240],
    ["M9", 276.480, 469.440], ["M9", 285.120, 455.040], ["M9", 285.120, 462.240], ["M9", 285.120, 469.440],
    ["M9", 345.600, 455.040], ["M9", 345.600, 462.240], ["M9", 345.600, 469.440], ["M9", 354.240, 455.040],
    ["M9", 354.240, 462.240], ["M9", 354.240, 469.440], ["M9", 414.720, 455.040], ["M9", 414.720, 462.240],
    ["M9", 414.720, 469.440], ["M9", 423.360, 455.040], ["M9", 423.360, 462.240], ["M9", 423.360, 469.440],
    ["M9", 483.840, 455.040], ["M9", 483.840, 462.240], ["M9", 483.840, 469.440], ["M9", 492.480, 455.040],
    ["M9", 492.480, 462.240], ["M9", 492.480, 469.440], ["M9", 17.280, 489.600], ["M9", 17.280, 496.800],
    ["M9", 17.280, 504.000], ["M9", 25.920, 489.600], ["M9", 25.920, 496.800], ["M9", 25.920, 504.000],
    ["M9", 86.400, 489.600], ["M9", 86.400, 496.800], ["M9", 86.400, 504.000], ["M9", 95.040, 489.600],
    ["M9", 95.040, 496.800], ["M9", 95.040, 504.000], ["M9", 155.520, 489.600], ["M9", 155.520, 496.800],
    ["M9", 155.520, 504.000], ["M9", 164.160, 489.600], ["M9", 164.160, 496.800], ["M9", 164.160, 504.000],
    ["M9", 224.640, 489.600], ["M9", 224.640, 496.800], ["M9", 224.640, 504.000], ["M9", 233.280, 489.600],
    ["M9", 233.280, 496.800], ["M9", 233.280, 504.000], ["M9", 293.760, 489.600], ["M9", 293.760, 496.800],
    ["M9", 293.760, 504.000], ["M9", 302.400, 489.600], ["M9", 302.400, 496.800], ["M9", 302.400, 504.000],
    ["M9", 362.880, 489.600], ["M9", 362.880, 496.800], ["M9", 362.880, 504.000], ["M9", 371.520, 489.600],
    ["M9", 371.520, 496.800], ["M9", 371.520, 504.000], ["M9", 432.000, 489.600], ["M9", 432.000, 496.800],
    ["M9", 432.000, 504.000], ["M9", 440.640, 489.600], ["M9", 440.640, 496.800], ["M9", 440.640, 504.000],
    ["M9", 501.120, 489.600], ["M9", 501.120, 496.800], ["M9", 501.120, 504.000], ["M9", 509.760, 489.600],
    ["M9", 509.760, 496.800], ["M9", 509.760, 504.000], ["M9", 69.120, 524.160], ["M9", 69.120, 531.360],
    ["M9", 69.120, 538.560], ["M9", 77.760, 524.160], ["M9", 77.760, 531.360], ["M9", 77.760, 538.560],
    ["M9", 138.240, 524.160], ["M9", 138.240, 531.360], ["M9", 138.240, 538.560], ["M9", 146.880, 524.160],
    ["M9", 146.880, 531.360], ["M9", 146.880, 538.560], ["M9", 207.360, 524.160], ["M9", 207.360, 531.360],
    ["M9", 207.360, 538.560], ["M9", 216.000, 524.160], ["M9", 216.000, 531.360], ["M9", 216.000, 538.560],
    ["M9", 276.480, 524.160], ["M9", 276.480, 531.360], ["M9", 276.480, 538.560], ["M9", 285.120, 524.160],
    ["M9", 285.120, 531.360], ["M9", 285.120, 538.560], ["M9", 345.600, 524.160], ["M9", 345.600, 531.360],
    ["M9", 345.600, 538.560], ["M9", 354.240, 524.160], ["M9", 354.240, 531.360], ["M9", 354.240, 538.560],
    ["M9", 414.720, 524.160], ["M9", 414.720, 531.360], ["M9", 414.720, 538.560], ["M9", 423.360, 524.160],
    ["M9", 423.360, 531.360], ["M9", 423.360, 538.560], ["M9", 483.840, 524.160], ["M9", 483.840, 531.360],
    ["M9", 483.840, 538.560], ["M9", 492.480, 524.160], ["M9", 492.480, 531.360], ["M9", 492.480, 538.560],
]
sources.VSS = [
    ["M9", 47.520, 5.760], ["M9", 47.520, 12.960], ["M9", 47.520, 20.160], ["M9", 56.160, 5.760],
    ["M9", 56.160, 12.960], ["M9", 56.160, 20.160], ["M9", 116.640, 5.760], ["M9", 116.640, 12.960],
    ["M9", 116.640, 20.160], ["M9", 125.280, 5.760], ["M9", 125.280, 12.960], ["M9", 125.280, 20.160],
    ["M9", 185.760, 5.760], ["M9", 185.760, 12.960], ["M9", 185.760, 20.160], ["M9", 194.400, 5.760],
    ["M9", 194.400, 12.960], ["M9", 194.400, 20.160], ["M9", 254.880, 5.760], ["M9", 254.880, 12.960],
    ["M9", 254.880, 20.160], ["M9", 263.520, 5.760], ["M9", 263.520, 12.960], ["M9", 263.520, 20.160],
    ["M9", 324.000, 5.760], ["M9", 324.000, 12.960], ["M9", 324.000, 20.160], ["M9", 332.640, 5.760],
    ["M9", 332.640, 12.960], ["M9", 332.640, 20.160], ["M9", 393.120, 5.760], ["M9", 393.120, 12.960],
    ["M9", 393.120, 20.160], ["M9", 401.760, 5.760], ["M9", 401.760, 12.960], ["M9", 401.760, 20.160],
    ["M9", 462.240, 5.760], ["M9", 462.240, 12.960], ["M9", 462.240, 20.160], ["M9", 470.880, 5.760],
    ["M9", 470.880, 12.960], ["M9", 470.880, 20.160], ["M9", 30.240, 40.320], ["M9", 30.240, 47.520],
    ["M9", 30.240, 54.720], ["M9", 38.880, 40.320], ["M9", 38.880, 47.520], ["M9", 38.880, 54.720],
    ["M9", 99.360, 40.320], ["M9", 99.360, 47.520], ["M9", 99.360, 54.720], ["M9", 108.000, 40.320],
    ["M9", 108.000, 47.520], ["M9", 108.000, 54.720], ["M9", 168.480, 40.320], ["M9", 168.480, 47.520],
    ["M9", 168.480, 54.720], ["M9", 177.120, 40.320], ["M9", 177.120, 47.520], ["M9", 177.120, 54.720],
    ["M9", 237.600, 40.320], ["M9", 237.600, 47.520], ["M9", 237.600, 54.720], ["M9", 246.240, 40.320],
    ["M9", 246.240, 47.520], ["M9", 246.240, 54.720], ["M9", 306.720, 40.320], ["M9", 306.720, 47.520],
    ["M9", 306.720, 54.720], ["M9", 315.360, 40.320], ["M9", 315.360, 47.520], ["M9", 315.360, 54.720],
    ["M9", 375.840, 40.320], ["M9", 375.840, 47.520], ["M9", 375.840, 54.720], ["M9", 384.480, 40.320],
    ["M9", 384.480, 47.520], ["M9", 384.480, 54.720], ["M9", 444.960, 40.320], ["M9", 444.960, 47.520],
    ["M9", 444.960, 54.720], ["M9", 453.600, 40.320], ["M9", 453.600, 47.520], ["M9", 453.600, 54.720],
    ["M9", 47.520, 74.880], ["M9", 47.520, 82.080], ["M9", 47.520, 89.280], ["M9", 56.160, 74.880],
    ["M9", 56.160, 82.080], ["M9", 56.160, 89.280], ["M9", 116.640, 74.880], ["M9", 116.640, 82.080],
    ["M9", 116.640, 89.280], ["M9", 125.280, 74.880], ["M9", 125.280, 82.080], ["M9", 125.280, 89.280],
    ["M9", 185.760, 74.880], ["M9", 185.760, 82.080], ["M9", 185.760, 89.280], ["M9", 194.400, 74.880],
    ["M9", 194.400, 82.080], ["M9", 194.400, 89.280], ["M9", 254.880, 74.880], ["M9", 254.880, 82.080],
    ["M9", 254.880, 89.280], ["M9", 263.520, 74.880], ["M9", 263.520, 82.080], ["M9", 263.520, 89.280],
    ["M9", 324.000, 74.880], ["M9", 324.000, 82.080], ["M9", 324.000, 89.280], ["M9", 332.640, 74.880],
    ["M9", 332.640, 82.080], ["M9", 332.640, 89.280], ["M9", 393.120, 74.880], ["M9", 393.120, 82.080],
    ["M9", 393.120, 89.280], ["M9", 401.760, 74.880], ["M9", 401.760, 82.080], ["M9", 401.760, 89.280],
    ["M9", 462.240, 74.880], ["M9", 462.240, 82.080], ["M9", 462.240, 89.280], ["M9", 470.880, 74.880],
    ["M9", 470.880, 82.080], ["M9", 470.880, 89.280], ["M9", 30.240, 109.440], ["M9", 30.240, 116.640],
    ["M9", 30.240, 123.840], ["M9", 38.880, 109.440], ["M9", 38.880, 116.640], ["M9", 38.880, 123.840],
    ["M9", 99.360, 109.440], ["M9", 99.360, 116.640], ["M9", 99.360, 123.840], ["M9", 108.000, 109.440],
    ["M9", 108.000, 116.640], ["M9", 108.000, 123.840], ["M9", 168.480, 109.440], ["M9", 168.480, 116.640],
    ["M9", 168.480, 123.840], ["M9", 177.120, 109.440], ["M9", 177.120, 116.640], ["M9", 177.120, 123.840],
    ["M9", 237.600, 109.440], ["M9", 237.600, 116.640], ["M9", 237.600, 123.840], ["M9", 246.240, 109.440],
    ["M9", 246.240, 116.640], ["M9", 246.240, 123.840], ["M9", 306.720, 109.440], ["M9", 306.720, 116.640],
    ["M9", 306.720, 123.840], ["M9", 315.360, 109.440], ["M9", 315.360, 116.640], ["M9", 315.360, 123.840],
    ["M9", 375.840, 109.440], ["M9", 375.840, 116.640], ["M9", 375.840, 123.840], ["M9", 384.480, 109.440],
    ["M9", 384.480, 116.640], ["M9", 384.480, 123.840], ["M9", 444.960, 109.440], ["M9", 444.960, 116.640],
    ["M9", 444.960, 123.840], ["M9", 453.600, 109.440], ["M9", 453.600, 116.640], ["M9", 453.600, 123.840],
    ["M9", 47.520, 144.000], ["M9", 47.520, 151.200], ["M9", 47.520, 158.400], ["M9", 56.160, 144.000],
    ["M9", 56.160, 151.200], ["M9", 56.160, 158.400], ["M9", 116.640, 144.000], ["M9", 116.640, 151.200],
    ["M9", 116.640, 158.400], ["M9", 125.280, 144.000], ["M9", 125.280, 151.200], ["M9", 125.280, 158.400],
    ["M9", 185.760, 144.000], ["M9", 185.760, 151.200], ["M9", 185.760, 158.400], ["M9", 194.400, 144.000],
    ["M9", 194.400, 151.200], ["M9", 194.400, 158.400], ["M9", 254.880, 144.000], ["M9", 254.880, 151.200],
    ["M9", 254.880, 158.400], ["M9", 263.520, 144.000], ["M9", 263.520, 151.200], ["M9", 263.520, 158.400],
    ["M9", 324.000, 144.000], ["M9", 324.000, 151.200], ["M9", 324.000, 158.400], ["M9", 332.640, 144.000],
    ["M9", 332.640, 151.200], ["M9", 332.640, 158.400], ["M9", 393.120, 144.000], ["M9", 393.120, 151.200],
    ["M9", 393.120, 158.400], ["M9", 401.760, 144.000], ["M9", 401.760, 151.200], ["M9", 401.760, 158.400],
    ["M9", 462.240, 144.000], ["M9", 462.240, 151.200], ["M9", 462.240, 158.400], ["M9", 470.880, 144.000],
    ["M9", 470.880, 151.200], ["M9", 470.880, 158.400], ["M9", 30.240, 178.560], ["M9", 30.240, 185.760],
    ["M9", 30.240, 192.960], ["M9", 38.880, 178.560], ["M9", 38.880, 185.760], ["M9", 38.880, 192.960],
    ["M9", 99.360, 178.560], ["M9", 99.360, 185.760], ["M9", 99.360, 192.960], ["M9", 108.000, 178.560],
    ["M9", 108.000, 185.760], ["M9", 108.000, 192.960], ["M9", 168.480, 178.560], ["M9", 168.480, 185.760],
    ["M9", 168.480, 192.960], ["M9", 177.120, 178.560], ["M9", 177.120, 185.760], ["M9", 177.120, 192.960],
    ["M9", 237.600, 178.560], ["M9", 237.600, 185.760], ["M9", 237.600, 192.960], ["M9", 246.240, 178.560],
    ["M9", 246.240, 185.760], ["M9", 246.240, 192.960], ["M9", 306.720, 178.560], ["M9", 306.720, 185.760],
    ["M9", 306.720, 192.960], ["M9", 315.360, 178.560], ["M9", 315.360, 185.760], ["M9", 315.360, 192.960],
    ["M9", 375.840, 178.560], ["M9", 375.840, 185.760], ["M9", 375.840, 192.960], ["M9", 384.480, 178.560],
    ["M9", 384.480, 185.760], ["M9", 384.480, 192.960], ["M9", 444.960, 178.560], ["M9", 444.960, 185.760],
    ["M9", 444.960, 192.960], ["M9", 453.600, 178.560], ["M9", 453.600, 185.760], ["M9", 453.600, 192.960],
    ["M9", 47.520, 213.120], ["M9", 47.520, 220.320], ["M9", 47.520, 227.520], ["M9", 56.160, 213.120],
    ["M9", 56.160, 220.320], ["M9", 56.160, 227.520], ["M9", 116.640, 213.120], ["M9", 116.640, 220.320],
    ["M9", 116.640, 227.520], ["M9", 125.280, 213.120], ["M9", 125.280, 220.320], ["M9", 125.280, 227.520],
    ["M9", 185.760, 213.120], ["M9", 185.760, 220.320], ["M9", 185.760, 227.520], ["M9", 194.400, 213.120],
    ["M9", 194.400, 220.320], ["M9", 194.400, 227.520], ["M9", 254.880, 213.120], ["M9", 254.880, 220.320],
    ["M9", 254.880, 227.520], ["M9", 263.520, 213.120], ["M9", 263.520, 220.320], ["M9", 263.520, 227.520],
    ["M9", 324.000, 213.120], ["M9", 324.000, 220.320], ["M9", 324.000, 227.520], ["M9", 332.640, 213.120],
    ["M9", 332.640, 220.320], ["M9", 332.640, 227.520], ["M9", 393.120, 213.120], ["M9", 393.120, 220.320],
    ["M9", 393.120, 227.520], ["M9", 401.760, 213.120], ["M9", 401.760, 220.320], ["M9", 401.760, 227.520],
    ["M9", 462.240, 213.120], ["M9", 462.240, 220.320], ["M9", 462.240, 227.520], ["M9", 470.880, 213.120],
    ["M9", 470.880, 220.320], ["M9", 470.880, 227.520], ["M9", 30.240, 247.680], ["M9", 30.240, 254.880],
    ["M9", 30.240, 262.080], ["M9", 38.880, 247.680], ["M9", 38.880, 254.880], ["M9", 38.880, 262.080],
    ["M9", 99.360, 247.680], ["M9", 99.360, 254.880], ["M9", 99.360, 262.080], ["M9", 108.000, 247.680],
    ["M9", 108.000, 254.880], ["M9", 108.000, 262.080], ["M9", 168.480, 247.680], ["M9", 168.480, 254.880],
    ["M9", 168.480, 262.080], ["M9", 177.120, 247.680], ["M9", 177.120, 254.880], ["M9", 177.120, 262.080],
    ["M9", 237.600, 247.680], ["M9", 237.600, 254.880], ["M9", 237.600, 262.080], ["M9", 246.240, 247.680],
    ["M9", 246.240, 254.880], ["M9", 246.240, 262.080], ["M9", 306.720, 247.680], ["M9", 306.720, 254.880],
    ["M9", 306.720, 262.080], ["M9", 315.360, 247.680], ["M9", 315.360, 254.880], ["M9", 315.360, 262.080],
    ["M9", 375.840, 247.680], ["M9", 375.840, 254.880], ["M9", 375.840, 262.080], ["M9", 384.480, 247.680],
    ["M9", 384.480, 254.880], ["M9", 384.480, 262.080], ["M9", 444.960, 247.680], ["M9", 444.960, 254.880],
    ["M9", 444.960, 262.080], ["M9", 453.600, 247.680], ["M9", 453.600, 254.880], ["M9", 453.600, 262.080],
    ["M9", 47.520, 282.240], ["M9", 47.520, 289.440], ["M9", 47.520, 296.640], ["M9", 56.160, 282.240],
    ["M9", 56.160, 289.440], ["M9", 56.160, 296.640], ["M9", 116.640, 282.240], ["M9", 116.640, 289.440],
    ["M9", 116.640, 296.640], ["M9", 125.280, 282.240], ["M9", 125.280, 289.440], ["M9", 125.280, 296.640],
    ["M9", 185.760, 282.240], ["M9", 185.760, 289.440], ["M9", 185.760, 296.640], ["M9", 194.400, 282.240],
    ["M9", 194.400, 289.440], ["M9", 194.400, 296.640], ["M9", 254.880, 282.240], ["M9", 254.880, 289.440],
    ["M9", 254.880, 296.640], ["M9", 263.520, 282.240], ["M9", 263.520, 289.440], ["M9", 263.520, 296.640],
    ["M9", 324.000, 282.240], ["M9", 324.000, 289.440], ["M9", 324.000, 296.640], ["M9", 332.640, 282.240],
    ["M9", 332.640, 289.440], ["M9", 332.640, 296.640], ["M9", 393.120, 282.240], ["M9", 393.120, 289.440],
    ["M9", 393.120, 296.640], ["M9", 401.760, 282.240], ["M9", 401.760, 289.440], ["M9", 401.760, 296.640],
    ["M9", 462.240, 282.240], ["M9", 462.240, 289.440], ["M9", 462.240, 296.640], ["M9", 470.880, 282.240],
    ["M9", 470.880, 289.440], ["M9", 470.880, 296.640], ["M9", 30.240, 316.800], ["M9", 30.240, 324.000],
    ["M9", 30.240, 331.200], ["M9", 38.880, 316.800], ["M9", 38.880, 324.000], ["M9", 38.880, 331.200],
    ["M9", 99.360, 316.800], ["M9", 99.360, 324.000], ["M9", 99.360, 331.200], ["M9", 108.000, 316.800],
    ["M9", 108.000, 324.000], ["M9", 108.000, 331.200], ["M9", 168.480, 316.800], ["M9", 168.480, 324.000],
    ["M9", 168.480, 331.200], ["M9", 177.120, 316.800], ["M9", 177.120, 324.000], ["M9", 177.120, 331.200],
    ["M9", 237.600, 316.800], ["M9", 237.600, 324.000], ["M9", 237.600, 331.200], ["M9", 246.240, 316.800],
    ["M9", 246.240, 324.000], ["M9", 246.240, 331.200], ["M9", 306.720, 316.800], ["M9", 306.720, 324.000],
    ["M9", 306.720, 331.200], ["M9", 315.360, 316.800], ["M9", 315.360, 324.000], ["M9", 315.360, 331.200],
    ["M9", 375.840, 316.800], ["M9", 375.840, 324.000], ["M9", 375.840, 331.200], ["M9", 384.480, 316.800],
    ["M9", 384.480, 324.000], ["M9", 384.480, 331.200], ["M9", 444.960, 316.800], ["M9", 444.960, 324.000],
    ["M9", 444.960, 331.200], ["M9", 453.600, 316.800], ["M9", 453.600, 324.000], ["M9", 453.600, 331.200],
    ["M9", 47.520, 351.360], ["M9", 47.520, 358.560], ["M9", 47.520, 365.760], ["M9", 56.160, 351.360],
    ["M9", 56.160, 358.560], ["M9", 56.160, 365.760], ["M9", 116.640, 351.360], ["M9", 116.640, 358.560],
    ["M9", 116.640, 365.760], ["M9", 125.280, 351.360], ["M9", 125.280, 358.560], ["M9", 125.280, 365.760],
    ["M9", 185.760, 351.360], ["M9", 185.760, 358.560], ["M9", 185.760, 365.760], ["M9", 194.400, 351.360],
    ["M9", 194.400, 358.560], ["M9", 194.400, 365.760], ["M9", 254.880, 351.360], ["M9", 254.880, 358.560],
    ["M9", 254.880, 365.760], ["M9", 263.520, 351.360], ["M9", 263.520, 358.560], ["M9", 263.520, 365.760],
    ["M9", 324.000, 351.360], ["M9", 324.000, 358.560], ["M9", 324.000, 365.760], ["M9", 332.640, 351.360],
    ["M9", 332.640, 358.560], ["M9", 332.640, 365.760], ["M9", 393.120, 351.360], ["M9", 393.120, 358.560],
    ["M9", 393.120, 365.760], ["M9", 401.760, 351.360], ["M9", 401.760, 358.560], ["M9", 401.760, 365.760],
    ["M9", 462.240, 351.360], ["M9", 462.240, 358.560], ["M9", 462.240, 365.760], ["M9", 470.880, 351.360],
    ["M9", 470.880, 358.560], ["M9", 470.880, 365.760], ["M9", 30.240, 385.920], ["M9", 30.240, 393.120],
    ["M9", 30.240, 400.320], ["M9", 38.880, 385.920], ["M9", 38.880, 393.120], ["M9", 38.880, 400.320],
    ["M9", 99.360, 385.920], ["M9", 99.360, 393.120], ["M9", 99.360, 400.320], ["M9", 108.000, 385.920],
    ["M9", 108.000, 393.120], ["M9", 108.000, 400.320], ["M9", 168.480, 385.920], ["M9", 168.480, 393.120],
    ["M9", 168.480, 400.320], ["M9", 177.120, 385.920], ["M9", 177.120, 393.120], ["M9", 177.120, 400.320],
    ["M9", 237.600, 385.920], ["M9", 237.600, 393.120], ["M9", 237.600, 400.320], ["M9", 246.240, 385.920],
    ["M9", 246.240, 393.120], ["M9", 246.240, 400.320], ["M9", 306.720, 385.920], ["M9", 306.720, 393.120],
    ["M9", 306.720, 400.320], ["M9", 315.360, 385.920], ["M9", 315.360, 393.120], ["M9", 315.360, 400.320],
    ["M9", 375.840, 385.920], ["M9", 375.840, 393.120], ["M9", 375.840, 400.320], ["M9", 384.480, 385.920],
    ["M9", 384.480, 393.120], ["M9", 384.480, 400.320], ["M9", 444.960, 385.920], ["M9", 444.960, 393.120],
    ["M9", 444.960, 400.320], ["M9", 453.600, 385.920], ["M9", 453.600, 393.120], ["M9", 453.600, 400.320],
    ["M9", 47.520, 420.480], ["M9", 47.520, 427.680], ["M9", 47.520, 434.880], ["M9", 56.160, 420.480],
    ["M9", 56.160, 427.680], ["M9", 56.160, 434.880], ["M9", 116.640, 420.480], ["M9", 116.640, 427.680],
    ["M9", 116.640, 434.880], ["M9", 125.280, 420.480], ["M9", 125.280, 427.680], ["M9", 125.280, 434.880],
    ["M9", 185.760, 420.480], ["M9", 185.760, 427.680], ["M9", 185.760, 434.880], ["M9", 194.400, 420.480],
    ["M9", 194.400, 427.680], ["M9", 194.400, 434.880], ["M9", 254.880, 420.480], ["M9", 254.880, 427.680],
    ["M9", 254.880, 434.880], ["M9", 263.520, 420.480], ["M9", 263.520, 427.680], ["M9", 263.520, 434.880],
    ["M9", 324.000, 420.480], ["M9", 324.000, 427.680], ["M9", 324.000, 434.880], ["M9", 332.640, 420.480],
    ["M9", 332.640, 427.680], ["M9", 332.640, 434.880], ["M9", 393.120, 420.480], ["M9", 393.120, 427.680],
    ["M9", 393.120, 434.880], ["M9", 401.760, 420.480], ["M9", 401.760, 427.680], ["M9", 401.760, 434.880],
    ["M9", 462.240, 420.480], ["M9", 462.240, 427.680], ["M9", 462.240, 434.880], ["M9", 470.880, 420.480],
    ["M9", 470.880, 427.680], ["M9", 470.880, 434.880], ["M9", 30.240, 455.040], ["M9", 30.240, 462.240],
    ["M9", 30.240, 469.440], ["M9", 38.880, 455.040], ["M9", 38.880, 462.240], ["M9", 38.880, 469.440],
    ["M9", 99.360, 455.040], ["M9", 99.360, 462.240], ["M9", 99.360, 469.440], ["M9", 108.000, 455.040],
    ["M9", 108.000, 462.240], ["M9", 108.000, 469.440], ["M9", 168.480, 455.040], ["M9", 168.480, 462.240],
    ["M9", 168.480, 469.440], ["M9", 177.120, 455.040], ["M9", 177.120, 462.240], ["M9", 177.120, 469.440],
    ["M9", 237.600, 455.040], ["M9", 237.600, 462.240], ["M9", 237.600, 469.440], ["M9", 246.240, 455.040],
    ["M9", 246.240, 462.240], ["M9", 246.240, 469.440], ["M9", 306.720, 455.040], ["M9", 306.720, 462.240],
    ["M9", 306.720, 469.440], ["M9", 315.360, 455.040], ["M9", 315.360, 462.240], ["M9", 315.360, 469.440],
    ["M9", 375.840, 455.040], ["M9", 375.840, 462.240], ["M9", 375.840, 469.440], ["M9", 384.480, 455.040],
    ["M9", 384.480, 462.240], ["M9", 384.480, 469.440], ["M9", 444.960, 455.040], ["M9", 444.960, 462.240],
    ["M9", 444.960, 469.440], ["M9", 453.600, 455.040], ["M9", 453.600, 462.240], ["M9", 453.600, 469.440],
    ["M9", 47.520, 489.600], ["M9", 47.520, 496.800], ["M9", 47.520, 504.000], ["M9", 56.160, 489.600],
    ["M9", 56.160, 496.800], ["M9", 56.160, 504.000], ["M9", 116.640, 489.600], ["M9", 116.640, 496.800],
    ["M9", 116.640, 504.000], ["M9", 125.280, 489.600], ["M9", 125.280, 496.800], ["M9", 125.280, 504.000],
    ["M9", 185.760, 489.600], ["M9", 185.760, 496.800], ["M9", 185.760, 504.000], ["M9", 194.400, 489.600],
    ["M9", 194.400, 496.800], ["M9", 194.400, 504.000], ["M9", 254.880, 489.600], ["M9", 254.880, 496.800],
    ["M9", 254.880, 504.000], ["M9", 263.520, 489.600], ["M9", 263.520, 496.800], ["M9", 263.520, 504.000],
    ["M9", 324.000, 489.600], ["M9", 324.000, 496.800], ["M9", 324.000, 504.000], ["M9", 332.640, 489.600],
    ["M9", 332.640, 496.800], ["M9", 332.640, 504.000], ["M9", 393.120, 489.600], ["M9", 393.120, 496.800],
    ["M9", 393.120, 504.000], ["M9", 401.760, 489.600], ["M9", 401.760, 496.800], ["M9", 401.760, 504.000],
    ["M9", 462.240, 489.600], ["M9", 462.240, 496.800], ["M9", 462.240, 504.000], ["M9", 470.880, 489.600],
    ["M9", 470.880, 496.800], ["M9", 470.880, 504.000], ["M9", 30.240, 524.160], ["M9", 30.240, 531.360],
    ["M9", 30.240, 538.560], ["M9", 38.880, 524.160], ["M9", 38.880, 531.360], ["M9", 38.880, 538.560],
    ["M9", 99.360, 524.160], ["M9", 99.360, 531.360], ["M9", 99.360, 538.560], ["M9", 108.000, 524.160],
    ["M9", 108.000, 531.360], ["M9", 108.000, 538.560], ["M9", 168.480, 524.160], ["M9", 168.480, 531.360],
    ["M9", 168.480, 538.560], ["M9", 177.120, 524.160], ["M9", 177.120, 531.360], ["M9", 177.120, 538.560],
    ["M9", 237.600, 524.160], ["M9", 237.600, 531.360], ["M9", 237.600, 538.560], ["M9", 246.240, 524.160],
    ["M9", 246.240, 531.360], ["M9", 246.240, 538.560], ["M9", 306.720, 524.160], ["M9", 306.720, 531.360],
    ["M9", 306.720, 538.560], ["M9", 315.360, 524.160], ["M9", 315.360, 531.360], ["M9", 315.360, 538.560],
    ["M9", 375.840, 524.160], ["M9", 375.840, 531.360], ["M9", 375.840, 538.560], ["M9", 384.480, 524.160],
    ["M9", 384.480, 531.360], ["M9", 384.480, 538.560], ["M9", 444.960, 524.160], ["M9", 444.960, 531.360],
    ["M9", 444.960, 538.560], ["M9", 453.600, 524.160], ["M9", 453.600, 531.360], ["M9", 453.600, 538.560],
]
