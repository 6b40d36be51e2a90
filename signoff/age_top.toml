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
reason = "held in clk_fab from the toggle until the acknowledge and cleared by neither reset, so they change only when a new access is taken after LINK_READY; read in clk_link only once req_seen, behind u_regs.u_sync_req, differs from ack_toggle"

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
reason = "held in clk_link until the next request and cleared by neither reset; copied to ahb_hrdata only once ack_seen, behind u_ahb.u_sync_ack, equals req_toggle"

# supply feeds, written by scripts/bump_sources.py: 16 um bumps in rows
# 34.56 um apart, VDD and VSS alternating every 34.56 um, odd rows moved
# 17.28 um east; each bump feeds the two M9 straps of its rail under it
# at three points over 14.4 um
[power]
sources.VDD = [
    ["M9", 17.280, 10.080], ["M9", 17.280, 17.280], ["M9", 17.280, 24.480], ["M9", 25.920, 10.080],
    ["M9", 25.920, 17.280], ["M9", 25.920, 24.480], ["M9", 86.400, 10.080], ["M9", 86.400, 17.280],
    ["M9", 86.400, 24.480], ["M9", 95.040, 10.080], ["M9", 95.040, 17.280], ["M9", 95.040, 24.480],
    ["M9", 155.520, 10.080], ["M9", 155.520, 17.280], ["M9", 155.520, 24.480], ["M9", 164.160, 10.080],
    ["M9", 164.160, 17.280], ["M9", 164.160, 24.480], ["M9", 224.640, 10.080], ["M9", 224.640, 17.280],
    ["M9", 224.640, 24.480], ["M9", 233.280, 10.080], ["M9", 233.280, 17.280], ["M9", 233.280, 24.480],
    ["M9", 293.760, 10.080], ["M9", 293.760, 17.280], ["M9", 293.760, 24.480], ["M9", 302.400, 10.080],
    ["M9", 302.400, 17.280], ["M9", 302.400, 24.480], ["M9", 362.880, 10.080], ["M9", 362.880, 17.280],
    ["M9", 362.880, 24.480], ["M9", 371.520, 10.080], ["M9", 371.520, 17.280], ["M9", 371.520, 24.480],
    ["M9", 432.000, 10.080], ["M9", 432.000, 17.280], ["M9", 432.000, 24.480], ["M9", 440.640, 10.080],
    ["M9", 440.640, 17.280], ["M9", 440.640, 24.480], ["M9", 69.120, 44.640], ["M9", 69.120, 51.840],
    ["M9", 69.120, 59.040], ["M9", 77.760, 44.640], ["M9", 77.760, 51.840], ["M9", 77.760, 59.040],
    ["M9", 138.240, 44.640], ["M9", 138.240, 51.840], ["M9", 138.240, 59.040], ["M9", 146.880, 44.640],
    ["M9", 146.880, 51.840], ["M9", 146.880, 59.040], ["M9", 207.360, 44.640], ["M9", 207.360, 51.840],
    ["M9", 207.360, 59.040], ["M9", 216.000, 44.640], ["M9", 216.000, 51.840], ["M9", 216.000, 59.040],
    ["M9", 276.480, 44.640], ["M9", 276.480, 51.840], ["M9", 276.480, 59.040], ["M9", 285.120, 44.640],
    ["M9", 285.120, 51.840], ["M9", 285.120, 59.040], ["M9", 345.600, 44.640], ["M9", 345.600, 51.840],
    ["M9", 345.600, 59.040], ["M9", 354.240, 44.640], ["M9", 354.240, 51.840], ["M9", 354.240, 59.040],
    ["M9", 414.720, 44.640], ["M9", 414.720, 51.840], ["M9", 414.720, 59.040], ["M9", 423.360, 44.640],
    ["M9", 423.360, 51.840], ["M9", 423.360, 59.040], ["M9", 17.280, 79.200], ["M9", 17.280, 86.400],
    ["M9", 17.280, 93.600], ["M9", 25.920, 79.200], ["M9", 25.920, 86.400], ["M9", 25.920, 93.600],
    ["M9", 86.400, 79.200], ["M9", 86.400, 86.400], ["M9", 86.400, 93.600], ["M9", 95.040, 79.200],
    ["M9", 95.040, 86.400], ["M9", 95.040, 93.600], ["M9", 155.520, 79.200], ["M9", 155.520, 86.400],
    ["M9", 155.520, 93.600], ["M9", 164.160, 79.200], ["M9", 164.160, 86.400], ["M9", 164.160, 93.600],
    ["M9", 224.640, 79.200], ["M9", 224.640, 86.400], ["M9", 224.640, 93.600], ["M9", 233.280, 79.200],
    ["M9", 233.280, 86.400], ["M9", 233.280, 93.600], ["M9", 293.760, 79.200], ["M9", 293.760, 86.400],
    ["M9", 293.760, 93.600], ["M9", 302.400, 79.200], ["M9", 302.400, 86.400], ["M9", 302.400, 93.600],
    ["M9", 362.880, 79.200], ["M9", 362.880, 86.400], ["M9", 362.880, 93.600], ["M9", 371.520, 79.200],
    ["M9", 371.520, 86.400], ["M9", 371.520, 93.600], ["M9", 432.000, 79.200], ["M9", 432.000, 86.400],
    ["M9", 432.000, 93.600], ["M9", 440.640, 79.200], ["M9", 440.640, 86.400], ["M9", 440.640, 93.600],
    ["M9", 69.120, 113.760], ["M9", 69.120, 120.960], ["M9", 69.120, 128.160], ["M9", 77.760, 113.760],
    ["M9", 77.760, 120.960], ["M9", 77.760, 128.160], ["M9", 138.240, 113.760], ["M9", 138.240, 120.960],
    ["M9", 138.240, 128.160], ["M9", 146.880, 113.760], ["M9", 146.880, 120.960], ["M9", 146.880, 128.160],
    ["M9", 207.360, 113.760], ["M9", 207.360, 120.960], ["M9", 207.360, 128.160], ["M9", 216.000, 113.760],
    ["M9", 216.000, 120.960], ["M9", 216.000, 128.160], ["M9", 276.480, 113.760], ["M9", 276.480, 120.960],
    ["M9", 276.480, 128.160], ["M9", 285.120, 113.760], ["M9", 285.120, 120.960], ["M9", 285.120, 128.160],
    ["M9", 345.600, 113.760], ["M9", 345.600, 120.960], ["M9", 345.600, 128.160], ["M9", 354.240, 113.760],
    ["M9", 354.240, 120.960], ["M9", 354.240, 128.160], ["M9", 414.720, 113.760], ["M9", 414.720, 120.960],
    ["M9", 414.720, 128.160], ["M9", 423.360, 113.760], ["M9", 423.360, 120.960], ["M9", 423.360, 128.160],
    ["M9", 17.280, 148.320], ["M9", 17.280, 155.520], ["M9", 17.280, 162.720], ["M9", 25.920, 148.320],
    ["M9", 25.920, 155.520], ["M9", 25.920, 162.720], ["M9", 86.400, 148.320], ["M9", 86.400, 155.520],
    ["M9", 86.400, 162.720], ["M9", 95.040, 148.320], ["M9", 95.040, 155.520], ["M9", 95.040, 162.720],
    ["M9", 155.520, 148.320], ["M9", 155.520, 155.520], ["M9", 155.520, 162.720], ["M9", 164.160, 148.320],
    ["M9", 164.160, 155.520], ["M9", 164.160, 162.720], ["M9", 224.640, 148.320], ["M9", 224.640, 155.520],
    ["M9", 224.640, 162.720], ["M9", 233.280, 148.320], ["M9", 233.280, 155.520], ["M9", 233.280, 162.720],
    ["M9", 293.760, 148.320], ["M9", 293.760, 155.520], ["M9", 293.760, 162.720], ["M9", 302.400, 148.320],
    ["M9", 302.400, 155.520], ["M9", 302.400, 162.720], ["M9", 362.880, 148.320], ["M9", 362.880, 155.520],
    ["M9", 362.880, 162.720], ["M9", 371.520, 148.320], ["M9", 371.520, 155.520], ["M9", 371.520, 162.720],
    ["M9", 432.000, 148.320], ["M9", 432.000, 155.520], ["M9", 432.000, 162.720], ["M9", 440.640, 148.320],
    ["M9", 440.640, 155.520], ["M9", 440.640, 162.720], ["M9", 69.120, 182.880], ["M9", 69.120, 190.080],
    ["M9", 69.120, 197.280], ["M9", 77.760, 182.880], ["M9", 77.760, 190.080], ["M9", 77.760, 197.280],
    ["M9", 138.240, 182.880], ["M9", 138.240, 190.080], ["M9", 138.240, 197.280], ["M9", 146.880, 182.880],
    ["M9", 146.880, 190.080], ["M9", 146.880, 197.280], ["M9", 207.360, 182.880], ["M9", 207.360, 190.080],
    ["M9", 207.360, 197.280], ["M9", 216.000, 182.880], ["M9", 216.000, 190.080], ["M9", 216.000, 197.280],
    ["M9", 276.480, 182.880], ["M9", 276.480, 190.080], ["M9", 276.480, 197.280], ["M9", 285.120, 182.880],
    ["M9", 285.120, 190.080], ["M9", 285.120, 197.280], ["M9", 345.600, 182.880], ["M9", 345.600, 190.080],
    ["M9", 345.600, 197.280], ["M9", 354.240, 182.880], ["M9", 354.240, 190.080], ["M9", 354.240, 197.280],
    ["M9", 414.720, 182.880], ["M9", 414.720, 190.080], ["M9", 414.720, 197.280], ["M9", 423.360, 182.880],
    ["M9", 423.360, 190.080], ["M9", 423.360, 197.280], ["M9", 17.280, 217.440], ["M9", 17.280, 224.640],
    ["M9", 17.280, 231.840], ["M9", 25.920, 217.440], ["M9", 25.920, 224.640], ["M9", 25.920, 231.840],
    ["M9", 86.400, 217.440], ["M9", 86.400, 224.640], ["M9", 86.400, 231.840], ["M9", 95.040, 217.440],
    ["M9", 95.040, 224.640], ["M9", 95.040, 231.840], ["M9", 155.520, 217.440], ["M9", 155.520, 224.640],
    ["M9", 155.520, 231.840], ["M9", 164.160, 217.440], ["M9", 164.160, 224.640], ["M9", 164.160, 231.840],
    ["M9", 224.640, 217.440], ["M9", 224.640, 224.640], ["M9", 224.640, 231.840], ["M9", 233.280, 217.440],
    ["M9", 233.280, 224.640], ["M9", 233.280, 231.840], ["M9", 293.760, 217.440], ["M9", 293.760, 224.640],
    ["M9", 293.760, 231.840], ["M9", 302.400, 217.440], ["M9", 302.400, 224.640], ["M9", 302.400, 231.840],
    ["M9", 362.880, 217.440], ["M9", 362.880, 224.640], ["M9", 362.880, 231.840], ["M9", 371.520, 217.440],
    ["M9", 371.520, 224.640], ["M9", 371.520, 231.840], ["M9", 432.000, 217.440], ["M9", 432.000, 224.640],
    ["M9", 432.000, 231.840], ["M9", 440.640, 217.440], ["M9", 440.640, 224.640], ["M9", 440.640, 231.840],
    ["M9", 69.120, 252.000], ["M9", 69.120, 259.200], ["M9", 69.120, 266.400], ["M9", 77.760, 252.000],
    ["M9", 77.760, 259.200], ["M9", 77.760, 266.400], ["M9", 138.240, 252.000], ["M9", 138.240, 259.200],
    ["M9", 138.240, 266.400], ["M9", 146.880, 252.000], ["M9", 146.880, 259.200], ["M9", 146.880, 266.400],
    ["M9", 207.360, 252.000], ["M9", 207.360, 259.200], ["M9", 207.360, 266.400], ["M9", 216.000, 252.000],
    ["M9", 216.000, 259.200], ["M9", 216.000, 266.400], ["M9", 276.480, 252.000], ["M9", 276.480, 259.200],
    ["M9", 276.480, 266.400], ["M9", 285.120, 252.000], ["M9", 285.120, 259.200], ["M9", 285.120, 266.400],
    ["M9", 345.600, 252.000], ["M9", 345.600, 259.200], ["M9", 345.600, 266.400], ["M9", 354.240, 252.000],
    ["M9", 354.240, 259.200], ["M9", 354.240, 266.400], ["M9", 414.720, 252.000], ["M9", 414.720, 259.200],
    ["M9", 414.720, 266.400], ["M9", 423.360, 252.000], ["M9", 423.360, 259.200], ["M9", 423.360, 266.400],
    ["M9", 17.280, 286.560], ["M9", 17.280, 293.760], ["M9", 17.280, 300.960], ["M9", 25.920, 286.560],
    ["M9", 25.920, 293.760], ["M9", 25.920, 300.960], ["M9", 86.400, 286.560], ["M9", 86.400, 293.760],
    ["M9", 86.400, 300.960], ["M9", 95.040, 286.560], ["M9", 95.040, 293.760], ["M9", 95.040, 300.960],
    ["M9", 155.520, 286.560], ["M9", 155.520, 293.760], ["M9", 155.520, 300.960], ["M9", 164.160, 286.560],
    ["M9", 164.160, 293.760], ["M9", 164.160, 300.960], ["M9", 224.640, 286.560], ["M9", 224.640, 293.760],
    ["M9", 224.640, 300.960], ["M9", 233.280, 286.560], ["M9", 233.280, 293.760], ["M9", 233.280, 300.960],
    ["M9", 293.760, 286.560], ["M9", 293.760, 293.760], ["M9", 293.760, 300.960], ["M9", 302.400, 286.560],
    ["M9", 302.400, 293.760], ["M9", 302.400, 300.960], ["M9", 362.880, 286.560], ["M9", 362.880, 293.760],
    ["M9", 362.880, 300.960], ["M9", 371.520, 286.560], ["M9", 371.520, 293.760], ["M9", 371.520, 300.960],
    ["M9", 432.000, 286.560], ["M9", 432.000, 293.760], ["M9", 432.000, 300.960], ["M9", 440.640, 286.560],
    ["M9", 440.640, 293.760], ["M9", 440.640, 300.960], ["M9", 69.120, 321.120], ["M9", 69.120, 328.320],
    ["M9", 69.120, 335.520], ["M9", 77.760, 321.120], ["M9", 77.760, 328.320], ["M9", 77.760, 335.520],
    ["M9", 138.240, 321.120], ["M9", 138.240, 328.320], ["M9", 138.240, 335.520], ["M9", 146.880, 321.120],
    ["M9", 146.880, 328.320], ["M9", 146.880, 335.520], ["M9", 207.360, 321.120], ["M9", 207.360, 328.320],
    ["M9", 207.360, 335.520], ["M9", 216.000, 321.120], ["M9", 216.000, 328.320], ["M9", 216.000, 335.520],
    ["M9", 276.480, 321.120], ["M9", 276.480, 328.320], ["M9", 276.480, 335.520], ["M9", 285.120, 321.120],
    ["M9", 285.120, 328.320], ["M9", 285.120, 335.520], ["M9", 345.600, 321.120], ["M9", 345.600, 328.320],
    ["M9", 345.600, 335.520], ["M9", 354.240, 321.120], ["M9", 354.240, 328.320], ["M9", 354.240, 335.520],
    ["M9", 414.720, 321.120], ["M9", 414.720, 328.320], ["M9", 414.720, 335.520], ["M9", 423.360, 321.120],
    ["M9", 423.360, 328.320], ["M9", 423.360, 335.520], ["M9", 17.280, 355.680], ["M9", 17.280, 362.880],
    ["M9", 17.280, 370.080], ["M9", 25.920, 355.680], ["M9", 25.920, 362.880], ["M9", 25.920, 370.080],
    ["M9", 86.400, 355.680], ["M9", 86.400, 362.880], ["M9", 86.400, 370.080], ["M9", 95.040, 355.680],
    ["M9", 95.040, 362.880], ["M9", 95.040, 370.080], ["M9", 155.520, 355.680], ["M9", 155.520, 362.880],
    ["M9", 155.520, 370.080], ["M9", 164.160, 355.680], ["M9", 164.160, 362.880], ["M9", 164.160, 370.080],
    ["M9", 224.640, 355.680], ["M9", 224.640, 362.880], ["M9", 224.640, 370.080], ["M9", 233.280, 355.680],
    ["M9", 233.280, 362.880], ["M9", 233.280, 370.080], ["M9", 293.760, 355.680], ["M9", 293.760, 362.880],
    ["M9", 293.760, 370.080], ["M9", 302.400, 355.680], ["M9", 302.400, 362.880], ["M9", 302.400, 370.080],
    ["M9", 362.880, 355.680], ["M9", 362.880, 362.880], ["M9", 362.880, 370.080], ["M9", 371.520, 355.680],
    ["M9", 371.520, 362.880], ["M9", 371.520, 370.080], ["M9", 432.000, 355.680], ["M9", 432.000, 362.880],
    ["M9", 432.000, 370.080], ["M9", 440.640, 355.680], ["M9", 440.640, 362.880], ["M9", 440.640, 370.080],
    ["M9", 69.120, 390.240], ["M9", 69.120, 397.440], ["M9", 69.120, 404.640], ["M9", 77.760, 390.240],
    ["M9", 77.760, 397.440], ["M9", 77.760, 404.640], ["M9", 138.240, 390.240], ["M9", 138.240, 397.440],
    ["M9", 138.240, 404.640], ["M9", 146.880, 390.240], ["M9", 146.880, 397.440], ["M9", 146.880, 404.640],
    ["M9", 207.360, 390.240], ["M9", 207.360, 397.440], ["M9", 207.360, 404.640], ["M9", 216.000, 390.240],
    ["M9", 216.000, 397.440], ["M9", 216.000, 404.640], ["M9", 276.480, 390.240], ["M9", 276.480, 397.440],
    ["M9", 276.480, 404.640], ["M9", 285.120, 390.240], ["M9", 285.120, 397.440], ["M9", 285.120, 404.640],
    ["M9", 345.600, 390.240], ["M9", 345.600, 397.440], ["M9", 345.600, 404.640], ["M9", 354.240, 390.240],
    ["M9", 354.240, 397.440], ["M9", 354.240, 404.640], ["M9", 414.720, 390.240], ["M9", 414.720, 397.440],
    ["M9", 414.720, 404.640], ["M9", 423.360, 390.240], ["M9", 423.360, 397.440], ["M9", 423.360, 404.640],
    ["M9", 17.280, 424.800], ["M9", 17.280, 432.000], ["M9", 17.280, 439.200], ["M9", 25.920, 424.800],
    ["M9", 25.920, 432.000], ["M9", 25.920, 439.200], ["M9", 86.400, 424.800], ["M9", 86.400, 432.000],
    ["M9", 86.400, 439.200], ["M9", 95.040, 424.800], ["M9", 95.040, 432.000], ["M9", 95.040, 439.200],
    ["M9", 155.520, 424.800], ["M9", 155.520, 432.000], ["M9", 155.520, 439.200], ["M9", 164.160, 424.800],
    ["M9", 164.160, 432.000], ["M9", 164.160, 439.200], ["M9", 224.640, 424.800], ["M9", 224.640, 432.000],
    ["M9", 224.640, 439.200], ["M9", 233.280, 424.800], ["M9", 233.280, 432.000], ["M9", 233.280, 439.200],
    ["M9", 293.760, 424.800], ["M9", 293.760, 432.000], ["M9", 293.760, 439.200], ["M9", 302.400, 424.800],
    ["M9", 302.400, 432.000], ["M9", 302.400, 439.200], ["M9", 362.880, 424.800], ["M9", 362.880, 432.000],
    ["M9", 362.880, 439.200], ["M9", 371.520, 424.800], ["M9", 371.520, 432.000], ["M9", 371.520, 439.200],
    ["M9", 432.000, 424.800], ["M9", 432.000, 432.000], ["M9", 432.000, 439.200], ["M9", 440.640, 424.800],
    ["M9", 440.640, 432.000], ["M9", 440.640, 439.200], ["M9", 69.120, 459.360], ["M9", 69.120, 466.560],
    ["M9", 69.120, 473.760], ["M9", 77.760, 459.360], ["M9", 77.760, 466.560], ["M9", 77.760, 473.760],
    ["M9", 138.240, 459.360], ["M9", 138.240, 466.560], ["M9", 138.240, 473.760], ["M9", 146.880, 459.360],
    ["M9", 146.880, 466.560], ["M9", 146.880, 473.760], ["M9", 207.360, 459.360], ["M9", 207.360, 466.560],
    ["M9", 207.360, 473.760], ["M9", 216.000, 459.360], ["M9", 216.000, 466.560], ["M9", 216.000, 473.760],
    ["M9", 276.480, 459.360], ["M9", 276.480, 466.560], ["M9", 276.480, 473.760], ["M9", 285.120, 459.360],
    ["M9", 285.120, 466.560], ["M9", 285.120, 473.760], ["M9", 345.600, 459.360], ["M9", 345.600, 466.560],
    ["M9", 345.600, 473.760], ["M9", 354.240, 459.360], ["M9", 354.240, 466.560], ["M9", 354.240, 473.760],
    ["M9", 414.720, 459.360], ["M9", 414.720, 466.560], ["M9", 414.720, 473.760], ["M9", 423.360, 459.360],
    ["M9", 423.360, 466.560], ["M9", 423.360, 473.760], ["M9", 17.280, 493.920], ["M9", 17.280, 501.120],
    ["M9", 17.280, 508.320], ["M9", 25.920, 493.920], ["M9", 25.920, 501.120], ["M9", 25.920, 508.320],
    ["M9", 86.400, 493.920], ["M9", 86.400, 501.120], ["M9", 86.400, 508.320], ["M9", 95.040, 493.920],
    ["M9", 95.040, 501.120], ["M9", 95.040, 508.320], ["M9", 155.520, 493.920], ["M9", 155.520, 501.120],
    ["M9", 155.520, 508.320], ["M9", 164.160, 493.920], ["M9", 164.160, 501.120], ["M9", 164.160, 508.320],
    ["M9", 224.640, 493.920], ["M9", 224.640, 501.120], ["M9", 224.640, 508.320], ["M9", 233.280, 493.920],
    ["M9", 233.280, 501.120], ["M9", 233.280, 508.320], ["M9", 293.760, 493.920], ["M9", 293.760, 501.120],
    ["M9", 293.760, 508.320], ["M9", 302.400, 493.920], ["M9", 302.400, 501.120], ["M9", 302.400, 508.320],
    ["M9", 362.880, 493.920], ["M9", 362.880, 501.120], ["M9", 362.880, 508.320], ["M9", 371.520, 493.920],
    ["M9", 371.520, 501.120], ["M9", 371.520, 508.320], ["M9", 432.000, 493.920], ["M9", 432.000, 501.120],
    ["M9", 432.000, 508.320], ["M9", 440.640, 493.920], ["M9", 440.640, 501.120], ["M9", 440.640, 508.320],
    ["M9", 69.120, 528.480], ["M9", 69.120, 535.680], ["M9", 69.120, 542.880], ["M9", 77.760, 528.480],
    ["M9", 77.760, 535.680], ["M9", 77.760, 542.880], ["M9", 138.240, 528.480], ["M9", 138.240, 535.680],
    ["M9", 138.240, 542.880], ["M9", 146.880, 528.480], ["M9", 146.880, 535.680], ["M9", 146.880, 542.880],
    ["M9", 207.360, 528.480], ["M9", 207.360, 535.680], ["M9", 207.360, 542.880], ["M9", 216.000, 528.480],
    ["M9", 216.000, 535.680], ["M9", 216.000, 542.880], ["M9", 276.480, 528.480], ["M9", 276.480, 535.680],
    ["M9", 276.480, 542.880], ["M9", 285.120, 528.480], ["M9", 285.120, 535.680], ["M9", 285.120, 542.880],
    ["M9", 345.600, 528.480], ["M9", 345.600, 535.680], ["M9", 345.600, 542.880], ["M9", 354.240, 528.480],
    ["M9", 354.240, 535.680], ["M9", 354.240, 542.880], ["M9", 414.720, 528.480], ["M9", 414.720, 535.680],
    ["M9", 414.720, 542.880], ["M9", 423.360, 528.480], ["M9", 423.360, 535.680], ["M9", 423.360, 542.880],
]
sources.VSS = [
    ["M9", 56.160, 10.080], ["M9", 56.160, 17.280], ["M9", 56.160, 24.480], ["M9", 64.800, 10.080],
    ["M9", 64.800, 17.280], ["M9", 64.800, 24.480], ["M9", 125.280, 10.080], ["M9", 125.280, 17.280],
    ["M9", 125.280, 24.480], ["M9", 133.920, 10.080], ["M9", 133.920, 17.280], ["M9", 133.920, 24.480],
    ["M9", 194.400, 10.080], ["M9", 194.400, 17.280], ["M9", 194.400, 24.480], ["M9", 203.040, 10.080],
    ["M9", 203.040, 17.280], ["M9", 203.040, 24.480], ["M9", 263.520, 10.080], ["M9", 263.520, 17.280],
    ["M9", 263.520, 24.480], ["M9", 272.160, 10.080], ["M9", 272.160, 17.280], ["M9", 272.160, 24.480],
    ["M9", 332.640, 10.080], ["M9", 332.640, 17.280], ["M9", 332.640, 24.480], ["M9", 341.280, 10.080],
    ["M9", 341.280, 17.280], ["M9", 341.280, 24.480], ["M9", 401.760, 10.080], ["M9", 401.760, 17.280],
    ["M9", 401.760, 24.480], ["M9", 410.400, 10.080], ["M9", 410.400, 17.280], ["M9", 410.400, 24.480],
    ["M9", 38.880, 44.640], ["M9", 38.880, 51.840], ["M9", 38.880, 59.040], ["M9", 47.520, 44.640],
    ["M9", 47.520, 51.840], ["M9", 47.520, 59.040], ["M9", 108.000, 44.640], ["M9", 108.000, 51.840],
    ["M9", 108.000, 59.040], ["M9", 116.640, 44.640], ["M9", 116.640, 51.840], ["M9", 116.640, 59.040],
    ["M9", 177.120, 44.640], ["M9", 177.120, 51.840], ["M9", 177.120, 59.040], ["M9", 185.760, 44.640],
    ["M9", 185.760, 51.840], ["M9", 185.760, 59.040], ["M9", 246.240, 44.640], ["M9", 246.240, 51.840],
    ["M9", 246.240, 59.040], ["M9", 254.880, 44.640], ["M9", 254.880, 51.840], ["M9", 254.880, 59.040],
    ["M9", 315.360, 44.640], ["M9", 315.360, 51.840], ["M9", 315.360, 59.040], ["M9", 324.000, 44.640],
    ["M9", 324.000, 51.840], ["M9", 324.000, 59.040], ["M9", 384.480, 44.640], ["M9", 384.480, 51.840],
    ["M9", 384.480, 59.040], ["M9", 393.120, 44.640], ["M9", 393.120, 51.840], ["M9", 393.120, 59.040],
    ["M9", 453.600, 44.640], ["M9", 453.600, 51.840], ["M9", 453.600, 59.040], ["M9", 462.240, 44.640],
    ["M9", 462.240, 51.840], ["M9", 462.240, 59.040], ["M9", 56.160, 79.200], ["M9", 56.160, 86.400],
    ["M9", 56.160, 93.600], ["M9", 64.800, 79.200], ["M9", 64.800, 86.400], ["M9", 64.800, 93.600],
    ["M9", 125.280, 79.200], ["M9", 125.280, 86.400], ["M9", 125.280, 93.600], ["M9", 133.920, 79.200],
    ["M9", 133.920, 86.400], ["M9", 133.920, 93.600], ["M9", 194.400, 79.200], ["M9", 194.400, 86.400],
    ["M9", 194.400, 93.600], ["M9", 203.040, 79.200], ["M9", 203.040, 86.400], ["M9", 203.040, 93.600],
    ["M9", 263.520, 79.200], ["M9", 263.520, 86.400], ["M9", 263.520, 93.600], ["M9", 272.160, 79.200],
    ["M9", 272.160, 86.400], ["M9", 272.160, 93.600], ["M9", 332.640, 79.200], ["M9", 332.640, 86.400],
    ["M9", 332.640, 93.600], ["M9", 341.280, 79.200], ["M9", 341.280, 86.400], ["M9", 341.280, 93.600],
    ["M9", 401.760, 79.200], ["M9", 401.760, 86.400], ["M9", 401.760, 93.600], ["M9", 410.400, 79.200],
    ["M9", 410.400, 86.400], ["M9", 410.400, 93.600], ["M9", 38.880, 113.760], ["M9", 38.880, 120.960],
    ["M9", 38.880, 128.160], ["M9", 47.520, 113.760], ["M9", 47.520, 120.960], ["M9", 47.520, 128.160],
    ["M9", 108.000, 113.760], ["M9", 108.000, 120.960], ["M9", 108.000, 128.160], ["M9", 116.640, 113.760],
    ["M9", 116.640, 120.960], ["M9", 116.640, 128.160], ["M9", 177.120, 113.760], ["M9", 177.120, 120.960],
    ["M9", 177.120, 128.160], ["M9", 185.760, 113.760], ["M9", 185.760, 120.960], ["M9", 185.760, 128.160],
    ["M9", 246.240, 113.760], ["M9", 246.240, 120.960], ["M9", 246.240, 128.160], ["M9", 254.880, 113.760],
    ["M9", 254.880, 120.960], ["M9", 254.880, 128.160], ["M9", 315.360, 113.760], ["M9", 315.360, 120.960],
    ["M9", 315.360, 128.160], ["M9", 324.000, 113.760], ["M9", 324.000, 120.960], ["M9", 324.000, 128.160],
    ["M9", 384.480, 113.760], ["M9", 384.480, 120.960], ["M9", 384.480, 128.160], ["M9", 393.120, 113.760],
    ["M9", 393.120, 120.960], ["M9", 393.120, 128.160], ["M9", 453.600, 113.760], ["M9", 453.600, 120.960],
    ["M9", 453.600, 128.160], ["M9", 462.240, 113.760], ["M9", 462.240, 120.960], ["M9", 462.240, 128.160],
    ["M9", 56.160, 148.320], ["M9", 56.160, 155.520], ["M9", 56.160, 162.720], ["M9", 64.800, 148.320],
    ["M9", 64.800, 155.520], ["M9", 64.800, 162.720], ["M9", 125.280, 148.320], ["M9", 125.280, 155.520],
    ["M9", 125.280, 162.720], ["M9", 133.920, 148.320], ["M9", 133.920, 155.520], ["M9", 133.920, 162.720],
    ["M9", 194.400, 148.320], ["M9", 194.400, 155.520], ["M9", 194.400, 162.720], ["M9", 203.040, 148.320],
    ["M9", 203.040, 155.520], ["M9", 203.040, 162.720], ["M9", 263.520, 148.320], ["M9", 263.520, 155.520],
    ["M9", 263.520, 162.720], ["M9", 272.160, 148.320], ["M9", 272.160, 155.520], ["M9", 272.160, 162.720],
    ["M9", 332.640, 148.320], ["M9", 332.640, 155.520], ["M9", 332.640, 162.720], ["M9", 341.280, 148.320],
    ["M9", 341.280, 155.520], ["M9", 341.280, 162.720], ["M9", 401.760, 148.320], ["M9", 401.760, 155.520],
    ["M9", 401.760, 162.720], ["M9", 410.400, 148.320], ["M9", 410.400, 155.520], ["M9", 410.400, 162.720],
    ["M9", 38.880, 182.880], ["M9", 38.880, 190.080], ["M9", 38.880, 197.280], ["M9", 47.520, 182.880],
    ["M9", 47.520, 190.080], ["M9", 47.520, 197.280], ["M9", 108.000, 182.880], ["M9", 108.000, 190.080],
    ["M9", 108.000, 197.280], ["M9", 116.640, 182.880], ["M9", 116.640, 190.080], ["M9", 116.640, 197.280],
    ["M9", 177.120, 182.880], ["M9", 177.120, 190.080], ["M9", 177.120, 197.280], ["M9", 185.760, 182.880],
    ["M9", 185.760, 190.080], ["M9", 185.760, 197.280], ["M9", 246.240, 182.880], ["M9", 246.240, 190.080],
    ["M9", 246.240, 197.280], ["M9", 254.880, 182.880], ["M9", 254.880, 190.080], ["M9", 254.880, 197.280],
    ["M9", 315.360, 182.880], ["M9", 315.360, 190.080], ["M9", 315.360, 197.280], ["M9", 324.000, 182.880],
    ["M9", 324.000, 190.080], ["M9", 324.000, 197.280], ["M9", 384.480, 182.880], ["M9", 384.480, 190.080],
    ["M9", 384.480, 197.280], ["M9", 393.120, 182.880], ["M9", 393.120, 190.080], ["M9", 393.120, 197.280],
    ["M9", 453.600, 182.880], ["M9", 453.600, 190.080], ["M9", 453.600, 197.280], ["M9", 462.240, 182.880],
    ["M9", 462.240, 190.080], ["M9", 462.240, 197.280], ["M9", 56.160, 217.440], ["M9", 56.160, 224.640],
    ["M9", 56.160, 231.840], ["M9", 64.800, 217.440], ["M9", 64.800, 224.640], ["M9", 64.800, 231.840],
    ["M9", 125.280, 217.440], ["M9", 125.280, 224.640], ["M9", 125.280, 231.840], ["M9", 133.920, 217.440],
    ["M9", 133.920, 224.640], ["M9", 133.920, 231.840], ["M9", 194.400, 217.440], ["M9", 194.400, 224.640],
    ["M9", 194.400, 231.840], ["M9", 203.040, 217.440], ["M9", 203.040, 224.640], ["M9", 203.040, 231.840],
    ["M9", 263.520, 217.440], ["M9", 263.520, 224.640], ["M9", 263.520, 231.840], ["M9", 272.160, 217.440],
    ["M9", 272.160, 224.640], ["M9", 272.160, 231.840], ["M9", 332.640, 217.440], ["M9", 332.640, 224.640],
    ["M9", 332.640, 231.840], ["M9", 341.280, 217.440], ["M9", 341.280, 224.640], ["M9", 341.280, 231.840],
    ["M9", 401.760, 217.440], ["M9", 401.760, 224.640], ["M9", 401.760, 231.840], ["M9", 410.400, 217.440],
    ["M9", 410.400, 224.640], ["M9", 410.400, 231.840], ["M9", 38.880, 252.000], ["M9", 38.880, 259.200],
    ["M9", 38.880, 266.400], ["M9", 47.520, 252.000], ["M9", 47.520, 259.200], ["M9", 47.520, 266.400],
    ["M9", 108.000, 252.000], ["M9", 108.000, 259.200], ["M9", 108.000, 266.400], ["M9", 116.640, 252.000],
    ["M9", 116.640, 259.200], ["M9", 116.640, 266.400], ["M9", 177.120, 252.000], ["M9", 177.120, 259.200],
    ["M9", 177.120, 266.400], ["M9", 185.760, 252.000], ["M9", 185.760, 259.200], ["M9", 185.760, 266.400],
    ["M9", 246.240, 252.000], ["M9", 246.240, 259.200], ["M9", 246.240, 266.400], ["M9", 254.880, 252.000],
    ["M9", 254.880, 259.200], ["M9", 254.880, 266.400], ["M9", 315.360, 252.000], ["M9", 315.360, 259.200],
    ["M9", 315.360, 266.400], ["M9", 324.000, 252.000], ["M9", 324.000, 259.200], ["M9", 324.000, 266.400],
    ["M9", 384.480, 252.000], ["M9", 384.480, 259.200], ["M9", 384.480, 266.400], ["M9", 393.120, 252.000],
    ["M9", 393.120, 259.200], ["M9", 393.120, 266.400], ["M9", 453.600, 252.000], ["M9", 453.600, 259.200],
    ["M9", 453.600, 266.400], ["M9", 462.240, 252.000], ["M9", 462.240, 259.200], ["M9", 462.240, 266.400],
    ["M9", 56.160, 286.560], ["M9", 56.160, 293.760], ["M9", 56.160, 300.960], ["M9", 64.800, 286.560],
    ["M9", 64.800, 293.760], ["M9", 64.800, 300.960], ["M9", 125.280, 286.560], ["M9", 125.280, 293.760],
    ["M9", 125.280, 300.960], ["M9", 133.920, 286.560], ["M9", 133.920, 293.760], ["M9", 133.920, 300.960],
    ["M9", 194.400, 286.560], ["M9", 194.400, 293.760], ["M9", 194.400, 300.960], ["M9", 203.040, 286.560],
    ["M9", 203.040, 293.760], ["M9", 203.040, 300.960], ["M9", 263.520, 286.560], ["M9", 263.520, 293.760],
    ["M9", 263.520, 300.960], ["M9", 272.160, 286.560], ["M9", 272.160, 293.760], ["M9", 272.160, 300.960],
    ["M9", 332.640, 286.560], ["M9", 332.640, 293.760], ["M9", 332.640, 300.960], ["M9", 341.280, 286.560],
    ["M9", 341.280, 293.760], ["M9", 341.280, 300.960], ["M9", 401.760, 286.560], ["M9", 401.760, 293.760],
    ["M9", 401.760, 300.960], ["M9", 410.400, 286.560], ["M9", 410.400, 293.760], ["M9", 410.400, 300.960],
    ["M9", 38.880, 321.120], ["M9", 38.880, 328.320], ["M9", 38.880, 335.520], ["M9", 47.520, 321.120],
    ["M9", 47.520, 328.320], ["M9", 47.520, 335.520], ["M9", 108.000, 321.120], ["M9", 108.000, 328.320],
    ["M9", 108.000, 335.520], ["M9", 116.640, 321.120], ["M9", 116.640, 328.320], ["M9", 116.640, 335.520],
    ["M9", 177.120, 321.120], ["M9", 177.120, 328.320], ["M9", 177.120, 335.520], ["M9", 185.760, 321.120],
    ["M9", 185.760, 328.320], ["M9", 185.760, 335.520], ["M9", 246.240, 321.120], ["M9", 246.240, 328.320],
    ["M9", 246.240, 335.520], ["M9", 254.880, 321.120], ["M9", 254.880, 328.320], ["M9", 254.880, 335.520],
    ["M9", 315.360, 321.120], ["M9", 315.360, 328.320], ["M9", 315.360, 335.520], ["M9", 324.000, 321.120],
    ["M9", 324.000, 328.320], ["M9", 324.000, 335.520], ["M9", 384.480, 321.120], ["M9", 384.480, 328.320],
    ["M9", 384.480, 335.520], ["M9", 393.120, 321.120], ["M9", 393.120, 328.320], ["M9", 393.120, 335.520],
    ["M9", 453.600, 321.120], ["M9", 453.600, 328.320], ["M9", 453.600, 335.520], ["M9", 462.240, 321.120],
    ["M9", 462.240, 328.320], ["M9", 462.240, 335.520], ["M9", 56.160, 355.680], ["M9", 56.160, 362.880],
    ["M9", 56.160, 370.080], ["M9", 64.800, 355.680], ["M9", 64.800, 362.880], ["M9", 64.800, 370.080],
    ["M9", 125.280, 355.680], ["M9", 125.280, 362.880], ["M9", 125.280, 370.080], ["M9", 133.920, 355.680],
    ["M9", 133.920, 362.880], ["M9", 133.920, 370.080], ["M9", 194.400, 355.680], ["M9", 194.400, 362.880],
    ["M9", 194.400, 370.080], ["M9", 203.040, 355.680], ["M9", 203.040, 362.880], ["M9", 203.040, 370.080],
    ["M9", 263.520, 355.680], ["M9", 263.520, 362.880], ["M9", 263.520, 370.080], ["M9", 272.160, 355.680],
    ["M9", 272.160, 362.880], ["M9", 272.160, 370.080], ["M9", 332.640, 355.680], ["M9", 332.640, 362.880],
    ["M9", 332.640, 370.080], ["M9", 341.280, 355.680], ["M9", 341.280, 362.880], ["M9", 341.280, 370.080],
    ["M9", 401.760, 355.680], ["M9", 401.760, 362.880], ["M9", 401.760, 370.080], ["M9", 410.400, 355.680],
    ["M9", 410.400, 362.880], ["M9", 410.400, 370.080], ["M9", 38.880, 390.240], ["M9", 38.880, 397.440],
    ["M9", 38.880, 404.640], ["M9", 47.520, 390.240], ["M9", 47.520, 397.440], ["M9", 47.520, 404.640],
    ["M9", 108.000, 390.240], ["M9", 108.000, 397.440], ["M9", 108.000, 404.640], ["M9", 116.640, 390.240],
    ["M9", 116.640, 397.440], ["M9", 116.640, 404.640], ["M9", 177.120, 390.240], ["M9", 177.120, 397.440],
    ["M9", 177.120, 404.640], ["M9", 185.760, 390.240], ["M9", 185.760, 397.440], ["M9", 185.760, 404.640],
    ["M9", 246.240, 390.240], ["M9", 246.240, 397.440], ["M9", 246.240, 404.640], ["M9", 254.880, 390.240],
    ["M9", 254.880, 397.440], ["M9", 254.880, 404.640], ["M9", 315.360, 390.240], ["M9", 315.360, 397.440],
    ["M9", 315.360, 404.640], ["M9", 324.000, 390.240], ["M9", 324.000, 397.440], ["M9", 324.000, 404.640],
    ["M9", 384.480, 390.240], ["M9", 384.480, 397.440], ["M9", 384.480, 404.640], ["M9", 393.120, 390.240],
    ["M9", 393.120, 397.440], ["M9", 393.120, 404.640], ["M9", 453.600, 390.240], ["M9", 453.600, 397.440],
    ["M9", 453.600, 404.640], ["M9", 462.240, 390.240], ["M9", 462.240, 397.440], ["M9", 462.240, 404.640],
    ["M9", 56.160, 424.800], ["M9", 56.160, 432.000], ["M9", 56.160, 439.200], ["M9", 64.800, 424.800],
    ["M9", 64.800, 432.000], ["M9", 64.800, 439.200], ["M9", 125.280, 424.800], ["M9", 125.280, 432.000],
    ["M9", 125.280, 439.200], ["M9", 133.920, 424.800], ["M9", 133.920, 432.000], ["M9", 133.920, 439.200],
    ["M9", 194.400, 424.800], ["M9", 194.400, 432.000], ["M9", 194.400, 439.200], ["M9", 203.040, 424.800],
    ["M9", 203.040, 432.000], ["M9", 203.040, 439.200], ["M9", 263.520, 424.800], ["M9", 263.520, 432.000],
    ["M9", 263.520, 439.200], ["M9", 272.160, 424.800], ["M9", 272.160, 432.000], ["M9", 272.160, 439.200],
    ["M9", 332.640, 424.800], ["M9", 332.640, 432.000], ["M9", 332.640, 439.200], ["M9", 341.280, 424.800],
    ["M9", 341.280, 432.000], ["M9", 341.280, 439.200], ["M9", 401.760, 424.800], ["M9", 401.760, 432.000],
    ["M9", 401.760, 439.200], ["M9", 410.400, 424.800], ["M9", 410.400, 432.000], ["M9", 410.400, 439.200],
    ["M9", 38.880, 459.360], ["M9", 38.880, 466.560], ["M9", 38.880, 473.760], ["M9", 47.520, 459.360],
    ["M9", 47.520, 466.560], ["M9", 47.520, 473.760], ["M9", 108.000, 459.360], ["M9", 108.000, 466.560],
    ["M9", 108.000, 473.760], ["M9", 116.640, 459.360], ["M9", 116.640, 466.560], ["M9", 116.640, 473.760],
    ["M9", 177.120, 459.360], ["M9", 177.120, 466.560], ["M9", 177.120, 473.760], ["M9", 185.760, 459.360],
    ["M9", 185.760, 466.560], ["M9", 185.760, 473.760], ["M9", 246.240, 459.360], ["M9", 246.240, 466.560],
    ["M9", 246.240, 473.760], ["M9", 254.880, 459.360], ["M9", 254.880, 466.560], ["M9", 254.880, 473.760],
    ["M9", 315.360, 459.360], ["M9", 315.360, 466.560], ["M9", 315.360, 473.760], ["M9", 324.000, 459.360],
    ["M9", 324.000, 466.560], ["M9", 324.000, 473.760], ["M9", 384.480, 459.360], ["M9", 384.480, 466.560],
    ["M9", 384.480, 473.760], ["M9", 393.120, 459.360], ["M9", 393.120, 466.560], ["M9", 393.120, 473.760],
    ["M9", 453.600, 459.360], ["M9", 453.600, 466.560], ["M9", 453.600, 473.760], ["M9", 462.240, 459.360],
    ["M9", 462.240, 466.560], ["M9", 462.240, 473.760], ["M9", 56.160, 493.920], ["M9", 56.160, 501.120],
    ["M9", 56.160, 508.320], ["M9", 64.800, 493.920], ["M9", 64.800, 501.120], ["M9", 64.800, 508.320],
    ["M9", 125.280, 493.920], ["M9", 125.280, 501.120], ["M9", 125.280, 508.320], ["M9", 133.920, 493.920],
    ["M9", 133.920, 501.120], ["M9", 133.920, 508.320], ["M9", 194.400, 493.920], ["M9", 194.400, 501.120],
    ["M9", 194.400, 508.320], ["M9", 203.040, 493.920], ["M9", 203.040, 501.120], ["M9", 203.040, 508.320],
    ["M9", 263.520, 493.920], ["M9", 263.520, 501.120], ["M9", 263.520, 508.320], ["M9", 272.160, 493.920],
    ["M9", 272.160, 501.120], ["M9", 272.160, 508.320], ["M9", 332.640, 493.920], ["M9", 332.640, 501.120],
    ["M9", 332.640, 508.320], ["M9", 341.280, 493.920], ["M9", 341.280, 501.120], ["M9", 341.280, 508.320],
    ["M9", 401.760, 493.920], ["M9", 401.760, 501.120], ["M9", 401.760, 508.320], ["M9", 410.400, 493.920],
    ["M9", 410.400, 501.120], ["M9", 410.400, 508.320], ["M9", 38.880, 528.480], ["M9", 38.880, 535.680],
    ["M9", 38.880, 542.880], ["M9", 47.520, 528.480], ["M9", 47.520, 535.680], ["M9", 47.520, 542.880],
    ["M9", 108.000, 528.480], ["M9", 108.000, 535.680], ["M9", 108.000, 542.880], ["M9", 116.640, 528.480],
    ["M9", 116.640, 535.680], ["M9", 116.640, 542.880], ["M9", 177.120, 528.480], ["M9", 177.120, 535.680],
    ["M9", 177.120, 542.880], ["M9", 185.760, 528.480], ["M9", 185.760, 535.680], ["M9", 185.760, 542.880],
    ["M9", 246.240, 528.480], ["M9", 246.240, 535.680], ["M9", 246.240, 542.880], ["M9", 254.880, 528.480],
    ["M9", 254.880, 535.680], ["M9", 254.880, 542.880], ["M9", 315.360, 528.480], ["M9", 315.360, 535.680],
    ["M9", 315.360, 542.880], ["M9", 324.000, 528.480], ["M9", 324.000, 535.680], ["M9", 324.000, 542.880],
    ["M9", 384.480, 528.480], ["M9", 384.480, 535.680], ["M9", 384.480, 542.880], ["M9", 393.120, 528.480],
    ["M9", 393.120, 535.680], ["M9", 393.120, 542.880], ["M9", 453.600, 528.480], ["M9", 453.600, 535.680],
    ["M9", 453.600, 542.880], ["M9", 462.240, 528.480], ["M9", 462.240, 535.680], ["M9", 462.240, 542.880],
]

# hand-off views: the committed ones equal those that make handoff has just
# built from the final layout
[[rebuilt]]
committed = "views/age_top/*.lef"
built     = "build/handoff/age_top/views/*.lef"

[[rebuilt]]
committed = "views/age_top/*.sdc"
built     = "build/handoff/age_top/views/*.sdc"
