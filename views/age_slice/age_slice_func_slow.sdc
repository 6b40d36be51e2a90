# ============================================================================
# age_slice_func_slow.sdc : link slice, functional mode, at SS
# ============================================================================
# Written by make handoff (mk/handoff.mk) from sdc/age_slice_func.sdc for the
# layout of run 027. Do not edit.
#
# The project's budgets count from the mean clock arrival at the block's
# registers. Here each is given against the clock at its port: an input
# delay adds the arrival of the register nearest that mean, and an output
# delay subtracts it, the late arrival for -max and the early one for
# -min. The arrivals were read at SS on the routed layout with its
# extracted wires.
#
#   clock      reference register                                            early ps   late ps
#   clk_link   u_staging_bank.u_ingress_skid.entry[2].value[48]$_DFF_P_/CLK     301.9     354.0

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


# ============================================================================
# age_slice_ports.sdc : link slice port budgets by interface
# ============================================================================
# Times in ps, capacitance in fF. The budgets count from the mean clock
# arrival at the slice's registers. The top's tree reaches the slice's
# clk_link pin earlier by the slice's insertion delay, so the top's leaf
# registers and the slice's registers see one mean arrival, and each budget
# is the top's launch or capture time plus the wire between them
# (Limavady-AGE architecture, section 5).

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set spine_in    [get_ports {xb_rd_req xb_rd_seg* xb_rd_beat* xb_wr_valid xb_wr_last
                            xb_wr_port xb_wr_data* dq_intra_valid dq_intra_desc*
                            dq_inter_valid dq_inter_desc* cfg_* rst_n scan_in*}]
set spine_out   [get_ports {xb_rd_valid xb_rd_data* xb_wr_free* dq_intra_ready
                            dq_inter_ready sb_* scan_out*}]
set link_in     [get_ports {link_rx_valid link_rx_last link_rx_data* link_tx_ready}]
set link_out    [get_ports {link_rx_ready link_tx_valid link_tx_last link_tx_data*}]

# BUFx4 stands for the top's port and spine drivers. A view of the slice is
# written without drivers, because the timing model would otherwise count
# the clock driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# 4 fF is the top's link pin load, and covers a spine register and its stub.
set_load 4.0 [all_outputs]


# ----------------------------------------------------------------------------
# Link (outer edge)
# ----------------------------------------------------------------------------

# The slice's link edge lies on the die edge. The top's 330 ps budget is
# joined by its port buffer and stub (about 40 ps, BUFx4 into 4 fF) and by
# 45 ps for OCV on the top's clock path to the slice's clk_link pin: at the
# top a link port's budget counts from a register's late arrival and the
# slice's registers capture on the early one, and with the launch taken from
# a port's budget no reconvergence credit joins the two. That path reads
# 334.8 ps late and 290.5 ps early at SS (flat timing on runs 021 and 023),
# and the slice alone sees neither. 415 ps lies outside the slice each way.
# The top holds 0 ps for hold.
set_input_delay -clock clk_link -max 769.0 $link_in
set_input_delay -clock clk_link -min 301.9 $link_in
set_output_delay -clock clk_link -max 61.0 $link_out
set_output_delay -clock clk_link -min -301.9 $link_out

# ----------------------------------------------------------------------------
# Crossbar, descriptor queues, scoreboard, configuration, reset and scan (spine edge)
# ----------------------------------------------------------------------------

# Inputs: a spine register's clock-to-output at SS (47 ps), a repeated wire
# of up to 110 um across the spine (50 ps) and 30 ps of skew between the
# two trees, which is the port skew that sign-off allows, 130 ps in all.
# For hold, a fast launch (20 ps) less that skew leaves -10 ps.
set_input_delay -clock clk_link -max 484.0 $spine_in
set_input_delay -clock clk_link -min 291.9 $spine_in

# Outputs: the same wire and skew, and the spine register's setup (25 ps),
# 105 ps, rounded up to the inputs' 130 ps. For hold, that register's hold
# time (10 ps) and the skew must be covered inside the slice, -40 ps.
set_output_delay -clock clk_link -max -224.0 $spine_out
set_output_delay -clock clk_link -min -341.9 $spine_out
