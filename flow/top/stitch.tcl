# ============================================================================
# stitch.tcl : top scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

proc place_new {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# Each clock is followed from its port through buffers, inverters and clock
# gates to the flops it reaches. A flop in no domain or in two is an error.
set domain_of [dict create]
foreach clock {clk_link clk_ft clk_fab} {
    set pending [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master_name] && $pin eq "CLK"} {
                set name [$inst getName]
                if {[dict exists $domain_of $name]} { error "$name is clocked by [dict get $domain_of $name] and $clock" }
                dict set domain_of $name $clock
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net ne "NULL"} { lappend pending $out_net }
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                set out_net [[$inst findITerm GCLK] getNet]
                if {$out_net ne "NULL"} { lappend pending $out_net }
            }
        }
    }
}

set members [dict create clk_link {} clk_ft {} clk_fab {}]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} { error "$name is reached by no clock port" }
    dict lappend members [dict get $domain_of $name] [list $name {*}[inst_centre $inst]]
    incr flop_count
}
dict for {clock flops} $members { puts "stitch: $clock [llength $flops] flops" }

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops snake through bands of 5.4 um, alternating direction, and a domain
# is cut into its chains along the snake.
set band [ord::microns_to_dbu 5.4]
proc snake {flops band} {
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {[lindex $flop 2] / $band}] $flop }
    set order {}
    set west_first 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$west_first} { set row [lreverse $row] }
        set west_first [expr {!$west_first}]
        foreach flop $row { lappend order [lindex $flop 0] }
    }
    return $order
}

# A synchronizer's first stage never ends a chain, since its output would
# then reach a port.
proc off_the_end {order} {
    for {set turns 0} {$turns < [llength $order] && [regexp {sync.*stage1} [lindex $order end]]} {incr turns} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

set chain_plan [dict create]
set link_order [snake [dict get $members clk_link] $band]
set link_chains 8
set per_chain [expr {int(ceil(double([llength $link_order]) / $link_chains))}]
for {set index 0} {$index < $link_chains} {incr index} {
    set part [lrange $link_order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    dict set chain_plan [expr {16 + $index}] [off_the_end $part]
}
dict set chain_plan 24 [off_the_end [snake [dict get $members clk_ft] $band]]
dict set chain_plan 25 [off_the_end [snake [dict get $members clk_fab] $band]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set port_buffer [master_of BUFx2_ASAP7_75t_R]
set chain_file  [file dirname $output]/scan_chains.txt
set channel [open $chain_file.new w]
puts $channel [format "%-6s %-12s %-12s %8s %11s" chain scan_in scan_out flops inversions]

set stitched 0
dict for {chain order} $chain_plan {
    if {[llength $order] == 0} { error "chain $chain has no flops" }

    # Scan input buffer
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL"} { error "no port scan_in\[$chain\]" }
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $in_term connect $in_net
    }
    set first [$block findInst [lindex $order 0]]
    set buffer [place_new $block $port_buffer scan_in_buffer_$chain {*}[inst_centre $first]]
    set si_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $si_net

    foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $si_net
        set si_net [[$inst findITerm QN] getNet]
        if {$si_net eq "NULL"} {
            set si_net [odb::dbNet_create $block scan_qn_$name]
            [$inst findITerm QN] connect $si_net
        }
    }

    # The RTL ties these outputs low behind a buffer, which now reads the
    # chain's last flop.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver_inst [place_new $block $port_buffer scan_out_buffer_$chain {*}[inst_centre $inst]]
        [$driver_inst findITerm Y] connect $out_net
    } else {
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName]"
        }
    }
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $si_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tie_net
    }

    # SDFH has QN only, so each flop inverts once.
    set length [llength $order]
    puts $channel [format "%-6d %-12s %-12s %8d %11d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length $length]
    incr stitched $length
}
close $channel
if {$stitched != $flop_count} { error "chains hold $stitched of $flop_count scan flops" }
file rename -force $chain_file.new $chain_file

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Repair buffers on scan_en go, and a tree of at most 16 loads a driver is
# built by location over every enable pin, the slices' scan_en pins included.
set en_net [[$block findBTerm scan_en] getNet]
set sinks {}
set pending [list [list $en_net 0]]
set removed 0
set nets_to_drop {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master_name]} {
            set out_net [[$inst findITerm Y] getNet]
            set out_parity [expr {[string match INV* $master_name] ? 1 - $parity : $parity}]
            if {$out_net ne "NULL"} {
                lappend pending [list $out_net $out_parity]
                lappend nets_to_drop $out_net
            }
            odb::dbInst_destroy $inst
            incr removed
        } elseif {$parity} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend sinks $iterm
        }
    }
}

# Clock gates inferred by synthesis have their test enable tied low, which
# would stop their flops in shift. Those pins join the tree.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates_joined 0
foreach inst $gates {
    set enable [$inst findITerm SE]
    set tie_net [$enable getNet]
    if {$tie_net ne "NULL"} {
        set tie_driver [$tie_net getFirstOutput]
        if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} { continue }
        $enable disconnect
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie_driver getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    lappend sinks $enable
    incr gates_joined
}
foreach iterm $sinks { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
foreach net $nets_to_drop { if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net } }

set loads {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        lappend loads [list $iterm {*}[inst_centre $inst]]
    }
}

set tree_fanout  16
set leaf_buffer  [master_of BUFx4_ASAP7_75t_R]
set trunk_buffer [master_of BUFx6f_ASAP7_75t_R]
set level 0
set buffer_count 0
while {[llength $loads] > 1} {
    set tiles [expr {int(ceil(double([llength $loads]) / $tree_fanout))}]
    set columns [expr {max(1, int(round(sqrt($tiles * 0.8))))}]
    set by_x [lsort -integer -index 1 $loads]
    set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
    set next {}
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lsort -integer -index 2 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $tree_fanout} {
            set group [lrange $strip $start [expr {$start + $tree_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group { incr sum_x [lindex $load 1]; incr sum_y [lindex $load 2] }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
            set buffer [place_new $block $master scan_en_buffer_${level}_$buffer_count $x $y]
            set net [odb::dbNet_create $block scan_en_net_${level}_$buffer_count]
            incr buffer_count
            [$buffer findITerm Y] connect $net
            foreach load $group { [lindex $load 0] connect $net }
            lappend next [list [$buffer findITerm A] $x $y]
        }
    }
    set loads $next
    incr level
}
[lindex $loads 0 0] connect $en_net
puts "stitch: enable tree of $buffer_count buffers in $level levels over [llength $sinks] pins\
      ($gates_joined clock gates), $removed old buffers removed"

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

# New buffers over a slice are pushed out by the legalizer.
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
