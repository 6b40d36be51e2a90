# ============================================================================
# grid.tcl : top power grid, M1 rails to the M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails reach M7 through M5 and M6 straps in the spine, the south band and
# the channels. The slices block M1 to M6, so those straps stop at their
# edges, while M7, M8 and M9 run over the whole die. M9 straps are the
# top's supply pins.
#
# M8 and M9 carry no signals, and at about 0.4 ohm a square they set most of
# the drop between the bumps and the slices, so both run at the densest
# pitch that keeps every bump over two straps of its rail. Straps stay
# under the layers' 2 um width limit. Over the slices, M7 comes from the
# slice grids below instead.
#
#   layer  width   pitch    use
#   M5     0.12    5.184    3 x steps, as in the slice
#   M6     0.288   8.64     one y step
#   M7     0.544   10.368   6 x steps, outside the slices
#   M8     1.6     8.64     one y step
#   M9     1.6     8.64     5 x steps
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.184  -offset 0.864
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64   -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.64  -pitch 10.368 -offset 7.776
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 2.72  -pitch 8.64   -offset 4.32
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 2.72  -pitch 8.64   -offset 4.32
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays above M5 break the deck's cut spacing: V5, V6 and
# V7 cuts are spread to 78 nm and V8 cuts to 114 nm. A 6 x 6 array of V8
# cuts at each of the 3,800 crossings a rail is ample.
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 6 -max_columns 6

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are M6 straps across their whole width, parallel
# to M8, so M7 straps over every slice join them to the mesh (Limavady-AGE
# architecture, section 6). The top grid's M7 runs from the die's origin,
# and its mirror image about the die's centre line swaps the rails, so the
# mirrored east slices met VDD where the west ones met VSS. Each slice
# therefore gets its own M7, laid out in its own frame and mirrored with it.
#
# Sign-off's drop analysis feeds a slice's current into its M6 pins at their
# middle and at both ends, and a pin 0.288 um wide has 1.3 ohm per um. The M7
# straps stand in VDD and VSS pairs, 0.864 um apart, with a pair on each
# end of the pins and one on their middle, so that both rails land within
# 0.44 um of the middle and 1.2 um of each end. The pairs in between keep
# the 10.368 um pitch of the top grid as nearly as the pins' length allows.
set slice_master [[ord::get_db] findMaster age_slice]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set pin_west     $slice_width
set pin_east     0.0
foreach rail {VDD VSS} {
    set west $slice_width
    set east 0.0
    foreach mpin [[$slice_master findMTerm $rail] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} { continue }
            set west [expr {min($west, [ord::dbu_to_microns [$box xMin]])}]
            set east [expr {max($east, [ord::dbu_to_microns [$box xMax]])}]
        }
    }
    set pin_west [expr {min($pin_west, $west)}]
    set pin_east [expr {max($pin_east, $east)}]
}

set strap_width 0.544
set pair_step   0.864
set pair_reach  [expr {$pair_step + $strap_width}]
set pin_run     [expr {$pin_east - $pin_west - $pair_reach}]
set pair_count  [expr {2 * max(1, round($pin_run / 10.368 / 2))}]
set pair_pitch  [format %.3f [expr {floor($pin_run / $pair_count / 0.016) * 0.016}]]
set pair_first  [expr {$pin_west + ($pin_east - $pin_west - $pair_count * $pair_pitch) / 2}]
set pair_last   [expr {$pair_first + $pair_count * $pair_pitch}]
puts [format "grid: %d M7 pairs a slice, %.3f um apart, from %.3f to %.3f um" \
    [expr {$pair_count + 1}] $pair_pitch $pair_first $pair_last]

# In the slice's frame VDD stands west of VSS in every pair. pdngen counts
# offsets from the instance's lower left corner, so a mirrored slice starts
# from its east end and with VSS.
set r0_offset [format %.3f [expr {$pair_first - $pair_step / 2}]]
set my_offset [format %.3f [expr {$slice_width - $pair_last - $pair_step / 2}]]
foreach {orient offset first_rail} [list R0 $r0_offset POWER MY $my_offset GROUND] {
    define_pdn_grid -name slices_$orient -macro -cells age_slice -orient $orient
    add_pdn_stripe -grid slices_$orient -layer M7 -width $strap_width \
        -spacing [format %.3f [expr {$pair_step - $strap_width}]] -pitch $pair_pitch -offset $offset \
        -starts_with $first_rail
    add_pdn_connect -grid slices_$orient -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid slices_$orient -layers {M7 M8} -cut_pitch {0.078 0.078}
}

