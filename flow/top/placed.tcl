# ============================================================================
# placed.tcl : global placement around the fixed slices
# ============================================================================

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# M7 over the slices carries the power straps that join the slices' M6 pins,
# so the top's M7 signals keep to the spine, the channels and the south band.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    if {[$inst getPlacementStatus] ne "LOCKED"} { error "[$inst getName] is not fixed" }
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }] -layer M7 -adjustment 1.0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's cells fill under a fifth of the free rows, so the target density
# only sets how tightly each group packs around its guide.
global_placement -timing_driven -routability_driven -density 0.60

# The guides have done their work once the cells are placed. The legalizer
# keeps every cell that is not a guide's own out of a guide, so repair and
# clock buffers piled up at the guides' edges: the router found more nets
# than tracks at the middle band's edges and the spine's foot, and the
# clock leaves of the scale-out receive entries stood up to 40 um from
# their registers, with edges of up to 127 ps at TT (run 019). Without the
# guides each new cell lands beside its loads.
set guides 0
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr guides
}
puts "placed: $guides placement guides removed after global placement"

# Ports that meet a slice pin or logic directly get a buffer of their own
# beside the pin: the link ports' buffers land in the link strips. The other
# ports already reach a buffer or register from repair.
proc port_buffers {patterns} {
    set block [ord::get_db_block]
    set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set count 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        set net [$port getNet]
        if {!$match || $net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
        set box [$port getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [expr {min(max($x, 2.0), $die_x - 3.0)}]
        set y [expr {max($y, 1.0)}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
        # Kept by every later repair: in run 019 repair took out 42 of them
        # at the AHB ports.
        set buffer ""
        foreach iterm [[$port getNet] getITerms] {
            if {[string match port_buffer* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq ""} { error "no buffer found at port $name" }
        $buffer setDoNotTouch 1
        incr count
    }
    puts "placed: $count port buffers, each kept from repair"
}
port_buffers {link* ahb_* rst_link_n}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_verilog $output.v
