# ============================================================================
# cts.tcl : top clock trees, slice clock lead and repair
# ============================================================================

set block      [ord::get_db_block]
set report_dir [file dirname $output]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one clock, found from its port through buffers and clock gates
proc clock_flops {block clock} {
    set flops {}
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master_name] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net ne "NULL"} { lappend pending $out_net }
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                set out_net [[$inst findITerm GCLK] getNet]
                if {$out_net ne "NULL"} { lappend pending $out_net }
            }
        }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------

# The slice's view gives its clock insertion as the clk_link pin's
# max_clock_tree_path arc, over the input slew, and the pin's load. The
# rising insertion at a 20 ps slew, about what a row buffer gives, is read
# at SS and at FF.
proc slice_clock_view {path slew} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("clk_link"\)\s*\{[^\}]*?\scapacitance\s*:\s*([0-9.eE]+)} $text -> load]} {
        error "no clk_link capacitance in $path"
    }
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(([A-Za-z0-9_]+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
        error "no max_clock_tree_path arc in $path"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [list [lindex $values 0] $load] }
    if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*?index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index]} {
        error "no template $template in $path"
    }
    set index [split $index ,]
    set insertion [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
        set low [lindex $index [expr {$point - 1}]]
        set high [lindex $index $point]
        if {$slew <= $high} {
            set fraction [expr {($slew - $low) / ($high - $low)}]
            set before [lindex $values [expr {$point - 1}]]
            set insertion [expr {$before + $fraction * ([lindex $values $point] - $before)}]
            break
        }
    }
    return [list $insertion $load]
}
set slice_insertion [dict create]
foreach corner {slow fast} {
    lassign [slice_clock_view $::env(BUILD)/age_slice/views/age_slice_$corner.lib 20.0] insertion load
    dict set slice_insertion $corner $insertion
    puts [format "cts: slice insertion delay %.1f ps, clock pin load %.1f fF at %s" $insertion $load $corner]
}

# ----------------------------------------------------------------------------
# Slices off the tree
# ----------------------------------------------------------------------------

# The slices' clock pins are taken off before the tree is built, so that the
# builder puts them on no macro tree of its own. They are driven afterwards
# by a trunk of its own.
set slices {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk_link]
    if {$clock_pin eq "NULL"} { error "[$inst getName] has no clk_link pin" }
    $clock_pin disconnect
    lappend slices $inst
}
if {[llength $slices] != 8} { error "[llength $slices] slices found, 8 expected" }

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chains by clock leaf
# ----------------------------------------------------------------------------

# The chains are stitched again with each leaf's flops together, so that
# only the hops between leaves can miss hold in shift. Leaves follow each
# other in bands of 10.8 um, snaking, and clk_link's order is cut into
# chains 16 to 23.
set band [ord::microns_to_dbu 10.8]
proc leaf_order {flops band} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[inst_centre $inst]]
    }
    set bands [dict create]
    dict for {net members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach member $members { incr sum_x [lindex $member 1]; incr sum_y [lindex $member 2] }
        set count [llength $members]
        dict lappend bands [expr {$sum_y / $count / $band}] [list [expr {$sum_x / $count}] $members]
    }
    set order {}
    set west_first 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$west_first} { set row [lreverse $row] }
        foreach group $row {
            set members [lsort -integer -index 1 [lindex $group 1]]
            if {!$west_first} { set members [lreverse $members] }
            foreach member $members { lappend order [lindex $member 0] }
        }
        set west_first [expr {!$west_first}]
    }
    return $order
}

# No chain may end on a synchronizer's first stage.
proc off_the_end {order} {
    for {set turns 0} {$turns < [llength $order] && [regexp {sync.*stage1} [[lindex $order end] getName]]} {incr turns} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

set chain_plan [dict create]
set link_order [leaf_order [clock_flops $block clk_link] $band]
set per_chain [expr {int(ceil([llength $link_order] / 8.0))}]
for {set index 0} {$index < 8} {incr index} {
    dict set chain_plan [expr {16 + $index}] \
        [off_the_end [lrange $link_order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]
}
dict set chain_plan 24 [off_the_end [leaf_order [clock_flops $block clk_ft] $band]]
dict set chain_plan 25 [off_the_end [leaf_order [clock_flops $block clk_fab] $band]]

set channel [open [file dirname $output]/scan_chains.txt w]
puts $channel [format "%-6s %-12s %-12s %8s %11s" chain scan_in scan_out flops inversions]
dict for {chain order} $chain_plan {
    set si_net [$block findNet scan_in_buffered_$chain]
    if {$si_net eq "NULL"} { error "scan input $chain was not stitched" }
    set out_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    set out_input [[$out_driver getInst] findITerm A]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $si_net
        set si_net [[$inst findITerm QN] getNet]
    }
    $out_input disconnect
    $out_input connect $si_net
    puts $channel [format "%-6d %-12s %-12s %8d %11d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength $order] [llength $order]]
}
close $channel

# Repair buffers of the old hops now drive nothing and are removed.
set removed 0
set dangling 1
while {$dangling} {
    set dangling 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} { continue }
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
        incr removed
        set dangling 1
    }
}
puts "cts: $removed buffers of the old scan hops removed"

