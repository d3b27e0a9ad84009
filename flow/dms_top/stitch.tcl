# Scan chains through the strip
# The strip's scan flops are cut into bands of equal count from south to north, one band a
# chain, and each band runs up and down columns of 4 um from west to east. The RTL joins
# scan_in[i] straight to T0's scan_in[i]; the band is put in between, so the chain enters
# the tiles from the strip and leaves T11 at scan_out[i]. SDFH has only QN, so each hop
# inverts.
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

    set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set entries [lmap iterm [$port_net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]
    if {[llength $entries] != 1} {
        error "scan: scan_in\[$chain\] reaches [llength $entries] tile pins"
    }
    set entry [lindex $entries 0]
    $entry disconnect

    set previous $port_net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $entry connect $previous
    puts "scan: chain $chain has [llength $ordered] strip flops, then [[$entry getInst] getName]"
}
