# ============================================================================
# age_top_shift_typical.sdc : top level, scan shift mode, at TT
# ============================================================================
# Written by make handoff (mk/handoff.mk) from sdc/age_top_shift.sdc for the
# layout of run 029. Do not edit.
#
# The project's budgets count from the mean clock arrival at the block's
# registers. Here each is given against the clock at its port: an input
# delay adds the arrival of the register nearest that mean, and an output
# delay subtracts it, the late arrival for -max and the early one for
# -min. The arrivals were read at TT on the routed layout with its
# extracted wires.
#
#   clock      reference register                            early ps   late ps
#   clk_link   u_seq.g_slice[1].intra_left[6]$_DFFE_PP_/CLK     460.4     529.5
#   clk_ft     u_ft_lower.bank[131]$_DFF_P_/CLK                 208.9     239.7
#   clk_fab    u_ahb.req_wdata[13]$_DFFE_PP_/CLK                 59.7      73.7

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs every clock at 100 MHz.
create_clock -name clk_link -period 10000.0 [get_ports clk_link]
create_clock -name clk_ft   -period 10000.0 [get_ports clk_ft]
create_clock -name clk_fab  -period 10000.0 [get_ports clk_fab]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# OCV on every cell and net
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The staging SRAMs lie inside the slices and appear only when the slices'
# netlists are linked for flat timing. Their view is typical only, so they
# carry 10% each way.
if {[llength [get_lib_cells -quiet */fakeram7_64x256]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
}

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 15 run through the slices and 16 to 23 through the top's
# clk_link flops, chain 24 through the clk_ft flops and chain 25 through the
# clk_fab flops. The tester drives and strobes each chain on its own clock,
# with 2 ns of the 10 ns shift cycle outside the die.
set scan_link_in  {}
set scan_link_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend scan_link_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_link_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk_link -max 2529.5 $scan_link_in
set_input_delay -clock clk_link -min 460.4 $scan_link_in
set_output_delay -clock clk_link -max 1470.5 $scan_link_out
set_output_delay -clock clk_link -min -460.4 $scan_link_out

set_input_delay -clock clk_ft -max 2239.7 [get_ports {scan_in[24]}]
set_input_delay -clock clk_ft -min 208.9 [get_ports {scan_in[24]}]
set_output_delay -clock clk_ft -max 1760.3 [get_ports {scan_out[24]}]
set_output_delay -clock clk_ft -min -208.9 [get_ports {scan_out[24]}]

set_input_delay -clock clk_fab -max 2073.7 [get_ports {scan_in[25]}]
set_input_delay -clock clk_fab -min 59.7 [get_ports {scan_in[25]}]
set_output_delay -clock clk_fab -max 1926.3 [get_ports {scan_out[25]}]
set_output_delay -clock clk_fab -min -59.7 [get_ports {scan_out[25]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The functional ports keep their clocks and budgets, so their hold checks
# stand in this mode too.
set link_in       [get_ports {link?_rx_valid link?_rx_last link?_rx_data[*] link?_tx_ready}]
set link_out      [get_ports {link?_rx_ready link?_tx_valid link?_tx_last link?_tx_data[*]}]
set scale_out_in  [get_ports {so?_tx_credit so?_rx_valid so?_rx_last so?_rx_data[*] so?_peer_up}]
set scale_out_out [get_ports {so?_tx_valid so?_tx_last so?_tx_data[*] so?_rx_credit so?_up}]
set_input_delay -clock clk_link -max 859.5 $link_in
set_input_delay -clock clk_link -min 460.4 $link_in
set_output_delay -clock clk_link -max -199.5 $link_out
set_output_delay -clock clk_link -min -460.4 $link_out
set_input_delay -clock clk_link -max 999.5 $scale_out_in
set_input_delay -clock clk_link -min 460.4 $scale_out_in
set_output_delay -clock clk_link -max -59.5 $scale_out_out
set_output_delay -clock clk_link -min -460.4 $scale_out_out

set_input_delay -clock clk_ft -max 664.7 [get_ports {ft_in[*]}]
set_input_delay -clock clk_ft -min 208.9 [get_ports {ft_in[*]}]
set_output_delay -clock clk_ft -max 185.3 [get_ports {ft_out[*]}]
set_output_delay -clock clk_ft -min -208.9 [get_ports {ft_out[*]}]

set ahb_in  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                        ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay -clock clk_fab -max 1073.7 $ahb_in
set_input_delay -clock clk_fab -min 59.7 $ahb_in
set_output_delay -clock clk_fab -max 926.3 $ahb_out
set_output_delay -clock clk_fab -min -59.7 $ahb_out

# ----------------------------------------------------------------------------
# Asynchronous input and crossings
# ----------------------------------------------------------------------------

# rst_link_n, the specification's asynchronous link reset, is sampled only by
# the reset synchronizers. Its wire keeps the functional mode's bound of one
# link period, and it has no hold check because it belongs to no clock.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]

# The chains never cross between clocks, and the functional crossings keep
# the bound of one link period that they have in the functional mode, with
# no hold check.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_fab]  -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_link] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]

# ahb_hresetn is also synchronized into clk_link. Its 1.0 ns outside the
# port adds to the one-period bound inside.
set_max_delay -ignore_clock_latency 1941.2 -from [get_ports ahb_hresetn] -to [get_clocks clk_link]
