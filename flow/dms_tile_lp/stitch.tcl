# Scan chains by location and clock branch
# The scan flops are cut into bands of equal count from south to north, one band a chain, as
# in the released stitch, and each band into strips of 12 um from west to east. Within a strip
# the chain takes one clock branch after another, and within a branch it runs up and down
# columns of 4 um. The branches go in the order of their registers' mean x, reversed in every
# other strip, so that a strip often starts on the branch that ended the one before it. A
# chain then steps back west by less than a strip. A branch is the clock gate whose output
# clocks the flop, or the free clock. SDFH has only QN, so each hop inverts.
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 4.0]
set strip_width [ord::microns_to_dbu 12.0]

proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
            return [[$iterm getInst] getName]
        }
    }
    return free
}

set flops {}
set branch_x [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set branch [clock_branch $inst]
        lappend flops [list $inst $x $y $branch]
        dict lappend branch_x $branch $x
    }
}
set branch_rank [dict create]
set ranked [lsort -real -index 1 [lmap {branch xs} $branch_x {
    list $branch [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
}]]
foreach entry $ranked {
    dict set branch_rank [lindex $entry 0] [dict size $branch_rank]
}
puts "scan: [dict size $branch_rank] clock branches"

set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set crossings 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y branch
        set strip [expr {$x / $strip_width}]
        set rank [dict get $branch_rank $branch]
        if {$strip % 2} { set rank [expr {-$rank}] }
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $inst $strip $rank $column $along]
    }
    set ordered [lsort -integer -index 4 $ordered]
    set ordered [lsort -integer -index 3 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set previous_rank {}
    foreach flop $ordered {
        set rank [expr {abs([lindex $flop 2])}]
        if {$previous_rank ne "" && $rank != $previous_rank} { incr crossings }
        set previous_rank $rank
    }
    set ordered [lmap flop $ordered { lindex $flop 0 }]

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
puts "scan: $crossings hops between clock branches"
