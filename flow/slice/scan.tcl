# ============================================================================
# scan.tcl : replace every flop by its scan twin
# ============================================================================

# The kit's scan flop SDFH has only QN, like the DFFHQN flops that synthesis
# uses, so D, CLK and QN move across unchanged. SE takes scan_en. Until the
# chains are stitched by location, SI reads the flop's own QN, which keeps
# the shift path local and adds no cells.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} { continue }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_en
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Every sequential cell but the clock gates and the SRAMs must now scan.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set master_name [$master getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend left "[$inst getName] ($master_name)" }
}
if {[llength $left]} { error "flops without scan: [lrange $left 0 9]" }

global_connect
puts "scan: $swapped flops replaced by their scan twins"
