# ============================================================================
# age_top_func_slow.sdc : top level, functional mode, at SS
# ============================================================================
# Written by make handoff (mk/handoff.mk) from sdc/age_top_func.sdc for the
# layout of run 029. Do not edit.
#
# The project's budgets count from the mean clock arrival at the block's
# registers. Here each is given against the clock at its port: an input
# delay adds the arrival of the register nearest that mean, and an output
# delay subtracts it, the late arrival for -max and the early one for
# -min. The arrivals were read at SS on the routed layout with its
# extracted wires.
#
#   clock      reference register                      early ps   late ps
#   clk_link   u_egress0.send_data_n[140]$_DFF_P_/CLK     639.3     732.3
#   clk_ft     u_ft_upper.bank[402]$_DFF_P_/CLK           277.9     320.0
#   clk_fab    u_ahb.ahb_hrdata[24]$_SDFFE_PP0P_/CLK       83.1      99.8

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Link clock, 1.0625 GHz
create_clock -name clk_link -period 941.2  [get_ports clk_link]
set_clock_uncertainty -setup 28.3 [get_clocks clk_link]

# Pass-through clock, 1.0 GHz
create_clock -name clk_ft   -period 1000.0 [get_ports clk_ft]
set_clock_uncertainty -setup 30.0 [get_clocks clk_ft]

# Fabric clock, 500 MHz
create_clock -name clk_fab  -period 2000.0 [get_ports clk_fab]
set_clock_uncertainty -setup 60.0 [get_clocks clk_fab]

set_clock_uncertainty -hold 8.0 [all_clocks]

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

# Functional mode holds the scan enable low, so shift paths are timed only in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]


# ----------------------------------------------------------------------------
# clk_link: scale-up links 0 to 7
# ----------------------------------------------------------------------------

# Links 0 to 3 end at the west edge and 4 to 7 at the east edge, straight on
# the slices' registered link pins.
set link_in  [get_ports {link?_rx_valid link?_rx_last link?_rx_data[*] link?_tx_ready}]
set link_out [get_ports {link?_rx_ready link?_tx_valid link?_tx_last link?_tx_data[*]}]
set_input_delay -clock clk_link -max 1062.3 $link_in
set_input_delay -clock clk_link -min 639.3 $link_in
set_output_delay -clock clk_link -max -402.3 $link_out
set_output_delay -clock clk_link -min -639.3 $link_out

# ----------------------------------------------------------------------------
# clk_link: scale-out ports 0 and 1
# ----------------------------------------------------------------------------

set scale_out_in  [get_ports {so?_tx_credit so?_rx_valid so?_rx_last so?_rx_data[*] so?_peer_up}]
set scale_out_out [get_ports {so?_tx_valid so?_tx_last so?_tx_data[*] so?_rx_credit so?_up}]
set_input_delay -clock clk_link -max 1202.3 $scale_out_in
set_input_delay -clock clk_link -min 639.3 $scale_out_in
set_output_delay -clock clk_link -max -262.3 $scale_out_out
set_output_delay -clock clk_link -min -639.3 $scale_out_out

# ----------------------------------------------------------------------------
# clk_link: scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 23 shift on clk_link, 24 on clk_ft and 25 on clk_fab. The
# tester leaves them still in this mode, so they get the link budget.
set scan_link_in  {}
set scan_link_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend scan_link_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_link_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk_link -max 1062.3 $scan_link_in
set_input_delay -clock clk_link -min 639.3 $scan_link_in
set_output_delay -clock clk_link -max -402.3 $scan_link_out
set_output_delay -clock clk_link -min -639.3 $scan_link_out

# No setup check on the scan ports in this mode. The case analysis above
# holds scan_en at 0, and scan_en reaches the SE pin of every scan flop and
# clock gate, at the top and in each slice, through buffers alone and
# uninverted. Each scan input reaches only the SI pin of its chain's first
# flop, at the top or inside a slice. With SE at 0 an SDFH stores its D
# input (its next state is !D on QN, without SI), so no scan input reaches a
# stored value. The top's final stage checks both cones on every build, and
# the slice's were read on its routed layout of run 007. scan_out carries
# the last flop of its chain in every mode and is sampled by the tester only
# in the shift mode, where these paths are timed at 100 MHz. Hold stays
# checked, as at every clocked port.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# clk_ft: pass-through
# ----------------------------------------------------------------------------

set_input_delay -clock clk_ft -max 745.0 [get_ports {ft_in[*]}]
set_input_delay -clock clk_ft -min 277.9 [get_ports {ft_in[*]}]
set_output_delay -clock clk_ft -max 105.0 [get_ports {ft_out[*]}]
set_output_delay -clock clk_ft -min -277.9 [get_ports {ft_out[*]}]

set_input_delay -clock clk_ft -max 745.0 [get_ports {scan_in[24]}]
set_input_delay -clock clk_ft -min 277.9 [get_ports {scan_in[24]}]
set_output_delay -clock clk_ft -max 105.0 [get_ports {scan_out[24]}]
set_output_delay -clock clk_ft -min -277.9 [get_ports {scan_out[24]}]

# ----------------------------------------------------------------------------
# clk_fab: AHB-Lite register port
# ----------------------------------------------------------------------------

# ahb_hresetn is released on a clk_fab edge, so it is timed as a bus input.
set ahb_in  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                        ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay -clock clk_fab -max 1099.8 $ahb_in
set_input_delay -clock clk_fab -min 83.1 $ahb_in
set_output_delay -clock clk_fab -max 900.2 $ahb_out
set_output_delay -clock clk_fab -min -83.1 $ahb_out

set_input_delay -clock clk_fab -max 1099.8 [get_ports {scan_in[25]}]
set_input_delay -clock clk_fab -min 83.1 [get_ports {scan_in[25]}]
set_output_delay -clock clk_fab -max 900.2 [get_ports {scan_out[25]}]
set_output_delay -clock clk_fab -min -83.1 [get_ports {scan_out[25]}]

# ----------------------------------------------------------------------------
# Asynchronous input and crossings
# ----------------------------------------------------------------------------

# rst_link_n, the specification's asynchronous link reset, is sampled only by
# the reset synchronizers in clk_link and clk_fab. Its wire is bounded to one
# link period so that both synchronizers see an edge within the same link
# cycle, and it has no hold check because it belongs to no clock.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]

# The register handshake between clk_fab and clk_link moves a toggle through a
# two-stage synchronizer while its address and data are held still. Neither
# reset clears the held fields: the request's change only when a new access
# is taken, after LINK_READY, and the read data only at a request. Every
# crossing, toggle or held data, is bounded to one link period, well inside
# the two synchronizer cycles before the data is read, so skew between the
# bits of a field does not matter, and has no hold check.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_fab]  -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_link] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]

# ahb_hresetn is also synchronized into clk_link. Its 1.0 ns outside the
# port adds to the one-period bound inside.
set_max_delay -ignore_clock_latency 1941.2 -from [get_ports ahb_hresetn] -to [get_clocks clk_link]
