# ============================================================================
# views.tcl : abstract LEF and timing view of the slice
# ============================================================================

# One corner per session, from constraints without drivers, so the fast view
# keeps its own clock-to-output.
set view_dir [file dirname $output]/views
file mkdir $view_dir

estimate_parasitics -placement
write_timing_model -library_name age_slice_$corner -cell_name age_slice $view_dir/age_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/age_slice.lef
}
