# Scan chains through the strip
# The strip's scan flops are cut into bands of equal count from south to north, one band a
# chain, and each band runs up and down columns of 4 um from west to east. The RTL joins
# scan_in[i] to T0's scan_in[i] and T11's scan_out[i] to scan_out[i]; the band is put in
# after T11, so that every tile pin keeps the net that the RTL gives it and the equivalence
# of the tiles' inputs holds. SDFH has only QN, so each hop inverts.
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

    set port [$block findBTerm scan_out\[$chain\]]
    set exit_net [$port getNet]
    set exits [lmap iterm [$exit_net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]
    if {[llength $exits] != 1} {
        error "scan: scan_out\[$chain\] is driven by [llength $exits] tile pins"
    }
    $port disconnect
    $exit_net rename tiles_scan_out_$chain

    set previous $exit_net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $port connect $previous
    puts "scan: chain $chain leaves [[[lindex $exits 0] getInst] getName], then [llength $ordered] strip flops"
}
