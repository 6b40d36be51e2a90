# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

set level   $::env(LEVEL)
set out     $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

source flow/common/platform.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Macros go last, since the first library sets the units.
set libraries [concat [corner_liberty slow] $macro_libs]
foreach library $libraries { read_liberty $library }
set channel [open $out/liberty.list w]
puts $channel [join $libraries "\n"]
close $channel

set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that the layout and the sign-off
# RTL check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The RTL's own clock gates stay; inferred ones use the wrapper's cell.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set options [list -top $level]
foreach folder $::env(INCLUDE_DIRS) { lappend options -include $folder }
foreach parameter $::env(SYNTH_PARAMS) { lappend options -parameter $parameter }
foreach box $::env(BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The instantiated gates hold even where the RTL ties an enable high.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out/hints
write_hints $out/hints
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v.new
