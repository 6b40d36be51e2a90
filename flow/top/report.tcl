# ============================================================================
# report.tcl : placed top timing per clock and spine congestion
# ============================================================================

set report_dir [file dirname $output]/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Ideal clocks before the tree. Uncertainty and OCV are in the SDC, and the
# slices are timed by their Liberty view.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# Worst and total slack per clock, setup and hold
proc clock_slack {clock delay} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    if {$worst eq ""} { return {- -} }
    list $worst $total
}

set channel [open $report_dir/placed_summary.rpt w]
puts $channel [format "%-10s %10s %12s %10s %12s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach clock {clk_link clk_ft clk_fab} {
    lassign [clock_slack $clock max] setup_worst setup_total
    lassign [clock_slack $clock min] hold_worst hold_total
    puts $channel [format "%-10s %10s %12s %10s %12s" $clock \
        [format %.1f $setup_worst] [format %.1f $setup_total] \
        [format %.1f $hold_worst] [format %.1f $hold_total]]
}
puts $channel ""

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 scan 0 gates 0 buffers 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
    dict incr counts cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[string match BUF* $name]} { dict incr counts buffers }
}
dict for {key value} $counts { puts $channel [format "%-24s %10d" $key $value] }
puts $channel [format "%-24s %10.1f um2" "cell area" $cell_area]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# M7 over the slices is kept for the power straps, as in placement.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }] -layer M7 -adjustment 1.0
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed_congestion.rpt
close $channel

report_wns -digits 1
report_tns -digits 1
