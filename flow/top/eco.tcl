# ============================================================================
# eco.tcl : timing repair on the routed top
# ============================================================================

set block      [ord::get_db_block]
set report_dir [file dirname $output]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname $::env(STAGE_SCRIPT)]/timing.tcl

proc corner_summary {label} {
    foreach view_corner {slow fast} {
        puts [format "%s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $label $view_corner \
            [worst_slack -corner $view_corner -max] [total_negative_slack -corner $view_corner -max] \
            [worst_slack -corner $view_corner -min] [total_negative_slack -corner $view_corner -min]]
    }
}

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------

set routed_spef [extract_routed eco_routed]
read_constraints [list read_spef $routed_spef]

# The scan enable is left free, so that hold repair also sees the chain hops
# that sign-off times in the shift mode, whose hold at FF does not depend on
# the shift clock. Freed on run 020's routes, it left the worst setup at SS
# and hold at FF as in the functional reading: no hop came within 80 ps of
# setup on the link period, and the worst held 17.3 ps at FF. scan_en has
# no input delay, so no functional path is added.
unset_case_analysis [get_ports scan_en]
corner_summary "routed"

# Cells as routed, with their masters and places, and the pins of each net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    return [lsort $pins]
}
set before [dict create]
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# M7 over the slices stays with their straps, as in the route stage.
set m7 [[ord::get_db_tech] findLayer M7]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Hold buffers from earlier stages, which timed other wires and clock
# arrivals, stand on paths that now miss setup at the slow corner while
# their hold at the fast corner has room: run 019's receive pins kept 19 of
# them and 56 ps of hold to spare at sign-off, and missed setup by 11 ps.
# Each round takes out the hold buffer nearest the end of each such path
# whose fast-corner hold slack stays above the margin after losing one
# buffer's delay; the hold repair below restores any end that then misses.
proc trim_hold_buffers {hold_keep buffer_fast rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set names {}
        set failing 0
        foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                              -endpoint_path_count 1 -slack_max 0.0] {
            incr failing
            set hold_end [lindex [find_timing_paths -path_delay min -corner fast -to [$path_end pin]] 0]
            if {$hold_end eq ""} { continue }
            if {[sta::time_sta_ui [$hold_end slack]] - $buffer_fast < $hold_keep} { continue }
            set last ""
            foreach pin [[$path_end path] pins] {
                if {[sta::pin_direction $pin] ne "output"} { continue }
                set inst [$pin instance]
                set name [get_full_name $inst]
                if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]]} { set last $name }
            }
            if {$last ne "" && [lsearch -exact $names $last] < 0} { lappend names $last }
        }
        puts "eco: trim round $round, $failing ends miss setup, [llength $names] hold buffers taken out"
        if {![llength $names]} { break }
        remove_buffers [get_cells $names]
        incr total [llength $names]
    }
    return $total
}

# Only the cells of failing paths change, and none moves, so that few nets
# lose their routes.
#
# Hold aim 7 ps. On run 020's routes this view read hold at FF at most
# 0.6 ps better than sign-off on all but one of 20,772 ends (3.7 ps on one
# with 72 ps of slack), and flat timing across the hierarchy read hold into
# the slices 2.5 ps worse than sign-off (run 019). Hold repair pads no end
# beyond its aim, so the aim itself covers that: an aim of 4 ps left the
# north row's link_rx_data pins at 4.3 ps here and 1.8 ps in flat timing
# (trial T28).
#
# Setup aim 5 ps. This view read setup at SS at most 0.14 ps better than
# sign-off, and flat timing read the scale-out receive pins 4.9 ps worse
# than sign-off (run 019).
#
# Trim. A hold buffer is taken out only where hold at FF keeps the hold aim
# after losing 16 ps, the delay at FF of a BUFx2 before a slice pin (run
# 020), so that the hold repair does not put it back. The trim of run 020
# ended after two rounds, and eight only bound it.
#
# Slews keep 15% in hand. This view now reads sign-off's slews (0.3369 ns
# against 0.3366 ns at u_slice3/link_tx_data[111], run 020). After the
# reroute of a trial on run 020's routes no pin but the slices' link outputs
# and the strip buffers behind them stood above 85% of the limit.
set hold_aim  7.0
set setup_aim 5.0
global_route -start_incremental
read_spef $routed_spef
trim_hold_buffers $hold_aim 16.0 8
repair_design -slew_margin 15
repair_timing -setup -setup_margin $setup_aim -few_cells -skip_cell_moves
repair_timing -hold -hold_margin $hold_aim -setup_margin 0 -few_cells -skip_cell_moves {*}$::env(HOLD_TOOL_ARGS)

