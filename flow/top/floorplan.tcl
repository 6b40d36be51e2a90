# ============================================================================
# floorplan.tcl : top outline, slice placement, rows and guides
# ============================================================================

set block [ord::get_db_block]

proc on_grid {value step} {
    set steps [expr {$value / $step}]
    expr {abs($steps - round($steps)) < 1e-6}
}

# ----------------------------------------------------------------------------
# Slice size
# ----------------------------------------------------------------------------

# The slice is sized by its abstract, so the outline follows a new slice
# outline without edits. Its size must lie on the common grid, or its pins
# leave their tracks in the stacked and mirrored copies.
set slice_master [[ord::get_db] findMaster age_slice]
if {$slice_master eq "NULL"} { error "no age_slice abstract is loaded" }
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
if {![on_grid $slice_width $grid_x] || ![on_grid $slice_height $grid_y]} {
    error "slice of $slice_width x $slice_height um is off the $grid_x x $grid_y um grid"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width: west slices, the spine and east slices. The spine is 50 steps
# (86.4 um), wider than the planned 60 um: placed nets cross it 2,200 to
# 2,700 times at most heights and up to 3,800 beside the scoreboard, against
# some 5,500 vertical tracks on M3, M5 and M7. At 35 steps the global route
# overflowed at the scoreboard and the clk_link paths missed by 120 ps.
# A strip of 3 steps (5.184 um) between each link edge and its slices
# holds the link ports' buffers and hold delays, about 520 of each a slice
# within the 50 um of its link pins. With the 210.816 um slice the die is
# 518.40 um wide.
# Height: the south band of 4 steps (34.56 um), four slice rows and three
# channels of 1 step (8.64 um, under the 12 um limit). The band holds both
# scale-out ports with their 2,048-flop receive buffers. With the 120.96 um
# slice the die is 544.32 um high, an aspect of 0.952.
set spine_width   [expr {50 * $grid_x}]
set link_strip    [expr {3 * $grid_x}]
set channel       $grid_y
set south_band    [expr {4 * $grid_y}]
set die_width     [expr {2 * ($link_strip + $slice_width) + $spine_width}]
set die_height    [expr {$south_band + 4 * $slice_height + 3 * $channel}]
set spine_west    [expr {$link_strip + $slice_width}]
set spine_east    [expr {$spine_west + $spine_width}]

set aspect [expr {$die_width / $die_height}]
if {$aspect > 1.2 || $aspect < 1 / 1.2} {
    error [format "die %.2f x %.2f um has an aspect of %.3f" $die_width $die_height $aspect]
}

# Die and core coincide, so every slice edge and pin is on the die's tracks.
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Row k (0 at the north) holds u_slice<k> beside the west strip in R0 and
# u_slice<k+4> beside the east strip in MY, so both link edges face the
# die edge and both spine edges face the centre.
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "age_slice"} { continue }
    if {![regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
        error "unexpected slice instance [$inst getName]"
    }
    dict set slices $index $inst
}
if {[dict size $slices] != 8} { error "[dict size $slices] slices found, 8 expected" }

set row_bottom [dict create]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$die_height - ($row + 1) * $slice_height - $row * $channel}]
    dict set row_bottom $row $y
    place_macro -macro_name u_slice$row -location [list $link_strip $y] -orientation R0 -exact
    place_macro -macro_name u_slice[expr {$row + 4}] \
        -location [list [expr {$spine_east}] $y] -orientation MY -exact
}

# Every slice must land on the grid with its own size, or its pins miss
# their tracks.
dict for {index inst} $slices {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    if {![on_grid $x $grid_x] || ![on_grid $y $grid_y]} {
        error "u_slice$index at ($x, $y) is off the $grid_x x $grid_y um grid"
    }
    puts [format "floorplan: u_slice%d at (%8.3f, %8.3f) %s" $index $x $y [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The halo keeps two rows clear above and below each slice and the cells
# clear of the slices' spine-edge pins.
set halo_x 1.08
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The channels outside the spine stay plain routing, so their rows go. The
# rows of the link strips stay.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [ord::dbu_to_microns [$box yMin]]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    if {$low < $south_band || ($west >= $spine_west && $east <= $spine_east)} { continue }
    if {$east <= $link_strip || $west >= $die_width - $link_strip} { continue }
    odb::dbRow_destroy $row
    incr removed
}
puts "floorplan: $removed channel rows removed"

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# Guides are inclusive regions: the named registers stay inside, and other
# cells may join them. Spine bands span the spine less the halo.
set guide_west [expr {$spine_west + $halo_x}]
set guide_east [expr {$spine_east - $halo_x}]

# Region from boxes in um, holding every instance under the name prefixes
proc guide {name boxes prefixes} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "guide $name: no instance under $prefixes" }
    puts [format "floorplan: guide %-18s %6d instances in %d boxes" $name $count [llength $boxes]]
}

