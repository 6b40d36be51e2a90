# ============================================================================
# final.tcl : fill, scan chain trace and the final netlist
# ============================================================================

set block [ord::get_db_block]
set report_dir [file dirname $output]/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input through buffers and inverters to
# the next SI pin, and its inversions are counted for the flush test.
proc next_stage {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net eq "NULL"} { continue }
            lappend found {*}[next_stage $out_net [expr {$inverted + [string match *INV* $master_name]}]]
        }
    }
    return $found
}

proc port_reached {net inverted port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return $inverted }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net eq "NULL"} { continue }
            set result [port_reached $out_net [expr {$inverted + [string match *INV* $master_name]}] $port]
            if {$result >= 0} { return $result }
        }
    }
    return -1
}

set chain_file [file dirname $output]/scan_chains.txt
set channel [open $chain_file.new w]
puts $channel [format "%-6s %-12s %-12s %8s %11s %-9s" chain scan_in scan_out flops inversions polarity]
set traced 0
for {set chain 0} {$chain < 2} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set flops 0
    while 1 {
        set next [next_stage $net $inversions]
        if {[llength $next] == 0} { break }
        if {[llength $next] > 1} { error "chain $chain forks after $flops flops" }
        lassign [lindex $next 0] inst inversions
        incr flops
        # QN inverts the shifted bit.
        incr inversions
        set net [[$inst findITerm QN] getNet]
        set last $inst
    }
    set inversions [port_reached $net $inversions "scan_out\[$chain\]"]
    if {$inversions < 0} { error "chain $chain does not reach scan_out\[$chain\] after $flops flops" }
    if {[regexp {sync.*stage1} [$last getName]]} { error "chain $chain ends on [$last getName]" }
    puts $channel [format "%-6d %-12s %-12s %8d %11d %-9s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        $flops $inversions [expr {$inversions % 2 ? "inverted" : "true"}]]
    incr traced $flops
}
close $channel
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
if {$traced != $scan_flops} { error "chains hold $traced of $scan_flops scan flops" }
file rename -force $chain_file.new $chain_file

# ----------------------------------------------------------------------------
# Netlist and summary
# ----------------------------------------------------------------------------

write_verilog $output.v

set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set counts [dict create cells 0 taps 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[string match FILLER* $name]} { dict incr counts fill; continue }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[string match TAPCELL* $name]} { dict incr counts taps }
}
set channel [open $report_dir/final_summary.rpt w]
puts $channel [format "%-24s %10.1f um2" "core area" $core_area]
puts $channel [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $channel [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $channel [format "%-24s %10.2f %%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {key value} $counts { puts $channel [format "%-24s %10d" $key $value] }
close $channel