# ----------------------------------------------------------------------------
# Register arrival
# ----------------------------------------------------------------------------

proc arrival_spread {flops} {
    set sum 0.0
    set earliest 1e30
    set latest -1e30
    foreach inst $flops {
        set arrival [pin_arrival [$inst findITerm CLK]]
        set sum [expr {$sum + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list [expr {$sum / [llength $flops]}] $earliest $latest]
}

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

# Repair must leave every tree alone.
set tree_cells {}
foreach clock {clk_link clk_ft clk_fab} {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
                set out_net [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                set out_net [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            lappend tree_cells $inst
            if {$out_net ne "NULL"} { lappend pending $out_net }
        }
    }
}

# ----------------------------------------------------------------------------
# Slice clock trunk
# ----------------------------------------------------------------------------

# Each slice pin must see the clock ahead of the mean register by the
# slice's insertion. The slices get a trunk of their own: a BUFx16f at the
# port starts a chain of BUFx12f repeaters up the spine, one a slice row,
# and each repeater feeds a BUFx12f that drives its row's two pins. A
# single wire up the spine reached the north row with a 560 ps slew.
#
# The register tree is then delayed at its root by BUFx4 stages, and a row
# that arrives early gets BUFx2 stages ahead of its driver. A stage is kept
# only while it brings the lead nearer its target, for the latest row at
# the root and for each row ahead of its driver.
#
# Lead targets. Leads are measured at each corner from the mean register
# arrival, as sign-off's port budgets are, and the target at SS is the
# slice's bare insertion. The OCV on the top's clock path to the slice pin
# is carried by the slice's link budget (run 024), so the 55 ps that runs
# 024 and 025 also took off the lead counted it twice: their leads came 23
# to 51 ps short of the insertion at FF, and the hold buffers that the top
# then put before link_tx_ready cost 8.6 ps of flat setup at SS.
#
# At FF the leads follow from the same stages, and on trial T26 they still
# came 1 to 34 ps short, the north row (row 3) most. The spine's repeated
# wire hardly changes between corners, so a row's lead scales from SS to FF
# by 0.46 (north row, four hops, no row stage) to 0.56 (south row, one hop,
# seven), against 0.545 for the slice's insertion. The cells at hand scale
# by 0.44 to 0.69, so a stage mix that set both corners would add about
# 110 ps or more to the insertion. The hold repair at the link inputs
# covers the shortfall instead.
proc place_new {block master_name name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}
proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

set port_term [$block findBTerm clk_link]
set port_box  [$port_term getBBox]
set port_net  [$port_term getNet]
set spine_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set head [place_new $block BUFx16f_ASAP7_75t_R slice_clock_head $spine_x [expr {[$port_box yMax] + 2000}]]
set feed_net [clock_net $block slice_clock_feed0]
[$head findITerm A] connect $port_net
[$head findITerm Y] connect $feed_net
set trunk_cells [list $head]

set rows [dict create]
foreach inst $slices {
    set pin_box [[$inst findITerm clk_link] getBBox]
    dict lappend rows [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $inst
}
set row_inputs [dict create]
set row_index 0
foreach pin_y [lsort -integer [dict keys $rows]] {
    set repeater [place_new $block BUFx12f_ASAP7_75t_R slice_clock_repeater$row_index $spine_x [expr {$pin_y + 4000}]]
    set next_feed [clock_net $block slice_clock_feed[expr {$row_index + 1}]]
    [$repeater findITerm A] connect $feed_net
    [$repeater findITerm Y] connect $next_feed
    set driver [place_new $block BUFx12f_ASAP7_75t_R slice_clock_row$row_index $spine_x $pin_y]
    set row_net [clock_net $block slice_clock_row${row_index}_net]
    [$driver findITerm A] connect $next_feed
    [$driver findITerm Y] connect $row_net
    foreach inst [dict get $rows $pin_y] { [$inst findITerm clk_link] connect $row_net }
    lappend trunk_cells $repeater $driver
    dict set row_inputs $row_index [list [$driver findITerm A] [lindex [dict get $rows $pin_y] 0] $pin_y 0 $next_feed]
    set feed_net $next_feed
    incr row_index
}

# Mid arrival of the clock at a pin, at one corner
proc corner_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(clk_link ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        error "no clk_link arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# Lead of each row at each corner, against the mean register arrival
proc row_leads {row_inputs} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    set sinks [::clock_arrival::sinks clk_link]
    set leads [dict create]
    foreach corner {slow fast} {
        set mean [::clock_arrival::mean [dict get $sinks $corner]]
        dict for {row entry} $row_inputs {
            set pin [get_pins [[lindex $entry 1] getName]/clk_link]
            dict set leads $row $corner [expr {$mean - [corner_arrival $pin $corner]}]
        }
        dict set leads mean $corner $mean
    }
    return $leads
}

proc lead_target {leads row} {
    return [dict get $::slice_insertion slow]
}
proc lead_miss {leads row} {
    return [expr {abs([dict get $leads $row slow] - [lead_target $leads $row])}]
}

proc latest_row {leads row_inputs} {
    set latest ""
    dict for {row entry} $row_inputs {
        if {$latest eq "" || [dict get $leads $row slow] < [dict get $leads $latest slow]} { set latest $row }
    }
    return $latest
}

# Puts a stage of master between feed and input, or takes the last one out.
proc add_stage {master name x y feed input} {
    global block
    set stage [place_new $block $master $name $x $y]
    set stage_net [clock_net $block ${name}_net]
    $input disconnect
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $stage_net
    $input connect $stage_net
    return $stage
}
proc remove_stage {stage feed input} {
    set stage_net [[$stage findITerm Y] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
}

foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "slice_clock_head" && ![$iterm isOutputSignal]} { set root_input $iterm }
}
lassign [inst_centre [$root_input getInst]] root_x root_y

# Root stages for the latest row
set root_stages 0
set leads [row_leads $row_inputs]
set latest [latest_row $leads $row_inputs]
for {set pass 0} {$pass < 40} {incr pass} {
    set miss [lead_miss $leads $latest]
    set stage [add_stage BUFx4_ASAP7_75t_R clk_link_root_delay$root_stages $root_x $root_y $port_net $root_input]
    set trial [row_leads $row_inputs]
    if {[lead_miss $trial [latest_row $trial $row_inputs]] >= $miss} {
        remove_stage $stage $port_net $root_input
        set leads [row_leads $row_inputs]
        break
    }
    set root_input [$stage findITerm A]
    lappend trunk_cells $stage
    incr root_stages
    set leads $trial
    set latest [latest_row $leads $row_inputs]
}
puts [format "cts: register tree delayed by %d stages, mean arrival %.1f ps at SS, %.1f ps at FF" $root_stages \
    [dict get $leads mean slow] [dict get $leads mean fast]]

# Row stages for each early row
dict for {row entry} $row_inputs {
    lassign $entry input inst pin_y stages feed
    set row_stages {}
    for {set pass 0} {$pass < 40} {incr pass} {
        set miss [lead_miss $leads $row]
        set stage [add_stage BUFx2_ASAP7_75t_R slice_clock_row${row}_delay$stages $spine_x $pin_y $feed $input]
        set trial [row_leads $row_inputs]
        if {[lead_miss $trial $row] >= $miss} {
            remove_stage $stage $feed $input
            set leads [row_leads $row_inputs]
            break
        }
        lappend trunk_cells $stage
        lappend row_stages $stage
        set input [$stage findITerm A]
        incr stages
        set leads $trial
    }
    dict set row_inputs $row [list $input $inst $pin_y $stages $feed $row_stages]
}

# A BUFx2 stage moves the lead by about 23 ps at SS, and the north row of
# trial T26 was left 13 ps short. Stages swapped to the LVT BUFx2, about
# 7 ps faster at SS and 2 ps at FF, take the rest. A row whose lead is
# still long first takes one stage more and keeps it only if the swaps then
# bring it nearer.
proc swap_stages {row_stages row} {
    global leads row_inputs
    set swapped 0
    foreach stage [lreverse $row_stages] {
        set miss [lead_miss $leads $row]
        $stage swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set trial [row_leads $row_inputs]
        if {[lead_miss $trial $row] >= $miss} {
            $stage swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
            set leads [row_leads $row_inputs]
            break
        }
        set leads $trial
        incr swapped
    }
    return $swapped
}
set lvt_stages [dict create]
dict for {row entry} $row_inputs {
    lassign $entry input inst pin_y stages feed row_stages
    set miss [lead_miss $leads $row]
    set extra ""
    if {[dict get $leads $row slow] > [lead_target $leads $row]} {
        set extra [add_stage BUFx2_ASAP7_75t_R slice_clock_row${row}_delay$stages $spine_x $pin_y $feed $input]
        set leads [row_leads $row_inputs]
        lappend row_stages $extra
    }
    set swapped [swap_stages $row_stages $row]
    if {$extra ne "" && [lead_miss $leads $row] >= $miss} {
        foreach stage [lrange [lreverse $row_stages] 0 [expr {$swapped - 1}]] {
            $stage swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        }
        remove_stage $extra $feed $input
        set leads [row_leads $row_inputs]
        set row_stages [lrange $row_stages 0 end-1]
        set swapped 0
    } elseif {$extra ne ""} {
        lappend trunk_cells $extra
        set input [$extra findITerm A]
        incr stages
    }
    dict set lvt_stages $row $swapped
    dict set row_inputs $row [list $input $inst $pin_y $stages $feed $row_stages]
}
detailed_placement
set leads [row_leads $row_inputs]
dict for {row entry} $row_inputs {
    lassign $entry input inst pin_y stages
    puts [format "cts: slice row %d, %d delay stages, lead %.1f ps at SS for %.1f, %.1f ps at FF against an insertion of %.1f" \
        $row $stages [dict get $leads $row slow] [lead_target $leads $row] [dict get $leads $row fast] [dict get $slice_insertion fast]]
    puts [format "cts: slice row %d, %d of its stages LVT" $row [dict get $lvt_stages $row]]
}

foreach inst [concat $tree_cells $trunk_cells] {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the built tree. The scan enable is left free,
# so that shift paths get hold repair along with the functional ones.
source [file dirname $::env(STAGE_SCRIPT)]/timing.tcl
read_constraints {estimate_parasitics -placement}
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# Hold repair pads no end that already meets its margin (HOLD_TOOL_ARGS).
# Padding spent the setup of ends that had plenty: on trial T27 the route
# stage put 12 hold buffers (440 ps at SS) on link3_tx_data[144], which held
# 20 ps at FF without them, and on trial T26 such buffers left
# link2_tx_data[4] 1.6 ps short in flat timing.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -setup_margin 0 {*}$::env(HOLD_TOOL_ARGS)
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
proc clock_slack {clock delay corner} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -path_group $clock -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    if {$worst eq ""} { return {0 0} }
    list $worst $total
}

set channel [open $report_dir/cts_summary.rpt w]
puts $channel [format "%-10s %-6s %10s %12s %10s %12s" clock corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach clock {clk_link clk_ft clk_fab} {
    foreach view_corner {slow fast} {
        lassign [clock_slack $clock max $view_corner] setup_worst setup_total
        lassign [clock_slack $clock min $view_corner] hold_worst hold_total
        puts $channel [format "%-10s %-6s %10.1f %12.1f %10.1f %12.1f" $clock $view_corner \
            $setup_worst $setup_total $hold_worst $hold_total]
    }
}
puts $channel ""
puts $channel [format "%-10s %8s %10s %10s %10s" clock flops "mean ps" "earliest" "spread ps"]
foreach clock {clk_link clk_ft clk_fab} {
    set flops [clock_flops $block $clock]
    lassign [arrival_spread $flops] mean earliest latest
    puts $channel [format "%-10s %8d %10.1f %10.1f %10.1f" $clock [llength $flops] $mean $earliest [expr {$latest - $earliest}]]
}
puts $channel ""
set sinks [::clock_arrival::sinks clk_link]
puts $channel [format "%-10s %-6s %10s %10s %12s" slice corner "pin ps" "lead ps" "insertion ps"]
foreach inst $slices {
    foreach corner {slow fast} {
        set mean [::clock_arrival::mean [dict get $sinks $corner]]
        set arrival [corner_arrival [get_pins [$inst getName]/clk_link] $corner]
        puts $channel [format "%-10s %-6s %10.1f %10.1f %12.1f" [$inst getName] $corner $arrival \
            [expr {$mean - $arrival}] [dict get $slice_insertion $corner]]
    }
}
close $channel
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
