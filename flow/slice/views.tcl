# ============================================================================
# views.tcl : abstract LEF and timing view of the slice
# ============================================================================

# One corner per session, from constraints without drivers, so the fast view
# keeps its own clock-to-output.
set view_dir [file dirname $output]/views
file mkdir $view_dir

# A routed slice is timed with its built tree on extracted wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_TOOL_ARGS)
    write_spef $view_dir/age_slice_$corner.spef
    read_spef $view_dir/age_slice_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name age_slice_$corner -cell_name age_slice $view_dir/age_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/age_slice.lef
}
