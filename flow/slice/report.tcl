# ============================================================================
# report.tcl : placed timing, area and congestion at SS
# ============================================================================

set report_dir [file dirname $output]/reports
file mkdir $report_dir

# Ideal clock before the tree; uncertainty, OCV and the SRAM derate are in
# the SDC, and the clock gates and scan flops are in the netlist. A routed
# database is timed with its tree on extracted wires.
set tag [file rootname [file tail $input]]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_TOOL_ARGS)
    write_spef $report_dir/$tag.spef
    read_spef $report_dir/$tag.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${tag}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${tag}_electrical.rpt

set channel [open $report_dir/${tag}_summary.rpt w]
puts $channel [format "%-24s %10.1f ps" "setup WNS" [worst_slack -max]]
puts $channel [format "%-24s %10.1f ps" "setup TNS" [total_negative_slack -max]]
puts $channel [format "%-24s %10.1f ps" "hold WNS" [worst_slack -min]]
puts $channel [format "%-24s %10.1f ps" "hold TNS" [total_negative_slack -min]]
foreach view_corner $corners {
    if {[llength $corners] < 2} { break }
    puts $channel [format "%-24s %10.1f ps" "setup WNS $view_corner" [worst_slack -corner $view_corner -max]]
    puts $channel [format "%-24s %10.1f ps" "hold WNS $view_corner" [worst_slack -corner $view_corner -min]]
}

# ----------------------------------------------------------------------------
# Area and threshold mix
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set counts     [dict create cells 0 flops 0 scan 0 gates 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set name [$master getName]
    if {[string match FILLER* $name]} { continue }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DECAP* $name]} { continue }
    dict incr counts cells
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set free_area [expr {$core_area - $macro_area}]
puts $channel [format "%-24s %10.1f um2" "core area" $core_area]
puts $channel [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $channel [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $channel [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $free_area}]]
dict for {key value} $counts { puts $channel [format "%-24s %10d" $key $value] }
puts $channel [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

if {!$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/${tag}_congestion.rpt
}
close $channel
report_wns -digits 1
report_tns -digits 1
