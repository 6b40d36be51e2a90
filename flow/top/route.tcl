# ============================================================================
# route.tcl : top global and detailed routing on M1 to M7
# ============================================================================

set block      [ord::get_db_block]
set report_dir [file dirname $output]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname $::env(STAGE_SCRIPT)]/timing.tcl
read_constraints {estimate_parasitics -placement}

# The scan enable is left free, so that the chain hops get hold repair too.
unset_case_analysis [get_ports scan_en]

proc corner_summary {label} {
    foreach view_corner {slow fast} {
        puts [format "%s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $label $view_corner \
            [worst_slack -corner $view_corner -max] [total_negative_slack -corner $view_corner -max] \
            [worst_slack -corner $view_corner -min] [total_negative_slack -corner $view_corner -min]]
    }
}

# ----------------------------------------------------------------------------
# M7 kept off the slices
# ----------------------------------------------------------------------------

# M7 over a slice carries the straps that feed it. A blockage keeps both
# routers off it, and it is removed again once the wires are down.
set m7 [[ord::get_db_tech] findLayer M7]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt -verbose
read_constraints {estimate_parasitics -global_routing}
unset_case_analysis [get_ports scan_en]
corner_summary "global route"

# Repair on the global routes, with the touched nets rerouted in place,
# until setup and hold meet or three rounds pass.
for {set round 1} {$round <= 3} {incr round} {
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} { break }
    global_route -start_incremental
    repair_design -slew_margin 15
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 6 -setup_margin 0 {*}$::env(HOLD_TOOL_ARGS)
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
    estimate_parasitics -global_routing
    corner_summary "round $round"
}
check_placement -verbose
global_connect

# Without -allow_congestion the stage stops on any overflow, before the
# detailed router starts on a layout that cannot close.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_summary "final global route"

# The fresh routes take other ways than the incremental ones that the
# rounds repaired (-78 ps after the rounds' -38 in run 019), so one more
# round repairs on the routes that the detailed router will follow.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    global_route -start_incremental
    repair_design -slew_margin 15
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 6 -setup_margin 0 {*}$::env(HOLD_TOOL_ARGS)
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
    estimate_parasitics -global_routing
    corner_summary "last round"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route_hold.rpt

# Detailed routing starts only near closure of the paths that the top's
# own cells and wires decide. Paths from or to a port or a slice pin are
# bound by the port budgets and the slice's views, which no routing
# changes, so they are reported here and left to sign-off.
proc internal_worst {delay} {
    set worst 1e30
    set outside 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
        set ends [list [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        if {[llength [get_ports -quiet [lindex $ends 0]]] || [llength [get_ports -quiet [lindex $ends 1]]]
            || [string match u_slice* [lindex $ends 0]] || [string match u_slice* [lindex $ends 1]]} {
            incr outside
            continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $worst} { set worst $slack; set worst_ends $ends }
    }
    if {[info exists worst_ends]} {
        report_checks -path_delay $delay -from [lindex $worst_ends 0] -to [lindex $worst_ends 1] -digits 1 -fields {fanout cap slew}
    }
    puts [format "route: %s, %d failing ends at ports or slices, worst inside %.1f ps" $delay $outside $worst]
    return $worst
}
set setup_floor -40.0
set hold_floor  -5.0
set setup_inside [internal_worst max]
set hold_inside  [internal_worst min]
# A run for a first sign-off reading may route regardless, with
# ROUTE_DESPITE_TIMING set, and says so in its log.
if {$setup_inside < $setup_floor || $hold_inside < $hold_floor} {
    set message "timing too far from closure for detailed routing: setup $setup_inside, hold $hold_inside inside the top"
    if {![info exists ::env(ROUTE_DESPITE_TIMING)]} { error $message }
    puts "route: $message, routed for a sign-off reading"
}

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------

repair_antennas
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 40 -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
check_antennas

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
