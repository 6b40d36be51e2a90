# ============================================================================
# age_slice_func.sdc : link slice, functional mode
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# clk_link
# ----------------------------------------------------------------------------

# 1.0625 GHz. Setup uncertainty is 3% of the period.
create_clock -name clk_link -period 941.2 [get_ports clk_link]
set_clock_uncertainty -setup 28.3 [get_clocks clk_link]
set_clock_uncertainty -hold  8.0  [get_clocks clk_link]

# OCV on every cell and net
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The staging SRAM has only a typical view, so it carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so shift paths are timed only in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

source sdc/age_slice_ports.sdc
