# Scan chains by location
# The scan flops are cut into bands of equal count from south to north, one band a chain.
# Each chain runs from its scan_in on the west edge, up and down columns of 4 um from west
# to east, to its scan_out on the east edge. SDFH has only QN, so each hop inverts.
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 4.0]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $inst $column $along]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lmap flop [lsort -integer -index 1 $ordered] { lindex $flop 0 }]

    # No chain may end on a synchronizer's first stage, which sign-off's crossing check refuses.
    set last [lindex $ordered end]
    foreach pattern $scan_not_last {
        if {[string match $pattern [$last getName]]} {
            set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
            break
        }
    }

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach driver [$tied getITerms] {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain has [llength $ordered] flops"
}
