# ============================================================================
# scan.tcl : top flops replaced by their scan twins
# ============================================================================

# The swap is the slice's own, which skips the slices as blocks and fails on
# any flop left without a twin. Chains are stitched after placement, with
# the clk_link, clk_ft and clk_fab flops kept on chains of their own.
set block [ord::get_db_block]

# The swap builds new instances, which belong to no guide. Each flop's
# guide is noted by name beforehand and given back afterwards.
set guided [dict create]
foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {$region ne "NULL"} { dict set guided [$inst getName] $region }
}

source flow/slice/scan.tcl

set restored 0
dict for {name region} $guided {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "guided instance $name is gone after the swap" }
    if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr restored
    }
}
puts "scan: $restored swapped flops returned to their guides"
