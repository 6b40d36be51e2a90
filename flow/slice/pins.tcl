# ============================================================================
# pins.tcl : slice pins on the link and spine edges
# ============================================================================

# The link edge is west and the spine edge east; the top mirrors its east
# slices, so the link edge always lands on the die edge. Each interface is
# kept together and in bit order.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary -unique $names]
}

set link_rx     [ports_matching {link_rx_*}]
set link_tx     [ports_matching {link_tx_*}]
set xb_read     [ports_matching {xb_rd_*}]
set xb_write    [ports_matching {xb_wr_*}]
set control     [ports_matching {dq_* sb_* cfg_* scan_* clk_link rst_n}]

set unplaced [lsearch -all -inline -not -regexp [ports_matching *] \
    {^(link_rx_|link_tx_|xb_rd_|xb_wr_|dq_|sb_|cfg_|scan_|clk_link$|rst_n$)}]
if {[llength $unplaced]} { error "ports outside every interface: $unplaced" }

# ----------------------------------------------------------------------------
# Link edge (west)
# ----------------------------------------------------------------------------

# Ingress in the south half, egress in the north half.
set core_height [ord::dbu_to_microns [[ord::get_db_core] dy]]
set half        [expr {$core_height / 2}]
set_io_pin_constraint -region left:0-$half            -pin_names $link_rx
set_io_pin_constraint -region left:$half-$core_height -pin_names $link_tx
set_io_pin_constraint -group -order -pin_names $link_rx
set_io_pin_constraint -group -order -pin_names $link_tx

# ----------------------------------------------------------------------------
# Spine edge (east)
# ----------------------------------------------------------------------------

# Reads in the south half, writes in the north half, with the queues,
# scoreboard, configuration, clock and scan between them at mid-height.
set_io_pin_constraint -region right:0-$half            -pin_names $xb_read
set_io_pin_constraint -region right:$half-$core_height -pin_names $xb_write
set_io_pin_constraint -region right:[expr {$half - 12}]-[expr {$half + 12}] -pin_names $control
set_io_pin_constraint -group -order -pin_names $xb_read
set_io_pin_constraint -group -order -pin_names $xb_write
set_io_pin_constraint -group -pin_names $control

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks
