# ============================================================================
# picture.tcl : layout picture of a saved DEF
# ============================================================================

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Hardened blocks by their own LEF
if {[info exists ::env(HARD_BLOCKS)]} {
    foreach block $::env(HARD_BLOCKS) { read_lef $::env(BUILD)/$block/views/$block.lef }
}
read_def $::env(PICTURE_DEF)

# The viewer only draws inside its own event loop.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M*" visible false
    gui::set_display_controls "Layers/V*" visible false
    save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE_PNG)
} false
