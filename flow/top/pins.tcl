# ============================================================================
# pins.tcl : top pins by interface and edge, on tracks
# ============================================================================

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# The spine lies between the west slices' east edges and the east slices'
# west edges.
set spine_west [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]]
set spine_east [ord::dbu_to_microns [[[$block findInst u_slice4] getBBox] xMin]]
set spine_mid  [expr {($spine_west + $spine_east) / 2}]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary -unique $names]
}

# ----------------------------------------------------------------------------
# Links (west and east edges)
# ----------------------------------------------------------------------------

# Each link port lies on the die edge level with its slice's link pin, on
# the same layer and track, across the strip that holds its buffer. Slices
# 0 to 3 give links 0 to 3 on the west edge, and the mirrored slices 4 to 7
# links 4 to 7 on the east.
set link_pins 0
for {set index 0} {$index < 8} {incr index} {
    set slice [$block findInst u_slice$index]
    foreach iterm [$slice getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match link_* $pin_name]} { continue }
        set port link${index}_[string range $pin_name 5 end]
        if {[$block findBTerm $port] eq "NULL"} { error "no port $port for u_slice$index/$pin_name" }

        set box   [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set x1 [ord::dbu_to_microns [$box xMin]]
        set y1 [ord::dbu_to_microns [$box yMin]]
        set x2 [ord::dbu_to_microns [$box xMax]]
        set y2 [ord::dbu_to_microns [$box yMax]]
        set edge_x [expr {$index < 4 ? 0.0 : $die_width}]
        if {abs(($index < 4 ? $x1 : $x2) - $edge_x) > 6.0} { error "u_slice$index/$pin_name is not beside its link strip" }
        place_pin -pin_name $port -layer [$layer getName] \
            -location [list $edge_x [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
        incr link_pins
    }
}
set link_ports [llength [ports_matching {link?_*}]]
if {$link_pins != $link_ports} { error "$link_pins link pins placed for $link_ports link ports" }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_link enters at the foot of the spine: the scale-out ports in the south
# band hold half of the top's registers, and its trunk climbs the spine to the
# slices' clock pins. clk_ft enters at the head of the spine beside ft_in, so
# its tree runs south with the data. clk_fab feeds only the register port.
place_pin -pin_name clk_link -layer $pin_layer_v -location [list $spine_mid 0] -force_to_die_boundary
place_pin -pin_name clk_ft   -layer $pin_layer_v -location [list $spine_mid $die_height] -force_to_die_boundary

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# From west to east: scale-out port 0, the register port with its clock,
# the pass-through exit and link reset across the spine, scan and
# scale-out port 1. The scale-out pins stay near the spine, so the receive
# buffers sit close to the crossbar's entry. Each port's pins are kept
# together and in bit order.
set ahb_pins       [ports_matching {ahb_* clk_fab}]
set so0_in         [ports_matching {so0_rx_valid so0_rx_last so0_rx_data* so0_tx_credit so0_peer_up}]
set so0_out        [ports_matching {so0_tx_valid so0_tx_last so0_tx_data* so0_rx_credit so0_up}]
set so1_in         [ports_matching {so1_rx_valid so1_rx_last so1_rx_data* so1_tx_credit so1_peer_up}]
set so1_out        [ports_matching {so1_tx_valid so1_tx_last so1_tx_data* so1_rx_credit so1_up}]
set ft_out         [ports_matching {ft_out*}]
set scan_pins      [ports_matching {scan_*}]

proc bottom_region {from to pins} {
    set_io_pin_constraint -region bottom:[format %.3f $from]-[format %.3f $to] -pin_names $pins
}
bottom_region [expr {$spine_west - 110}] [expr {$spine_west - 71}] $so0_in
bottom_region [expr {$spine_west - 70}]  [expr {$spine_west - 31}] $so0_out
bottom_region [expr {$spine_west - 30}]  [expr {$spine_west - 2}]  $ahb_pins
bottom_region [expr {$spine_west + 1}]   [expr {$spine_east - 1}]  [concat $ft_out rst_link_n]
bottom_region [expr {$spine_east + 2}]   [expr {$spine_east + 30}] $scan_pins
bottom_region [expr {$spine_east + 31}]  [expr {$spine_east + 70}] $so1_out
bottom_region [expr {$spine_east + 71}]  [expr {$spine_east + 110}] $so1_in
foreach group [list $so0_in $so0_out $ft_out $so1_out $so1_in] {
    set_io_pin_constraint -group -order -pin_names $group
}
set_io_pin_constraint -group -pin_names $ahb_pins
set_io_pin_constraint -group -pin_names $scan_pins

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

set ft_in [ports_matching {ft_in*}]
set_io_pin_constraint -region top:[expr {$spine_west + 1}]-[expr {$spine_east - 1}] -pin_names $ft_in
set_io_pin_constraint -group -order -pin_names $ft_in

set unplaced [lsearch -all -inline -not -regexp [ports_matching *] \
    {^(link[0-7]_|so[01]_|ft_|ahb_|scan_|clk_link$|clk_ft$|clk_fab$|rst_link_n$)}]
if {[llength $unplaced]} { error "ports outside every interface: $unplaced" }

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# South and north pins clear of the M5 straps
# ----------------------------------------------------------------------------

# The grid's M5 supply straps (grid.tcl: a VDD and a VSS strap 0.12 um wide
# and 0.072 um apart every 5.184 um from x = 0.864 um) reach the south edge
# across the south band and the north edge across the spine. Pins beside
# them left the router hemmed in: 348 of the 355 faults of run 020's first
# detailed route lay at such pins. The placer keeps each bus group in one
# unbroken stretch, which the straps do not leave, so each group is spread
# here over the M5 tracks of its stretch that keep 0.25 um clear of every
# pair, in the order that the placer gave it.
set strap_first 0.864
set strap_pitch 5.184
set strap_pair  0.312
set strap_clear 0.25
proc clear_of_straps {x} {
    global strap_first strap_pitch strap_pair strap_clear
    set offset [expr {fmod($x - $strap_first + $strap_clear, $strap_pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $strap_pitch}] }
    return [expr {$offset > $strap_pair + 2 * $strap_clear}]
}
set m5_tracks [lmap x [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_v]] getGridX] {
    ord::dbu_to_microns $x
}]
set track_step [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
proc spread_pins {edge from to pins} {
    global block m5_tracks track_step pin_layer_v die_height spine_mid
    # Tracks clear of the straps and of the clock pin at the spine's
    # middle, at least two tracks apart
    set slots {}
    foreach x $m5_tracks {
        if {$x < $from || $x > $to || ![clear_of_straps $x]} { continue }
        if {abs($x - $spine_mid) < 2 * $track_step - 1e-6} { continue }
        if {[llength $slots] && $x - [lindex $slots end] < 2 * $track_step - 1e-6} { continue }
        lappend slots $x
    }
    # The pins in the order that the placer gave them
    set placed {}
    foreach name $pins {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name \
            [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] \
            [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]]
    }
    set placed [lsort -integer -index 0 $placed]
    set count [llength $placed]
    if {$count > [llength $slots]} { error "pins: $count pins for [llength $slots] clear tracks on the $edge edge at $from-$to" }
    set y [expr {$edge eq "bottom" ? 0.0 : $die_height}]
    set index 0
    foreach pin $placed {
        lassign $pin centre name width height
        set slot [lindex $slots [expr {$count == 1 ? 0 : int(round(double($index) * ([llength $slots] - 1) / ($count - 1)))}]]
        place_pin -pin_name $name -layer $pin_layer_v -location [list $slot $y] -pin_size [list $width $height] \
            -force_to_die_boundary
        incr index
    }
    return $count
}
set spread 0
foreach {from to pins} [list \
    [expr {$spine_west - 110}] [expr {$spine_west - 71}] $so0_in \
    [expr {$spine_west - 70}]  [expr {$spine_west - 31}] $so0_out \
    [expr {$spine_west - 30}]  [expr {$spine_west - 2}]  $ahb_pins \
    [expr {$spine_west + 1}]   [expr {$spine_east - 1}]  [concat $ft_out rst_link_n] \
    [expr {$spine_east + 2}]   [expr {$spine_east + 30}] $scan_pins \
    [expr {$spine_east + 31}]  [expr {$spine_east + 70}] $so1_out \
    [expr {$spine_east + 71}]  [expr {$spine_east + 110}] $so1_in] {
    incr spread [spread_pins bottom $from $to $pins]
}
incr spread [spread_pins top [expr {$spine_west + 1}] [expr {$spine_east - 1}] $ft_in]
puts "pins: $spread south and north pins spread clear of the M5 straps"

# ----------------------------------------------------------------------------
# Track check
# ----------------------------------------------------------------------------

# Every pin's centre must lie on a routing track of its layer across the
# edge, or the router reaches it off grid.
set off_track {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid  [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set tracks [$grid getGridY]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set tracks [$grid getGridX]
            }
            if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                lappend off_track "[$bterm getName] ([$layer getName])"
            }
        }
    }
}
if {[llength $off_track]} {
    error "[llength $off_track] pins off their tracks: [lrange $off_track 0 9]"
}
puts "pins: [llength [$block getBTerms]] pins placed, every one on its track"
