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
# under the layers' 2 um width limit. M7 keeps the slice's landing points
# (VSS at 2.592 um and VDD at 7.776 um from a west slice's origin).
#
#   layer  width   pitch    use
#   M5     0.12    5.184    3 x steps, as in the slice
#   M6     0.288   8.64     one y step
#   M7     0.544   10.368   6 x steps, also over every slice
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

# The slices' supply pins are M6 straps, parallel to M8, so the M7 straps
# that cross every slice join them to the mesh (Limavady-AGE architecture,
# section 6).
define_pdn_grid -name slices -macro -cells age_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# No signal pin on M5 may stand within 0.2 um of an M5 supply strap: the
# router could not reach such pins (run 020's first detailed route), and
# the pins stage keeps them clear.
set block [ord::get_db_block]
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
