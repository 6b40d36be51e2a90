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

# slice bench: traffic at full rate, the crossbar write skid, flush
# returns, paired ingress, a paused read in step with the ingress, one-cycle
# flushes, the crossbar write's priority after a flush, and random traffic
# checked against a model of the specification at the slice's pins
[[extra_bench]]
top       = "age_slice_tb"
files     = ["tb/age_slice_tb.sv"]
plusargs  = ["+test=workload", "+test=crossbar_write", "+test=flush_free", "+test=ingress_pairs",
             "+test=read_pause", "+test=flush_pulse", "+test=flush_priority", "+test=random +seed=1",
             "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4", "+test=port_drop"]
timescale = "1ns/1ps"

# port budgets, derived from the top (design specification, section 5.2)
[[timing.port]]
name      = "link_*"
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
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

# supply feeds: the top's M7 pairs over each slice (VDD then VSS, 0.864 um
# apart, a pair at each end of the M6 pins and 10.576 um between pairs)
# land on the slice's M6 straps; written by scripts/slice_sources.py
[power]
sources.VDD = [
    ["M6", 0.288, 1.464], ["M6", 0.288, 5.784], ["M6", 0.288, 10.104], ["M6", 0.288, 14.424],
    ["M6", 0.288, 18.744], ["M6", 0.288, 23.064], ["M6", 0.288, 27.384], ["M6", 0.288, 31.704],
    ["M6", 0.288, 36.024], ["M6", 0.288, 40.344], ["M6", 0.288, 44.664], ["M6", 0.288, 48.984],
    ["M6", 0.288, 53.304], ["M6", 0.288, 57.624], ["M6", 0.288, 61.944], ["M6", 0.288, 66.264],
    ["M6", 0.288, 70.584], ["M6", 0.288, 74.904], ["M6", 0.288, 79.224], ["M6", 0.288, 83.544],
    ["M6", 0.288, 87.864], ["M6", 0.288, 92.184], ["M6", 0.288, 96.504], ["M6", 0.288, 100.824],
    ["M6", 0.288, 105.144], ["M6", 0.288, 109.464], ["M6", 0.288, 113.784], ["M6", 0.288, 118.104],
    ["M6", 10.864, 1.464], ["M6", 10.864, 5.784], ["M6", 10.864, 10.104], ["M6", 10.864, 14.424],
    ["M6", 10.864, 18.744], ["M6", 10.864, 23.064], ["M6", 10.864, 27.384], ["M6", 10.864, 31.704],
    ["M6", 10.864, 36.024], ["M6", 10.864, 40.344], ["M6", 10.864, 44.664], ["M6", 10.864, 48.984],
    ["M6", 10.864, 53.304], ["M6", 10.864, 57.624], ["M6", 10.864, 61.944], ["M6", 10.864, 66.264],
    ["M6", 10.864, 70.584], ["M6", 10.864, 74.904], ["M6", 10.864, 79.224], ["M6", 10.864, 83.544],
    ["M6", 10.864, 87.864], ["M6", 10.864, 92.184], ["M6", 10.864, 96.504], ["M6", 10.864, 100.824],
    ["M6", 10.864, 105.144], ["M6", 10.864, 109.464], ["M6", 10.864, 113.784], ["M6", 10.864, 118.104],
    ["M6", 21.440, 1.464], ["M6", 21.440, 5.784], ["M6", 21.440, 10.104], ["M6", 21.440, 14.424],
    ["M6", 21.440, 18.744], ["M6", 21.440, 23.064], ["M6", 21.440, 27.384], ["M6", 21.440, 31.704],
    ["M6", 21.440, 36.024], ["M6", 21.440, 40.344], ["M6", 21.440, 44.664], ["M6", 21.440, 48.984],
    ["M6", 21.440, 53.304], ["M6", 21.440, 57.624], ["M6", 21.440, 61.944], ["M6", 21.440, 66.264],
    ["M6", 21.440, 70.584], ["M6", 21.440, 74.904], ["M6", 21.440, 79.224], ["M6", 21.440, 83.544],
    ["M6", 21.440, 87.864], ["M6", 21.440, 92.184], ["M6", 21.440, 96.504], ["M6", 21.440, 100.824],
    ["M6", 21.440, 105.144], ["M6", 21.440, 109.464], ["M6", 21.440, 113.784], ["M6", 21.440, 118.104],
    ["M6", 32.016, 1.464], ["M6", 32.016, 5.784], ["M6", 32.016, 10.104], ["M6", 32.016, 14.424],
    ["M6", 32.016, 18.744], ["M6", 32.016, 23.064], ["M6", 32.016, 27.384], ["M6", 32.016, 31.704],
    ["M6", 32.016, 36.024], ["M6", 32.016, 40.344], ["M6", 32.016, 44.664], ["M6", 32.016, 48.984],
    ["M6", 32.016, 53.304], ["M6", 32.016, 57.624], ["M6", 32.016, 61.944], ["M6", 32.016, 66.264],
    ["M6", 32.016, 70.584], ["M6", 32.016, 74.904], ["M6", 32.016, 79.224], ["M6", 32.016, 83.544],
    ["M6", 32.016, 87.864], ["M6", 32.016, 92.184], ["M6", 32.016, 96.504], ["M6", 32.016, 100.824],
    ["M6", 32.016, 105.144], ["M6", 32.016, 109.464], ["M6", 32.016, 113.784], ["M6", 32.016, 118.104],
    ["M6", 42.592, 1.464], ["M6", 42.592, 5.784], ["M6", 42.592, 10.104], ["M6", 42.592, 14.424],
    ["M6", 42.592, 18.744], ["M6", 42.592, 23.064], ["M6", 42.592, 27.384], ["M6", 42.592, 31.704],
    ["M6", 42.592, 36.024], ["M6", 42.592, 40.344], ["M6", 42.592, 44.664], ["M6", 42.592, 48.984],
    ["M6", 42.592, 53.304], ["M6", 42.592, 57.624], ["M6", 42.592, 61.944], ["M6", 42.592, 66.264],
    ["M6", 42.592, 70.584], ["M6", 42.592, 74.904], ["M6", 42.592, 79.224], ["M6", 42.592, 83.544],
    ["M6", 42.592, 87.864], ["M6", 42.592, 92.184], ["M6", 42.592, 96.504], ["M6", 42.592, 100.824],
    ["M6", 42.592, 105.144], ["M6", 42.592, 109.464], ["M6", 42.592, 113.784], ["M6", 42.592, 118.104],
    ["M6", 53.168, 1.464], ["M6", 53.168, 5.784], ["M6", 53.168, 10.104], ["M6", 53.168, 14.424],
    ["M6", 53.168, 18.744], ["M6", 53.168, 23.064], ["M6", 53.168, 27.384], ["M6", 53.168, 31.704],
    ["M6", 53.168, 36.024], ["M6", 53.168, 40.344], ["M6", 53.168, 44.664], ["M6", 53.168, 48.984],
    ["M6", 53.168, 53.304], ["M6", 53.168, 57.624], ["M6", 53.168, 61.944], ["M6", 53.168, 66.264],
    ["M6", 53.168, 70.584], ["M6", 53.168, 74.904], ["M6", 53.168, 79.224], ["M6", 53.168, 83.544],
    ["M6", 53.168, 87.864], ["M6", 53.168, 92.184], ["M6", 53.168, 96.504], ["M6", 53.168, 100.824],
    ["M6", 53.168, 105.144], ["M6", 53.168, 109.464], ["M6", 53.168, 113.784], ["M6", 53.168, 118.104],
    ["M6", 63.744, 1.464], ["M6", 63.744, 5.784], ["M6", 63.744, 10.104], ["M6", 63.744, 14.424],
    ["M6", 63.744, 18.744], ["M6", 63.744, 23.064], ["M6", 63.744, 27.384], ["M6", 63.744, 31.704],
    ["M6", 63.744, 36.024], ["M6", 63.744, 40.344], ["M6", 63.744, 44.664], ["M6", 63.744, 48.984],
    ["M6", 63.744, 53.304], ["M6", 63.744, 57.624], ["M6", 63.744, 61.944], ["M6", 63.744, 66.264],
    ["M6", 63.744, 70.584], ["M6", 63.744, 74.904], ["M6", 63.744, 79.224], ["M6", 63.744, 83.544],
    ["M6", 63.744, 87.864], ["M6", 63.744, 92.184], ["M6", 63.744, 96.504], ["M6", 63.744, 100.824],
    ["M6", 63.744, 105.144], ["M6", 63.744, 109.464], ["M6", 63.744, 113.784], ["M6", 63.744, 118.104],
    ["M6", 74.320, 1.464], ["M6", 74.320, 5.784], ["M6", 74.320, 10.104], ["M6", 74.320, 14.424],
    ["M6", 74.320, 18.744], ["M6", 74.320, 23.064], ["M6", 74.320, 27.384], ["M6", 74.320, 31.704],
    ["M6", 74.320, 36.024], ["M6", 74.320, 40.344], ["M6", 74.320, 44.664], ["M6", 74.320, 48.984],
    ["M6", 74.320, 53.304], ["M6", 74.320, 57.624], ["M6", 74.320, 61.944], ["M6", 74.320, 66.264],
    ["M6", 74.320, 70.584], ["M6", 74.320, 74.904], ["M6", 74.320, 79.224], ["M6", 74.320, 83.544],
    ["M6", 74.320, 87.864], ["M6", 74.320, 92.184], ["M6", 74.320, 96.504], ["M6", 74.320, 100.824],
    ["M6", 74.320, 105.144], ["M6", 74.320, 109.464], ["M6", 74.320, 113.784], ["M6", 74.320, 118.104],
    ["M6", 84.896, 1.464], ["M6", 84.896, 5.784], ["M6", 84.896, 10.104], ["M6", 84.896, 14.424],
    ["M6", 84.896, 18.744], ["M6", 84.896, 23.064], ["M6", 84.896, 27.384], ["M6", 84.896, 31.704],
    ["M6", 84.896, 36.024], ["M6", 84.896, 40.344], ["M6", 84.896, 44.664], ["M6", 84.896, 48.984],
    ["M6", 84.896, 53.304], ["M6", 84.896, 57.624], ["M6", 84.896, 61.944], ["M6", 84.896, 66.264],
    ["M6", 84.896, 70.584], ["M6", 84.896, 74.904], ["M6", 84.896, 79.224], ["M6", 84.896, 83.544],
    ["M6", 84.896, 87.864], ["M6", 84.896, 92.184], ["M6", 84.896, 96.504], ["M6", 84.896, 100.824],
    ["M6", 84.896, 105.144], ["M6", 84.896, 109.464], ["M6", 84.896, 113.784], ["M6", 84.896, 118.104],
    ["M6", 95.472, 1.464], ["M6", 95.472, 5.784], ["M6", 95.472, 10.104], ["M6", 95.472, 14.424],
    ["M6", 95.472, 18.744], ["M6", 95.472, 23.064], ["M6", 95.472, 27.384], ["M6", 95.472, 31.704],
    ["M6", 95.472, 36.024], ["M6", 95.472, 40.344], ["M6", 95.472, 44.664], ["M6", 95.472, 48.984],
    ["M6", 95.472, 53.304], ["M6", 95.472, 57.624], ["M6", 95.472, 61.944], ["M6", 95.472, 66.264],
    ["M6", 95.472, 70.584], ["M6", 95.472, 74.904], ["M6", 95.472, 79.224], ["M6", 95.472, 83.544],
    ["M6", 95.472, 87.864], ["M6", 95.472, 92.184], ["M6", 95.472, 96.504], ["M6", 95.472, 100.824],
    ["M6", 95.472, 105.144], ["M6", 95.472, 109.464], ["M6", 95.472, 113.784], ["M6", 95.472, 118.104],
    ["M6", 106.048, 1.464], ["M6", 106.048, 5.784], ["M6", 106.048, 10.104], ["M6", 106.048, 14.424],
    ["M6", 106.048, 18.744], ["M6", 106.048, 23.064], ["M6", 106.048, 27.384], ["M6", 106.048, 31.704],
    ["M6", 106.048, 36.024], ["M6", 106.048, 40.344], ["M6", 106.048, 44.664], ["M6", 106.048, 48.984],
    ["M6", 106.048, 53.304], ["M6", 106.048, 57.624], ["M6", 106.048, 61.944], ["M6", 106.048, 66.264],
    ["M6", 106.048, 70.584], ["M6", 106.048, 74.904], ["M6", 106.048, 79.224], ["M6", 106.048, 83.544],
    ["M6", 106.048, 87.864], ["M6", 106.048, 92.184], ["M6", 106.048, 96.504], ["M6", 106.048, 100.824],
    ["M6", 106.048, 105.144], ["M6", 106.048, 109.464], ["M6", 106.048, 113.784], ["M6", 106.048, 118.104],
    ["M6", 116.624, 1.464], ["M6", 116.624, 5.784], ["M6", 116.624, 10.104], ["M6", 116.624, 14.424],
    ["M6", 116.624, 18.744], ["M6", 116.624, 23.064], ["M6", 116.624, 27.384], ["M6", 116.624, 31.704],
    ["M6", 116.624, 36.024], ["M6", 116.624, 40.344], ["M6", 116.624, 44.664], ["M6", 116.624, 48.984],
    ["M6", 116.624, 53.304], ["M6", 116.624, 57.624], ["M6", 116.624, 61.944], ["M6", 116.624, 66.264],
    ["M6", 116.624, 70.584], ["M6", 116.624, 74.904], ["M6", 116.624, 79.224], ["M6", 116.624, 83.544],
    ["M6", 116.624, 87.864], ["M6", 116.624, 92.184], ["M6", 116.624, 96.504], ["M6", 116.624, 100.824],
    ["M6", 116.624, 105.144], ["M6", 116.624, 109.464], ["M6", 116.624, 113.784], ["M6", 116.624, 118.104],
    ["M6", 127.200, 1.464], ["M6", 127.200, 5.784], ["M6", 127.200, 10.104], ["M6", 127.200, 14.424],
    ["M6", 127.200, 18.744], ["M6", 127.200, 23.064], ["M6", 127.200, 27.384], ["M6", 127.200, 31.704],
    ["M6", 127.200, 36.024], ["M6", 127.200, 40.344], ["M6", 127.200, 44.664], ["M6", 127.200, 48.984],
    ["M6", 127.200, 53.304], ["M6", 127.200, 57.624], ["M6", 127.200, 61.944], ["M6", 127.200, 66.264],
    ["M6", 127.200, 70.584], ["M6", 127.200, 74.904], ["M6", 127.200, 79.224], ["M6", 127.200, 83.544],
    ["M6", 127.200, 87.864], ["M6", 127.200, 92.184], ["M6", 127.200, 96.504], ["M6", 127.200, 100.824],
    ["M6", 127.200, 105.144], ["M6", 127.200, 109.464], ["M6", 127.200, 113.784], ["M6", 127.200, 118.104],
    ["M6", 137.776, 1.464], ["M6", 137.776, 5.784], ["M6", 137.776, 10.104], ["M6", 137.776, 14.424],
    ["M6", 137.776, 18.744], ["M6", 137.776, 23.064], ["M6", 137.776, 27.384], ["M6", 137.776, 31.704],
    ["M6", 137.776, 36.024], ["M6", 137.776, 40.344], ["M6", 137.776, 44.664], ["M6", 137.776, 48.984],
    ["M6", 137.776, 53.304], ["M6", 137.776, 57.624], ["M6", 137.776, 61.944], ["M6", 137.776, 66.264],
    ["M6", 137.776, 70.584], ["M6", 137.776, 74.904], ["M6", 137.776, 79.224], ["M6", 137.776, 83.544],
    ["M6", 137.776, 87.864], ["M6", 137.776, 92.184], ["M6", 137.776, 96.504], ["M6", 137.776, 100.824],
    ["M6", 137.776, 105.144], ["M6", 137.776, 109.464], ["M6", 137.776, 113.784], ["M6", 137.776, 118.104],
    ["M6", 148.352, 1.464], ["M6", 148.352, 5.784], ["M6", 148.352, 10.104], ["M6", 148.352, 14.424],
    ["M6", 148.352, 18.744], ["M6", 148.352, 23.064], ["M6", 148.352, 27.384], ["M6", 148.352, 31.704],
    ["M6", 148.352, 36.024], ["M6", 148.352, 40.344], ["M6", 148.352, 44.664], ["M6", 148.352, 48.984],
    ["M6", 148.352, 53.304], ["M6", 148.352, 57.624], ["M6", 148.352, 61.944], ["M6", 148.352, 66.264],
    ["M6", 148.352, 70.584], ["M6", 148.352, 74.904], ["M6", 148.352, 79.224], ["M6", 148.352, 83.544],
    ["M6", 148.352, 87.864], ["M6", 148.352, 92.184], ["M6", 148.352, 96.504], ["M6", 148.352, 100.824],
    ["M6", 148.352, 105.144], ["M6", 148.352, 109.464], ["M6", 148.352, 113.784], ["M6", 148.352, 118.104],
    ["M6", 158.928, 1.464], ["M6", 158.928, 5.784], ["M6", 158.928, 10.104], ["M6", 158.928, 14.424],
    ["M6", 158.928, 18.744], ["M6", 158.928, 23.064], ["M6", 158.928, 27.384], ["M6", 158.928, 31.704],
    ["M6", 158.928, 36.024], ["M6", 158.928, 40.344], ["M6", 158.928, 44.664], ["M6", 158.928, 48.984],
    ["M6", 158.928, 53.304], ["M6", 158.928, 57.624], ["M6", 158.928, 61.944], ["M6", 158.928, 66.264],
    ["M6", 158.928, 70.584], ["M6", 158.928, 74.904], ["M6", 158.928, 79.224], ["M6", 158.928, 83.544],
    ["M6", 158.928, 87.864], ["M6", 158.928, 92.184], ["M6", 158.928, 96.504], ["M6", 158.928, 100.824],
    ["M6", 158.928, 105.144], ["M6", 158.928, 109.464], ["M6", 158.928, 113.784], ["M6", 158.928, 118.104],
    ["M6", 169.504, 1.464], ["M6", 169.504, 5.784], ["M6", 169.504, 10.104], ["M6", 169.504, 14.424],
    ["M6", 169.504, 18.744], ["M6", 169.504, 23.064], ["M6", 169.504, 27.384], ["M6", 169.504, 31.704],
    ["M6", 169.504, 36.024], ["M6", 169.504, 40.344], ["M6", 169.504, 44.664], ["M6", 169.504, 48.984],
    ["M6", 169.504, 53.304], ["M6", 169.504, 57.624], ["M6", 169.504, 61.944], ["M6", 169.504, 66.264],
    ["M6", 169.504, 70.584], ["M6", 169.504, 74.904], ["M6", 169.504, 79.224], ["M6", 169.504, 83.544],
    ["M6", 169.504, 87.864], ["M6", 169.504, 92.184], ["M6", 169.504, 96.504], ["M6", 169.504, 100.824],
    ["M6", 169.504, 105.144], ["M6", 169.504, 109.464], ["M6", 169.504, 113.784], ["M6", 169.504, 118.104],
    ["M6", 180.080, 1.464], ["M6", 180.080, 5.784], ["M6", 180.080, 10.104], ["M6", 180.080, 14.424],
    ["M6", 180.080, 18.744], ["M6", 180.080, 23.064], ["M6", 180.080, 27.384], ["M6", 180.080, 31.704],
    ["M6", 180.080, 36.024], ["M6", 180.080, 40.344], ["M6", 180.080, 44.664], ["M6", 180.080, 48.984],
    ["M6", 180.080, 53.304], ["M6", 180.080, 57.624], ["M6", 180.080, 61.944], ["M6", 180.080, 66.264],
    ["M6", 180.080, 70.584], ["M6", 180.080, 74.904], ["M6", 180.080, 79.224], ["M6", 180.080, 83.544],
    ["M6", 180.080, 87.864], ["M6", 180.080, 92.184], ["M6", 180.080, 96.504], ["M6", 180.080, 100.824],
    ["M6", 180.080, 105.144], ["M6", 180.080, 109.464], ["M6", 180.080, 113.784], ["M6", 180.080, 118.104],
    ["M6", 190.656, 1.464], ["M6", 190.656, 5.784], ["M6", 190.656, 10.104], ["M6", 190.656, 14.424],
    ["M6", 190.656, 18.744], ["M6", 190.656, 23.064], ["M6", 190.656, 27.384], ["M6", 190.656, 31.704],
    ["M6", 190.656, 36.024], ["M6", 190.656, 40.344], ["M6", 190.656, 44.664], ["M6", 190.656, 48.984],
    ["M6", 190.656, 53.304], ["M6", 190.656, 57.624], ["M6", 190.656, 61.944], ["M6", 190.656, 66.264],
    ["M6", 190.656, 70.584], ["M6", 190.656, 74.904], ["M6", 190.656, 79.224], ["M6", 190.656, 83.544],
    ["M6", 190.656, 87.864], ["M6", 190.656, 92.184], ["M6", 190.656, 96.504], ["M6", 190.656, 100.824],
    ["M6", 190.656, 105.144], ["M6", 190.656, 109.464], ["M6", 190.656, 113.784], ["M6", 190.656, 118.104],
]
sources.VSS = [
    ["M6", 1.152, 1.080], ["M6", 1.152, 5.400], ["M6", 1.152, 9.720], ["M6", 1.152, 14.040],
    ["M6", 1.152, 18.360], ["M6", 1.152, 22.680], ["M6", 1.152, 27.000], ["M6", 1.152, 31.320],
    ["M6", 1.152, 35.640], ["M6", 1.152, 39.960], ["M6", 1.152, 44.280], ["M6", 1.152, 48.600],
    ["M6", 1.152, 52.920], ["M6", 1.152, 57.240], ["M6", 1.152, 61.560], ["M6", 1.152, 65.880],
    ["M6", 1.152, 70.200], ["M6", 1.152, 74.520], ["M6", 1.152, 78.840], ["M6", 1.152, 83.160],
    ["M6", 1.152, 87.480], ["M6", 1.152, 91.800], ["M6", 1.152, 96.120], ["M6", 1.152, 100.440],
    ["M6", 1.152, 104.760], ["M6", 1.152, 109.080], ["M6", 1.152, 113.400], ["M6", 1.152, 117.720],
    ["M6", 11.728, 1.080], ["M6", 11.728, 5.400], ["M6", 11.728, 9.720], ["M6", 11.728, 14.040],
    ["M6", 11.728, 18.360], ["M6", 11.728, 22.680], ["M6", 11.728, 27.000], ["M6", 11.728, 31.320],
    ["M6", 11.728, 35.640], ["M6", 11.728, 39.960], ["M6", 11.728, 44.280], ["M6", 11.728, 48.600],
    ["M6", 11.728, 52.920], ["M6", 11.728, 57.240], ["M6", 11.728, 61.560], ["M6", 11.728, 65.880],
    ["M6", 11.728, 70.200], ["M6", 11.728, 74.520], ["M6", 11.728, 78.840], ["M6", 11.728, 83.160],
    ["M6", 11.728, 87.480], ["M6", 11.728, 91.800], ["M6", 11.728, 96.120], ["M6", 11.728, 100.440],
    ["M6", 11.728, 104.760], ["M6", 11.728, 109.080], ["M6", 11.728, 113.400], ["M6", 11.728, 117.720],
    ["M6", 22.304, 1.080], ["M6", 22.304, 5.400], ["M6", 22.304, 9.720], ["M6", 22.304, 14.040],
    ["M6", 22.304, 18.360], ["M6", 22.304, 22.680], ["M6", 22.304, 27.000], ["M6", 22.304, 31.320],
    ["M6", 22.304, 35.640], ["M6", 22.304, 39.960], ["M6", 22.304, 44.280], ["M6", 22.304, 48.600],
    ["M6", 22.304, 52.920], ["M6", 22.304, 57.240], ["M6", 22.304, 61.560], ["M6", 22.304, 65.880],
    ["M6", 22.304, 70.200], ["M6", 22.304, 74.520], ["M6", 22.304, 78.840], ["M6", 22.304, 83.160],
    ["M6", 22.304, 87.480], ["M6", 22.304, 91.800], ["M6", 22.304, 96.120], ["M6", 22.304, 100.440],
    ["M6", 22.304, 104.760], ["M6", 22.304, 109.080], ["M6", 22.304, 113.400], ["M6", 22.304, 117.720],
    ["M6", 32.880, 1.080], ["M6", 32.880, 5.400], ["M6", 32.880, 9.720], ["M6", 32.880, 14.040],
    ["M6", 32.880, 18.360], ["M6", 32.880, 22.680], ["M6", 32.880, 27.000], ["M6", 32.880, 31.320],
    ["M6", 32.880, 35.640], ["M6", 32.880, 39.960], ["M6", 32.880, 44.280], ["M6", 32.880, 48.600],
    ["M6", 32.880, 52.920], ["M6", 32.880, 57.240], ["M6", 32.880, 61.560], ["M6", 32.880, 65.880],
    ["M6", 32.880, 70.200], ["M6", 32.880, 74.520], ["M6", 32.880, 78.840], ["M6", 32.880, 83.160],
    ["M6", 32.880, 87.480], ["M6", 32.880, 91.800], ["M6", 32.880, 96.120], ["M6", 32.880, 100.440],
    ["M6", 32.880, 104.760], ["M6", 32.880, 109.080], ["M6", 32.880, 113.400], ["M6", 32.880, 117.720],
    ["M6", 43.456, 1.080], ["M6", 43.456, 5.400], ["M6", 43.456, 9.720], ["M6", 43.456, 14.040],
    ["M6", 43.456, 18.360], ["M6", 43.456, 22.680], ["M6", 43.456, 27.000], ["M6", 43.456, 31.320],
    ["M6", 43.456, 35.640], ["M6", 43.456, 39.960], ["M6", 43.456, 44.280], ["M6", 43.456, 48.600],
    ["M6", 43.456, 52.920], ["M6", 43.456, 57.240], ["M6", 43.456, 61.560], ["M6", 43.456, 65.880],
    ["M6", 43.456, 70.200], ["M6", 43.456, 74.520], ["M6", 43.456, 78.840], ["M6", 43.456, 83.160],
    ["M6", 43.456, 87.480], ["M6", 43.456, 91.800], ["M6", 43.456, 96.120], ["M6", 43.456, 100.440],
    ["M6", 43.456, 104.760], ["M6", 43.456, 109.080], ["M6", 43.456, 113.400], ["M6", 43.456, 117.720],
    ["M6", 54.032, 1.080], ["M6", 54.032, 5.400], ["M6", 54.032, 9.720], ["M6", 54.032, 14.040],
    ["M6", 54.032, 18.360], ["M6", 54.032, 22.680], ["M6", 54.032, 27.000], ["M6", 54.032, 31.320],
    ["M6", 54.032, 35.640], ["M6", 54.032, 39.960], ["M6", 54.032, 44.280], ["M6", 54.032, 48.600],
    ["M6", 54.032, 52.920], ["M6", 54.032, 57.240], ["M6", 54.032, 61.560], ["M6", 54.032, 65.880],
    ["M6", 54.032, 70.200], ["M6", 54.032, 74.520], ["M6", 54.032, 78.840], ["M6", 54.032, 83.160],
    ["M6", 54.032, 87.480], ["M6", 54.032, 91.800], ["M6", 54.032, 96.120], ["M6", 54.032, 100.440],
    ["M6", 54.032, 104.760], ["M6", 54.032, 109.080], ["M6", 54.032, 113.400], ["M6", 54.032, 117.720],
    ["M6", 64.608, 1.080], ["M6", 64.608, 5.400], ["M6", 64.608, 9.720], ["M6", 64.608, 14.040],
    ["M6", 64.608, 18.360], ["M6", 64.608, 22.680], ["M6", 64.608, 27.000], ["M6", 64.608, 31.320],
    ["M6", 64.608, 35.640], ["M6", 64.608, 39.960], ["M6", 64.608, 44.280], ["M6", 64.608, 48.600],
    ["M6", 64.608, 52.920], ["M6", 64.608, 57.240], ["M6", 64.608, 61.560], ["M6", 64.608, 65.880],
    ["M6", 64.608, 70.200], ["M6", 64.608, 74.520], ["M6", 64.608, 78.840], ["M6", 64.608, 83.160],
    ["M6", 64.608, 87.480], ["M6", 64.608, 91.800], ["M6", 64.608, 96.120], ["M6", 64.608, 100.440],
    ["M6", 64.608, 104.760], ["M6", 64.608, 109.080], ["M6", 64.608, 113.400], ["M6", 64.608, 117.720],
    ["M6", 75.184, 1.080], ["M6", 75.184, 5.400], ["M6", 75.184, 9.720], ["M6", 75.184, 14.040],
    ["M6", 75.184, 18.360], ["M6", 75.184, 22.680], ["M6", 75.184, 27.000], ["M6", 75.184, 31.320],
    ["M6", 75.184, 35.640], ["M6", 75.184, 39.960], ["M6", 75.184, 44.280], ["M6", 75.184, 48.600],
    ["M6", 75.184, 52.920], ["M6", 75.184, 57.240], ["M6", 75.184, 61.560], ["M6", 75.184, 65.880],
    ["M6", 75.184, 70.200], ["M6", 75.184, 74.520], ["M6", 75.184, 78.840], ["M6", 75.184, 83.160],
    ["M6", 75.184, 87.480], ["M6", 75.184, 91.800], ["M6", 75.184, 96.120], ["M6", 75.184, 100.440],
    ["M6", 75.184, 104.760], ["M6", 75.184, 109.080], ["M6", 75.184, 113.400], ["M6", 75.184, 117.720],
    ["M6", 85.760, 1.080], ["M6", 85.760, 5.400], ["M6", 85.760, 9.720], ["M6", 85.760, 14.040],
    ["M6", 85.760, 18.360], ["M6", 85.760, 22.680], ["M6", 85.760, 27.000], ["M6", 85.760, 31.320],
    ["M6", 85.760, 35.640], ["M6", 85.760, 39.960], ["M6", 85.760, 44.280], ["M6", 85.760, 48.600],
    ["M6", 85.760, 52.920], ["M6", 85.760, 57.240], ["M6", 85.760, 61.560], ["M6", 85.760, 65.880],
    ["M6", 85.760, 70.200], ["M6", 85.760, 74.520], ["M6", 85.760, 78.840], ["M6", 85.760, 83.160],
    ["M6", 85.760, 87.480], ["M6", 85.760, 91.800], ["M6", 85.760, 96.120], ["M6", 85.760, 100.440],
    ["M6", 85.760, 104.760], ["M6", 85.760, 109.080], ["M6", 85.760, 113.400], ["M6", 85.760, 117.720],
    ["M6", 96.336, 1.080], ["M6", 96.336, 5.400], ["M6", 96.336, 9.720], ["M6", 96.336, 14.040],
    ["M6", 96.336, 18.360], ["M6", 96.336, 22.680], ["M6", 96.336, 27.000], ["M6", 96.336, 31.320],
    ["M6", 96.336, 35.640], ["M6", 96.336, 39.960], ["M6", 96.336, 44.280], ["M6", 96.336, 48.600],
    ["M6", 96.336, 52.920], ["M6", 96.336, 57.240], ["M6", 96.336, 61.560], ["M6", 96.336, 65.880],
    ["M6", 96.336, 70.200], ["M6", 96.336, 74.520], ["M6", 96.336, 78.840], ["M6", 96.336, 83.160],
    ["M6", 96.336, 87.480], ["M6", 96.336, 91.800], ["M6", 96.336, 96.120], ["M6", 96.336, 100.440],
    ["M6", 96.336, 104.760], ["M6", 96.336, 109.080], ["M6", 96.336, 113.400], ["M6", 96.336, 117.720],
    ["M6", 106.912, 1.080], ["M6", 106.912, 5.400], ["M6", 106.912, 9.720], ["M6", 106.912, 14.040],
    ["M6", 106.912, 18.360], ["M6", 106.912, 22.680], ["M6", 106.912, 27.000], ["M6", 106.912, 31.320],
    ["M6", 106.912, 35.640], ["M6", 106.912, 39.960], ["M6", 106.912, 44.280], ["M6", 106.912, 48.600],
    ["M6", 106.912, 52.920], ["M6", 106.912, 57.240], ["M6", 106.912, 61.560], ["M6", 106.912, 65.880],
    ["M6", 106.912, 70.200], ["M6", 106.912, 74.520], ["M6", 106.912, 78.840], ["M6", 106.912, 83.160],
    ["M6", 106.912, 87.480], ["M6", 106.912, 91.800], ["M6", 106.912, 96.120], ["M6", 106.912, 100.440],
    ["M6", 106.912, 104.760], ["M6", 106.912, 109.080], ["M6", 106.912, 113.400], ["M6", 106.912, 117.720],
    ["M6", 117.488, 1.080], ["M6", 117.488, 5.400], ["M6", 117.488, 9.720], ["M6", 117.488, 14.040],
    ["M6", 117.488, 18.360], ["M6", 117.488, 22.680], ["M6", 117.488, 27.000], ["M6", 117.488, 31.320],
    ["M6", 117.488, 35.640], ["M6", 117.488, 39.960], ["M6", 117.488, 44.280], ["M6", 117.488, 48.600],
    ["M6", 117.488, 52.920], ["M6", 117.488, 57.240], ["M6", 117.488, 61.560], ["M6", 117.488, 65.880],
    ["M6", 117.488, 70.200], ["M6", 117.488, 74.520], ["M6", 117.488, 78.840], ["M6", 117.488, 83.160],
    ["M6", 117.488, 87.480], ["M6", 117.488, 91.800], ["M6", 117.488, 96.120], ["M6", 117.488, 100.440],
    ["M6", 117.488, 104.760], ["M6", 117.488, 109.080], ["M6", 117.488, 113.400], ["M6", 117.488, 117.720],
    ["M6", 128.064, 1.080], ["M6", 128.064, 5.400], ["M6", 128.064, 9.720], ["M6", 128.064, 14.040],
    ["M6", 128.064, 18.360], ["M6", 128.064, 22.680], ["M6", 128.064, 27.000], ["M6", 128.064, 31.320],
    ["M6", 128.064, 35.640], ["M6", 128.064, 39.960], ["M6", 128.064, 44.280], ["M6", 128.064, 48.600],
    ["M6", 128.064, 52.920], ["M6", 128.064, 57.240], ["M6", 128.064, 61.560], ["M6", 128.064, 65.880],
    ["M6", 128.064, 70.200], ["M6", 128.064, 74.520], ["M6", 128.064, 78.840], ["M6", 128.064, 83.160],
    ["M6", 128.064, 87.480], ["M6", 128.064, 91.800], ["M6", 128.064, 96.120], ["M6", 128.064, 100.440],
    ["M6", 128.064, 104.760], ["M6", 128.064, 109.080], ["M6", 128.064, 113.400], ["M6", 128.064, 117.720],
    ["M6", 138.640, 1.080], ["M6", 138.640, 5.400], ["M6", 138.640, 9.720], ["M6", 138.640, 14.040],
    ["M6", 138.640, 18.360], ["M6", 138.640, 22.680], ["M6", 138.640, 27.000], ["M6", 138.640, 31.320],
    ["M6", 138.640, 35.640], ["M6", 138.640, 39.960], ["M6", 138.640, 44.280], ["M6", 138.640, 48.600],
    ["M6", 138.640, 52.920], ["M6", 138.640, 57.240], ["M6", 138.640, 61.560], ["M6", 138.640, 65.880],
    ["M6", 138.640, 70.200], ["M6", 138.640, 74.520], ["M6", 138.640, 78.840], ["M6", 138.640, 83.160],
    ["M6", 138.640, 87.480], ["M6", 138.640, 91.800], ["M6", 138.640, 96.120], ["M6", 138.640, 100.440],
    ["M6", 138.640, 104.760], ["M6", 138.640, 109.080], ["M6", 138.640, 113.400], ["M6", 138.640, 117.720],
    ["M6", 149.216, 1.080], ["M6", 149.216, 5.400], ["M6", 149.216, 9.720], ["M6", 149.216, 14.040],
    ["M6", 149.216, 18.360], ["M6", 149.216, 22.680], ["M6", 149.216, 27.000], ["M6", 149.216, 31.320],
    ["M6", 149.216, 35.640], ["M6", 149.216, 39.960], ["M6", 149.216, 44.280], ["M6", 149.216, 48.600],
    ["M6", 149.216, 52.920], ["M6", 149.216, 57.240], ["M6", 149.216, 61.560], ["M6", 149.216, 65.880],
    ["M6", 149.216, 70.200], ["M6", 149.216, 74.520], ["M6", 149.216, 78.840], ["M6", 149.216, 83.160],
    ["M6", 149.216, 87.480], ["M6", 149.216, 91.800], ["M6", 149.216, 96.120], ["M6", 149.216, 100.440],
    ["M6", 149.216, 104.760], ["M6", 149.216, 109.080], ["M6", 149.216, 113.400], ["M6", 149.216, 117.720],
    ["M6", 159.792, 1.080], ["M6", 159.792, 5.400], ["M6", 159.792, 9.720], ["M6", 159.792, 14.040],
    ["M6", 159.792, 18.360], ["M6", 159.792, 22.680], ["M6", 159.792, 27.000], ["M6", 159.792, 31.320],
    ["M6", 159.792, 35.640], ["M6", 159.792, 39.960], ["M6", 159.792, 44.280], ["M6", 159.792, 48.600],
    ["M6", 159.792, 52.920], ["M6", 159.792, 57.240], ["M6", 159.792, 61.560], ["M6", 159.792, 65.880],
    ["M6", 159.792, 70.200], ["M6", 159.792, 74.520], ["M6", 159.792, 78.840], ["M6", 159.792, 83.160],
    ["M6", 159.792, 87.480], ["M6", 159.792, 91.800], ["M6", 159.792, 96.120], ["M6", 159.792, 100.440],
    ["M6", 159.792, 104.760], ["M6", 159.792, 109.080], ["M6", 159.792, 113.400], ["M6", 159.792, 117.720],
    ["M6", 170.368, 1.080], ["M6", 170.368, 5.400], ["M6", 170.368, 9.720], ["M6", 170.368, 14.040],
    ["M6", 170.368, 18.360], ["M6", 170.368, 22.680], ["M6", 170.368, 27.000], ["M6", 170.368, 31.320],
    ["M6", 170.368, 35.640], ["M6", 170.368, 39.960], ["M6", 170.368, 44.280], ["M6", 170.368, 48.600],
    ["M6", 170.368, 52.920], ["M6", 170.368, 57.240], ["M6", 170.368, 61.560], ["M6", 170.368, 65.880],
    ["M6", 170.368, 70.200], ["M6", 170.368, 74.520], ["M6", 170.368, 78.840], ["M6", 170.368, 83.160],
    ["M6", 170.368, 87.480], ["M6", 170.368, 91.800], ["M6", 170.368, 96.120], ["M6", 170.368, 100.440],
    ["M6", 170.368, 104.760], ["M6", 170.368, 109.080], ["M6", 170.368, 113.400], ["M6", 170.368, 117.720],
    ["M6", 180.944, 1.080], ["M6", 180.944, 5.400], ["M6", 180.944, 9.720], ["M6", 180.944, 14.040],
    ["M6", 180.944, 18.360], ["M6", 180.944, 22.680], ["M6", 180.944, 27.000], ["M6", 180.944, 31.320],
    ["M6", 180.944, 35.640], ["M6", 180.944, 39.960], ["M6", 180.944, 44.280], ["M6", 180.944, 48.600],
    ["M6", 180.944, 52.920], ["M6", 180.944, 57.240], ["M6", 180.944, 61.560], ["M6", 180.944, 65.880],
    ["M6", 180.944, 70.200], ["M6", 180.944, 74.520], ["M6", 180.944, 78.840], ["M6", 180.944, 83.160],
    ["M6", 180.944, 87.480], ["M6", 180.944, 91.800], ["M6", 180.944, 96.120], ["M6", 180.944, 100.440],
    ["M6", 180.944, 104.760], ["M6", 180.944, 109.080], ["M6", 180.944, 113.400], ["M6", 180.944, 117.720],
    ["M6", 191.520, 1.080], ["M6", 191.520, 5.400], ["M6", 191.520, 9.720], ["M6", 191.520, 14.040],
    ["M6", 191.520, 18.360], ["M6", 191.520, 22.680], ["M6", 191.520, 27.000], ["M6", 191.520, 31.320],
    ["M6", 191.520, 35.640], ["M6", 191.520, 39.960], ["M6", 191.520, 44.280], ["M6", 191.520, 48.600],
    ["M6", 191.520, 52.920], ["M6", 191.520, 57.240], ["M6", 191.520, 61.560], ["M6", 191.520, 65.880],
    ["M6", 191.520, 70.200], ["M6", 191.520, 74.520], ["M6", 191.520, 78.840], ["M6", 191.520, 83.160],
    ["M6", 191.520, 87.480], ["M6", 191.520, 91.800], ["M6", 191.520, 96.120], ["M6", 191.520, 100.440],
    ["M6", 191.520, 104.760], ["M6", 191.520, 109.080], ["M6", 191.520, 113.400], ["M6", 191.520, 117.720],
]

# hand-off views: the committed ones equal those that make handoff has just
# built from the final layout
[[rebuilt]]
committed = "views/age_slice/*.lef"
built     = "build/handoff/age_slice/views/*.lef"

[[rebuilt]]
committed = "views/age_slice/*.lib"
built     = "build/handoff/age_slice/views/*.lib"

[[rebuilt]]
committed = "views/age_slice/*.sdc"
built     = "build/handoff/age_slice/views/*.sdc"
