# ============================================================================
# eco.tcl : timing repair on the routed top
# ============================================================================

set block      [ord::get_db_block]
set report_dir [file dirname $output]/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc corner_summary {label} {
    foreach view_corner {slow fast} {
        puts [format "%s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $label $view_corner \
            [worst_slack -corner $view_corner -max] [total_negative_slack -corner $view_corner -max] \
            [worst_slack -corner $view_corner -min] [total_negative_slack -corner $view_corner -min]]
    }
}

# The timer takes extracted wires only through a SPEF file.
proc extract {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_TOOL_ARGS)
    write_spef $spef
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------

extract $report_dir/eco_routed.spef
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

# Only the cells of failing paths change, and none moves, so that few nets
# lose their routes.
global_route -start_incremental
read_spef $report_dir/eco_routed.spef
repair_timing -setup -setup_margin 5 -few_cells -skip_cell_moves
repair_timing -hold -hold_margin 4 -setup_margin 0 -few_cells -skip_cell_moves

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

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 40 -verbose 1
check_antennas

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract $report_dir/eco_repaired.spef
corner_summary "after repair"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt
