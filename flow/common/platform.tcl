# ============================================================================
# platform.tcl : ASAP7 libraries, corners, layers and wire values
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# LVT and RVT by default. SLVT joins only where timing needs it, because the
# specification caps it at 35% of the cells.
set vt_flavours {LVT RVT}
if {[info exists ::env(VT_FLAVOURS)] && $::env(VT_FLAVOURS) ne ""} {
    set vt_flavours $::env(VT_FLAVOURS)
}
set vt_suffix [dict create LVT L RVT R SLVT SL]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Liberty corner of each analysis corner: SS 0.63 V 100 C, FF 0.77 V 0 C,
# TT 0.70 V 25 C.
set corner_tags [dict create slow SS fast FF typical TT]

proc corner_liberty {corner} {
    global lib_dir vt_flavours corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The build writes the installed macro set, less the withdrawn shapes, to
# these lists. The SRAMs have one typical view, used at every corner.
proc read_list {path} {
    set channel [open $path]
    set lines [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $lines
}
set design_macros {fakeram7_64x256}
proc design_views {paths} {
    global design_macros
    set kept {}
    foreach path $paths {
        if {[file rootname [file tail $path]] in $design_macros} { lappend kept $path }
    }
    return $kept
}
set macro_lefs [design_views [read_list $::env(MACRO_LEF_LIST)]]
set macro_libs [design_views [read_list $::env(MACRO_LIB_LIST)]]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours {
    set tag [dict get $vt_suffix $vt]
    expr {"$lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef"}
}]

set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R

# Cells barred everywhere: DFFHQx4 has no scan twin, the asynchronous flop
# has none either, and the fractional-drive cells are left out as in the kit.
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Layers and wires
# ----------------------------------------------------------------------------

# Slices route up to M6, under the top's M7 straps and wiring.
set routing_layers [dict create \
    age_slice {signal M2-M6 clock M4-M6} \
    age_top   {signal M2-M7 clock M4-M7}]
set signal_layers  [dict get $routing_layers $::env(LEVEL) signal]
set clock_layers   [dict get $routing_layers $::env(LEVEL) clock]
set pin_layer_h    M4
set pin_layer_v    M5
set grid_x         1.728
set grid_y         8.64

# Clock wires are estimated at M5's values, since the tree is routed high.
proc set_flow_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}
