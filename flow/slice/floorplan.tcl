# ============================================================================
# floorplan.tcl : slice outline, SRAM placement and taps
# ============================================================================

# Some layout sessions start with an empty package path: borrow tclsh's.
if {[catch {package require json}]} {
    lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]
    package require json
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline and bands in grid steps (1.728 um in x, 8.64 um in y). Each SRAM
# pair takes 40 x steps (69.12 um): two macros of 33.25 um, one step apart.
# The trial outline of 110 x 12 steps (190 x 104 um) placed at 72% and its
# horizontal layers overflowed 3.8 times, so the outline was widened to
# 116 steps and raised to 14 (200.45 x 120.96 um), which places at 44% and
# leaves the tree, hold and timing repair room to land near 52%. The extra
# height opens a 22 um channel between the SRAM rows for horizontal buses.
# The centre band faces the pin edges of four SRAMs, and at 13 steps its
# global route overflowed beside them, so it was widened to 19 steps.
#                   link  pair  centre  pair  crossbar
set band_steps  [list 11    40    19      40    12]
set height_steps 14

set core_width  [expr {[tcl::mathop::+ {*}$band_steps] * $grid_x}]
set core_height [expr {$height_steps * $grid_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# The rails of the lowest and highest rows would straddle the die edge, so
# those two rows are removed.
set block [ord::get_db_block]
set top_row_y [expr {[ord::microns_to_dbu $core_height] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] in [list 0 $top_row_y]} { odb::dbRow_destroy $row }
}

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------

# From the link edge: link band, pair A, centre band, pair B, crossbar band.
# In each pair the R0 macro (pins west) and the MY macro (pins east) stand
# back to back, one grid step apart, since 33.25 um is no whole number of
# 1.728 um steps.
set channel [open flow/slice/bank_map.json]
set bank_map [json::json2dict [read $channel]]
close $channel

lassign $band_steps link_steps pair_steps centre_steps
set pair_a   [expr {$link_steps * $grid_x}]
set pair_b   [expr {($link_steps + $pair_steps + $centre_steps) * $grid_x}]
set column_x [list $pair_a [expr {$pair_a + 20 * $grid_x}] $pair_b [expr {$pair_b + 20 * $grid_x}]]
set macro_height  [lindex [dict get $bank_map size_um] 1]

# The south row sits on the core's south edge. The north row takes the
# highest grid line that fits, 5.04 um below the north edge, because the
# 46.8 um macro height is no whole number of 8.64 um steps.
set row_y [dict create \
    south 0.0 \
    north [expr {floor(($core_height - $macro_height) / $grid_y) * $grid_y}]]

set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $bank_map macro]} { lappend sram_names [$inst getName] }
}
foreach bank [dict get $bank_map banks] {
    set instance [dict get $bank instance]
    set found [lsearch -all -inline -regexp $sram_names "(^|\[./\])$instance\[./\]"]
    if {[llength $found] != 1} {
        error "bank [dict get $bank bank]: [llength $found] SRAM instances match $instance"
    }
    place_macro -macro_name [lindex $found 0] \
        -location [list [lindex $column_x [dict get $bank column]] [dict get $row_y [dict get $bank row]]] \
        -orientation [dict get $bank orient] -exact
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The halo cuts the row slivers between back-to-back macros, which would get
# no taps, and keeps two rows clear for the router at each macro edge.
set halo_x 1.0
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y