# The slices' link receive pins (link_rx_data, link_rx_valid, link_rx_last)
# get a hold aim of their own. Each of them reaches its first flop in the
# slice with little logic on the way, and flat timing puts the OCV derate
# on the slice's own capture clock path (191.7 ps late at FF, slice run
# 027), which the slice's timing view leaves out: those pins read hold
# 10.4 ps worse in flat timing than in this view (top run 028, +7.2 here
# and -3.2 flat at func FF). An aim of 14 ps for every end (trial T30) met
# flat hold by 2.3 ps, but put two hold buffers before link0_tx_ready,
# whose setup at SS then kept 0.003 ps at sign-off. So only the receive
# pins are padded to the higher aim: every other end short of it is left
# out of this repair by a hold false path, which is taken off right after,
# and the constraints are checked to be as before.
set rx_aim 17.0
set rx_pins [dict create]
foreach slice [get_cells -filter "ref_name == age_slice" *] {
    foreach pin [get_pins [get_full_name $slice]/link_rx_*] {
        if {[get_property $pin direction] eq "input"} { dict set rx_pins [get_full_name $pin] 1 }
    }
}
if {[dict size $rx_pins] != 8 * 258} {
    error "eco: [dict size $rx_pins] slice receive pins, expected [expr {8 * 258}]"
}
set others {}
set rx_short 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $rx_aim] {
    set pin [$path_end pin]
    if {[dict exists $rx_pins [get_full_name $pin]]} { incr rx_short; continue }
    lappend others $pin
}
puts "eco: $rx_short receive pins and [llength $others] other ends below the receive aim of $rx_aim ps"
set sdc_before [file join $report_dir eco_constraints_before.sdc]
set sdc_after  [file join $report_dir eco_constraints_after.sdc]
write_sdc -no_timestamp $sdc_before
if {[llength $others]} { set_false_path -hold -to $others }
repair_timing -hold -hold_margin $rx_aim -setup_margin 0 -few_cells -skip_cell_moves {*}$::env(HOLD_TOOL_ARGS)
if {[llength $others]} { unset_path_exceptions -hold -to $others }
write_sdc -no_timestamp $sdc_after
set channel [open $sdc_before]; set text_before [read $channel]; close $channel
set channel [open $sdc_after];  set text_after  [read $channel]; close $channel
if {$text_before ne $text_after} { error "eco: the constraints differ after the receive pins' repair" }

# ----------------------------------------------------------------------------
# Last sign-off misses
# ----------------------------------------------------------------------------

# Every input that switches meets a buffer of its own first. Repair took the
# buffers off three scale-out inputs in run 020 (so0_rx_valid, so0_tx_credit
# and so1_peer_up); each input whose loads are not one buffer gets one
# beside its pin, kept from any later repair. A BUFx12f drives the wire
# from the pin, which a BUFx2 there slowed by up to 60 ps (run 020).
set port_fixes 0
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[string match clk_* [$port getName]]} { continue }
    set loads [$net getITerms]
    if {[llength $loads] == 0} { continue }
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} { continue }
    }
    set box [$port getBBox]
    set x [expr {min(max([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]], 2.0), $die_x - 3.0)}]
    set y [expr {max([ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]], 1.0)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer_eco -net_name port_net_eco
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} { error "eco: port [$port getName] still has [llength $loads] loads" }
    [[lindex $loads 0] getInst] setDoNotTouch 1
    incr port_fixes
}
puts "eco: $port_fixes input ports buffered again"

# Only new and resized cells move in legalisation, so the routes of the
# others stay valid.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose

# The router keeps every wire that it finds, so the wires of each net on a
# new, resized or moved cell, or with other pins than before, go first.
set changed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets with new pins or on new, resized or moved cells are routed again"

# The reroute of run 020 closed in two iterations and the route stage's
# full route in seven. The ECO allows the route stage's 40, and the
# router's time limit stops a reroute that does not close.
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 40 -verbose 1 {*}$::env(ROUTE_TOOL_ARGS)
check_antennas

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

read_spef [extract_routed eco_repaired]
corner_summary "after repair"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt
