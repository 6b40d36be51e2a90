# ============================================================================
# age_slice_shift.sdc : link slice, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# clk_link
# ----------------------------------------------------------------------------

# Scan shift runs every clock at 100 MHz.
create_clock -name clk_link -period 10000.0 [get_ports clk_link]
set_clock_uncertainty -setup 300.0 [get_clocks clk_link]
set_clock_uncertainty -hold  8.0   [get_clocks clk_link]

# OCV on every cell and net
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The staging SRAM has only a typical view, so it carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source sdc/age_slice_ports.sdc
