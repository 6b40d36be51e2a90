# ============================================================================
# stitch.tcl : scan chains by location and the scan enable tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

# New cells go where asked and are legalized at the end.
proc place_new {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The slice has one clock, so every scan flop belongs to clk_link. A flop
# named as a synchronizer's first stage is never put at a chain's end,
# because its output would then reach a port.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] {*}[inst_centre $inst]]
    }
}
set flop_count [llength $flops]
if {$flop_count < 2} { error "only $flop_count scan flops" }

# The south half of the flops forms chain 0 and the north half chain 1.
# Each chain snakes through bands of 5.4 um, alternating direction.
set band [ord::microns_to_dbu 5.4]
set by_y [lsort -integer -index 2 $flops]
set half [expr {$flop_count / 2}]
set chains [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]]

set ordered_chains {}
foreach members $chains {
    set bands [dict create]
    foreach flop $members { dict lappend bands [expr {[lindex $flop 2] / $band}] $flop }
    set order {}
    set west_first 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$west_first} { set row [lreverse $row] }
        set west_first [expr {!$west_first}]
        foreach flop $row { lappend order [lindex $flop 0] }
    }
    # Move a synchronizer's first stage off the chain's end.
    for {set turns 0} {$turns < [llength $order] && [regexp {sync.*stage1} [lindex $order end]]} {incr turns} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend ordered_chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set port_buffer [master_of BUFx2_ASAP7_75t_R]
set chain_file  [file dirname $output]/scan_chains.txt
set channel [open $chain_file.new w]
puts $channel [format "%-6s %-12s %-12s %8s %11s" chain scan_in scan_out flops inversions]

for {set chain 0} {$chain < 2} {incr chain} {
    set order [lindex $ordered_chains $chain]

    # A buffer at the scan input pin drives the first flop.
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL"} { error "no port scan_in\[$chain\]" }
    set in_net [$in_term getNet]
    set first [$block findInst [lindex $order 0]]
    lassign [inst_centre $first] x y
    set buffer [place_new $block $port_buffer scan_in_buffer_$chain $x $y]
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

    # The RTL ties scan_out off behind a buffer. The buffer stays as the
    # port driver and now reads the last flop, and the tie goes if unused.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL"} { error "no port scan_out\[$chain\]" }
    set out_net [$out_term getNet]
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

    # SDFH drives only QN, so each flop inverts the shifted bit once.
    puts $channel [format "%-6d %-12s %-12s %8d %11d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength $order] [llength $order]]
}
close $channel
file rename -force $chain_file.new $chain_file

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The buffers that earlier repair put on scan_en are removed, and a tree of
# at most 16 loads a driver is built by location over every enable pin.
set en_term [$block findBTerm scan_en]
set en_net  [$en_term getNet]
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
        if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set out_net [[$inst findITerm Y] getNet]
            set out_parity [expr {[string match *INV* $master_name] ? 1 - $parity : $parity}]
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
# Synthesis ties the test enable of the clock gates it infers low, which
# would stop the gated flops during shift. Those pins join the tree.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates_joined 0
foreach inst $gates {
    set enable [$inst findITerm SE]
    set tie_net [$enable getNet]
    if {$tie_net eq "NULL"} { lappend sinks $enable; incr gates_joined; continue }
    set tie_driver [$tie_net getFirstOutput]
    if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} { continue }
    $enable disconnect
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie_driver getInst]
        odb::dbNet_destroy $tie_net
    }
    lappend sinks $enable
    incr gates_joined
}
puts "scan: $gates_joined clock gates take scan_en as test enable"
foreach iterm $sinks { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }

set loads {}
foreach iterm $sinks { lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]] }
foreach net $nets_to_drop { if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net } }

set tree_fanout 16
set leaf_buffer [master_of BUFx4_ASAP7_75t_R]
set trunk_buffer [master_of BUFx6f_ASAP7_75t_R]
set level 0
set buffer_count 0
while {[llength $loads] > 1} {
    # Loads are cut into tiles of about tree_fanout each.
    set tiles [expr {int(ceil(double([llength $loads]) / $tree_fanout))}]
    set columns [expr {max(1, int(round(sqrt($tiles * 1.6))))}]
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
puts "scan: chains of [llength [lindex $ordered_chains 0]] and [llength [lindex $ordered_chains 1]] flops"
puts "scan: enable tree of $buffer_count buffers in $level levels over [llength $sinks] pins, $removed old buffers removed"

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Earlier repair took the buffer off a few inputs, which then meet logic
# at the pin (six in run 007). Each such input gets a buffer again, kept by
# dont_touch. An input that meets one buffer or one flip-flop is left
# alone: buffers on all 485 inputs crowded the pin edges of both bands and
# left 15 congested places after global routing (run 016).
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
    set name [$bterm getName]
    if {$name in {clk_link scan_en} || [string match scan_in* $name]} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    set loads [$net getITerms]
    if {[llength $loads] == 0} { continue }
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|SDF|DFF)} [$first_master getName]]} { continue }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
}
puts "ports: $buffered inputs buffered"

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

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
