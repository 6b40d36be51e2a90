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

# A link port lies on its slice's pin at the die edge, with no row between
# them, so its net is left alone: a repair buffer would land in the spine and
# turn the stub into a 400 um detour.
set link_nets {}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} { continue }
    if {![string match link* [[lindex [$net getBTerms] 0] getName]]} { continue }
    if {![[[lindex [$net getITerms] 0] getInst] isBlock]} { continue }
    lappend link_nets [get_nets [$net getName]]
}
set_dont_touch $link_nets
puts "placed: [llength $link_nets] port-to-slice nets kept unbuffered"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's cells fill under a fifth of the free rows, so the target density
# only sets how tightly each group packs around its guide.
global_placement -timing_driven -routability_driven -density 0.60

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
