# ============================================================================
# stage.tcl : open the previous result and run one stage
# ============================================================================

source flow/common/platform.tcl

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set output $::env(STAGE_OUT)
set input  $::env(STAGE_INPUT)
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach block $::env(HARD_BLOCKS) { read_lef $::env(BUILD)/$block/views/$block.lef }
} else {
    read_db $input
}

# Repair stages time the slow and fast corners together.
set corners $corner
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}
foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach library [concat [corner_liberty $view_corner] $macro_libs] { read_liberty {*}$corner_option $library }
    # Hardened blocks are timed by their own view of this corner.
    foreach block $::env(HARD_BLOCKS) {
        read_liberty {*}$corner_option $::env(BUILD)/$block/views/${block}_$view_corner.lib
    }
}

if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $level
}

set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

# Views are written from constraints without port drivers.
set ::sdc_without_drivers [expr {$stage eq "views"}]
read_sdc $::env(SDC_FILE)
set_flow_rc

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

source $::env(STAGE_SCRIPT)

if {![info exists ::env(STAGE_SAVE)] || $::env(STAGE_SAVE)} {
    write_db  $output.odb
    write_def $output.def
}