# Each crossbar stage serves two slice rows. The north stages sit at the
# channel between rows 0 and 1, which they tap and merge. The south stages
# take the receive buffers' read in the same cycle, so they sit at the
# middle of row 3, the nearest point to the band that still reaches row 2's
# write pins within the cycle. Both bands are 3 grid steps high (25.92 um,
# about 1,500 um2 for some 1,100 flops and their gates). The pass-through
# banks take 2 steps at two thirds and one third of the height, and the
# scoreboard, sequencer and read scheduler 8 steps at mid-height (69.12 um,
# about 4,000 um2 of spine).
set north_channel [expr {[dict get $row_bottom 0] - $channel / 2}]
set row3_middle   [expr {[dict get $row_bottom 3] + round($slice_height / 2 / $grid_y) * $grid_y}]
set ft_upper_y    [expr {round(2 * $die_height / 3 / $grid_y) * $grid_y}]
set ft_lower_y    [expr {round($die_height / 3 / $grid_y) * $grid_y}]
set middle_y      [expr {round($die_height / 2 / $grid_y) * $grid_y}]

set bands {}
#        name               centre          half height   registers
foreach {name centre half prefixes} [list \
    crossbar_north     $north_channel  [expr {1.5 * $grid_y}] {u_egress0.north_ u_egress1.north_
                                                               u_ingress0.north_ u_ingress1.north_
                                                               u_ingress0.u_north_gate. u_ingress1.u_north_gate.} \
    crossbar_south     $row3_middle    [expr {1.5 * $grid_y}] {u_ingress0.south_ u_ingress1.south_
                                                               u_ingress0.u_south_gate. u_ingress1.u_south_gate.} \
    passthrough_upper  $ft_upper_y     $grid_y                {u_ft_upper.} \
    passthrough_lower  $ft_lower_y     $grid_y                {u_ft_lower.} \
    middle             $middle_y       [expr {4 * $grid_y}]   {u_scoreboard. u_seq. u_scheduler.}] {
    set low  [expr {$centre - $half}]
    set high [expr {$centre + $half}]
    foreach {other other_low other_high} $bands {
        if {$low < $other_high && $high > $other_low} { error "guide $name overlaps $other" }
    }
    lappend bands $name $low $high
    guide $name [list [list $guide_west $low $guide_east $high]] $prefixes
}

# Scale-out port 0 with its send register under the west slices, port 1
# under the east slices, and the writer that joins them and the register
# port under the spine. Each port keeps within 80 um of the spine, about two
# fifths full, because its one-hot read pointer fans out to all 260 bits of
# the buffer and the buffer's head reaches the crossbar in the same cycle.
set band_top   [expr {$south_band - $halo_y}]
set port_width 80.0
guide south_west [list [list [expr {$spine_west - $port_width}] 0 $spine_west $band_top]] \
    {u_port0. u_egress0.send_ u_egress0.out_}
guide south_east [list [list $spine_east 0 [expr {$spine_east + $port_width}] $band_top]] \
    {u_port1. u_egress1.send_ u_egress1.out_}
guide south_middle [list [list $spine_west 0 $spine_east $band_top]] \
    {u_writer. u_regs. u_ahb.}

# Each guide takes in the gates whose every input comes from its own cells,
# four levels deep. The receive buffers' read multiplexers then stay beside
# their registers, and only their 256-bit results leave the band.
proc driver_region {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getRegion] }
    }
    return ""
}

for {set level 1} {$level <= 4} {incr level} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
        set region ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set source [driver_region $iterm]
            if {$source eq "" || $source eq "NULL" || ($region ne "" && $source ne $region)} {
                set region ""
                break
            }
            set region $source
        }
        if {$region ne ""} { lappend joined $inst $region }
    }
    foreach {inst region} $joined { $region addInst $inst }
    puts "floorplan: [expr {[llength $joined] / 2}] gates joined their inputs' guides at level $level"
}
