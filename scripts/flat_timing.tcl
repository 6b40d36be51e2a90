# ============================================================================
# flat_timing.tcl : top and slices timed flat, one mode and corner
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set faults {}

proc need {path what} {
    if {$path eq "" || ![file isfile $path]} {
        puts "flat timing: no $what ($path)"
        exit 1
    }
    return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The flavours are those that the netlists name, at the corner's Liberty.
set top_netlist   [need $::env(FLAT_TOP_NETLIST) "top netlist"]
set slice_netlist [need $::env(FLAT_SLICE_NETLIST) "slice netlist"]
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set flavours {}
foreach netlist [list $top_netlist $slice_netlist] {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach {suffix vt} {_ASAP7_75t_L LVT _ASAP7_75t_R RVT _ASAP7_75t_SL SLVT} {
        if {[string first "$suffix " $text] >= 0 && $vt ni $flavours} { lappend flavours $vt }
    }
}
unset text
if {![llength $flavours]} { puts "flat timing: the netlists name no kit cell"; exit 1 }

foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz "$vt $group Liberty"]
    }
    read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib "$vt SEQ Liberty"]
}

# The SRAM has a typical view alone, used at both corners with its derate.
read_liberty [need $::env(FLAT_SRAM_LIB) "SRAM Liberty"]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
link_design age_top

set slices [get_cells -filter "ref_name == age_slice" *]
if {[llength $slices] != 8} {
    puts "flat timing: [llength $slices] slices in age_top, expected 8"
    exit 1
}

# Without parasitics the run still reports, as a trial, and fails.
set top_spef   $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
if {$top_spef eq "none"} {
    lappend faults "no parasitics were read"
} else {
    read_spef [need $top_spef "top parasitics"]
    foreach slice $slices {
        read_spef -path [get_full_name $slice] [need $slice_spef "slice parasitics"]
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock trees are built, so port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC) "constraints"]
set_propagated_clock [all_clocks]

set sram_cells [get_lib_cells -quiet */fakeram7_64x256]
if {![llength $sram_cells]} { puts "flat timing: no SRAM Liberty cell"; exit 1 }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set report $out_dir/timing.rpt
set channel [open $report w]
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

set setup     [worst_slack -max]
set hold      [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

# ----------------------------------------------------------------------------
# Paths across the slice boundary
# ----------------------------------------------------------------------------

set into_slices {}
set out_of_slices {}
foreach slice $slices {
    foreach pin [get_pins -of_objects $slice] {
        if {[get_property $pin direction] eq "input"} {
            lappend into_slices $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend out_of_slices $pin
        }
    }
}

proc worst_through {pins delay} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set boundary {}
foreach {direction pins} [list into $into_slices out_of $out_of_slices] {
    foreach {check delay} {setup max hold min} {
        dict set boundary $direction $check [worst_through $pins $delay]
        set channel [open $report a]
        puts $channel "\n===== $check, paths [string map {_ " "} $direction] the slices ====="
        close $channel
        report_checks -through $pins -path_delay $delay -group_path_count 3 -digits 1 >> $report
    }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    foreach transition {rise fall} {
        set slew [get_property $pin slew_max_$transition]
        if {$slew ne "" && $slew > $clock_slew} { set clock_slew $slew }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-28s %10s" "mode $mode corner $corner" "ps"]
puts $summary [format "%-28s %10.1f" "setup_wns" $setup]
puts $summary [format "%-28s %10.1f" "setup_tns" $setup_tns]
puts $summary [format "%-28s %10.1f" "hold_wns" $hold]
puts $summary [format "%-28s %10.1f" "hold_tns" $hold_tns]
foreach direction {into out_of} {
    foreach check {setup hold} {
        set worst [dict get $boundary $direction $check]
        if {$worst eq ""} {
            lappend faults "no timed $check path $direction the slices"
            puts $summary [format "%-28s %10s" "${check}_${direction}_slices" "none"]
        } else {
            puts $summary [format "%-28s %10.1f" "${check}_${direction}_slices" $worst]
            if {$worst < 0} {
                lappend faults [format "%s slack %.1f ps on paths %s the slices" $check $worst [string map {_ " "} $direction]]
            }
        }
    }
}
close $summary

set channel [open $out_dir/clock_slew.txt w]
puts $channel [format "clock_pin_slew_ps %.1f" $clock_slew]
close $channel

if {$setup < 0} { lappend faults [format "setup slack %.1f ps" $setup] }
if {$hold < 0}  { lappend faults [format "hold slack %.1f ps" $hold] }

puts "\n===== flat timing, mode $mode, corner $corner ====="
set channel [open $out_dir/summary.txt]
puts -nonewline [read $channel]
close $channel
if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    puts "FLAT TIMING FAIL $mode $corner"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