pdngen

# pdngen runs the straps out to the outer edge of the rows' end rails, 9 nm
# past the die on M9 and 23 nm on M5 (run 023), so the top's M9 supply pins
# stood outside its outline. Every strap and supply pin is cut back to the
# die. The rails and the fill beside them keep their width, since half a
# rail would be narrower than the layer allows.
set block [ord::get_db_block]
set die   [$block getDieArea]
set cut_back 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} { continue }
            set x1 [expr {max([$box xMin], [$die xMin])}]
            set y1 [expr {max([$box yMin], [$die yMin])}]
            set x2 [expr {min([$box xMax], [$die xMax])}]
            set y2 [expr {min([$box yMax], [$die yMax])}]
            if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
                continue
            }
            set layer [$box getTechLayer]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            incr cut_back
        }
    }
}
# The M9 supply pins that pdngen drew on those straps are cut back with
# them, or the router finds ports with no metal under them.
set pins_cut_back 0
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x1 [expr {max([$box xMin], [$die xMin])}]
                set y1 [expr {max([$box yMin], [$die yMin])}]
                set x2 [expr {min([$box xMax], [$die xMax])}]
                set y2 [expr {min([$box yMax], [$die yMax])}]
                if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
                    continue
                }
                set layer [$box getTechLayer]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
                incr pins_cut_back
            }
        }
    }
}
proc beyond_die {box die} {
    expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
          [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}
}
set beyond 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} { continue }
            incr beyond [beyond_die $box $die]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { incr beyond [beyond_die $box $die] }
        }
    }
}
if {$beyond} { error "grid: $beyond straps or supply pin shapes still run past the die" }
puts "grid: $cut_back straps and $pins_cut_back supply pin shapes cut back to the die"

check_power_grid -net VDD
check_power_grid -net VSS

# Every slice must meet the same M7 straps in its own frame.
set block [ord::get_db_block]
set landings {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} { continue }
    set outline [$inst getBBox]
    set middle  [expr {([$outline yMin] + [$outline yMax]) / 2}]
    set sites {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
                if {[$box yMin] > $middle || [$box yMax] < $middle} { continue }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x < [$outline xMin] || $x > [$outline xMax]} { continue }
                if {[$inst getOrient] eq "MY"} {
                    lappend sites "$net_name [expr {[$outline xMax] - $x}]"
                } else {
                    lappend sites "$net_name [expr {$x - [$outline xMin]}]"
                }
            }
        }
    }
    dict set landings [$inst getName] [lsort -unique $sites]
}
set reference [lindex $landings 1]
dict for {name sites} $landings {
    if {$sites ne $reference} {
        error "grid: $name meets other M7 straps in its own frame than [lindex $landings 0]"
    }
}
puts "grid: [dict size $landings] slices meet the same [llength $reference] M7 straps in their own frame"

# No signal pin on M5 may stand within 0.2 um of an M5 supply strap: the
# router could not reach such pins (run 020's first detailed route), and
# the pins stage keeps them clear.
set m5_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} { continue }
            lappend m5_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set clearance [ord::microns_to_dbu 0.2]
set crowded {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} { continue }
            foreach strap $m5_straps {
                lassign $strap x1 y1 x2 y2
                if {[$box yMax] < $y1 || [$box yMin] > $y2} { continue }
                if {[$box xMax] + $clearance > $x1 && [$box xMin] - $clearance < $x2} {
                    lappend crowded [$bterm getName]
                    break
                }
            }
        }
    }
}
if {[llength $crowded]} {
    error "grid: [llength $crowded] M5 pins within 0.2 um of an M5 strap: [lrange [lsort -unique $crowded] 0 9]"
}
puts "grid: every M5 pin clear of the M5 straps ([llength $m5_straps] strap pieces)"
