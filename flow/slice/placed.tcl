# ============================================================================
# placed.tcl : global placement and design repair
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer spreads to 60% locally, under the routed target of 52% plus
# the tree and repair still to come.
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers need their supplies, and no supply pin may stay open.
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} { error "unconnected supply pins: [lrange $open_supplies 0 9]" }

# Every endpoint must be timed.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "timing setup is incomplete"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_verilog $output.v
