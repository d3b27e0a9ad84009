# Spare groups of a level's layout against the released spare list
source scripts/checks_lib.tcl
source scripts/spare_lib.tcl

set level [setting CHECK_LEVEL]
read_cell_lefs
if {$level eq "top"} {
    read_lef [input_file CHECK_TILE_LEF]
}
read_def [input_file CHECK_SPARE_DEF]
set spares [read_spare_list [input_file CHECK_SPARE_LIST]]
set block [ord::get_db_block]
set dbu_per_um [ord::microns_to_dbu 1.0]
proc um {value} { expr {double($value) / $::dbu_per_um} }

# Groups
# Each listed spare must be an instance of its cell at its place and orientation, whatever
# its name.
set places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict set places [list [$master getName] $x $y [dict get $spare_orientations [$inst getOrient]]] $inst
}

set found {}
set group_boxes {}
set lacking {}
foreach spare $spares {
    dict with spare {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "spare list names $cell, which no LEF holds"
        }
        set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        set key [list $cell $x $y $orientation]
        if {[dict exists $places $key]} {
            dict set found [dict get $places $key] $spare
            dict lappend group_boxes $group $box
        } else {
            dict lappend lacking $group $spare
        }
    }
}
set listed_groups [lsort -unique [lmap spare $spares { dict get $spare group }]]
dict for {group missing} $lacking {
    if {![dict exists $group_boxes $group]} {
        set first [lindex $missing 0]
        fail [format "groups: group %s is missing, all %d cells from (%s, %s)" $group [llength $missing] \
            [dict get $first x_um] [dict get $first y_um]]
        continue
    }
    foreach spare $missing {
        dict with spare {
            set text [format "groups: group %s lacks %s_%s (%s at (%s, %s) %s)" $group $kind $index $cell $x_um $y_um $orientation]
            set named [$block findInst $name]
            if {$named ne "NULL"} {
                lassign [$named getLocation] named_x named_y
                append text [format ", while %s (%s) stands at (%.3f, %.3f) %s" $name [[$named getMaster] getName] \
                    [um $named_x] [um $named_y] [dict get $spare_orientations [$named getOrient]]]
            }
            fail $text
        }
    }
}
if {![dict size $lacking]} {
    pass "groups: [llength $listed_groups] complete, [llength $spares] spares at their listed cell, place and orientation"
}

# Use
# An unused spare has its inputs tied and its outputs open. A used one is held to the rules
# of every other cell: its inputs are driven, and a flop is clocked and on a scan chain.
# An open output is allowed, as on any cell, since it loads nothing.
proc driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return $bterm
        }
    }
    return {}
}

proc buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        set iterm
    }
}

# The scan source of a net, through the buffers and inverters that repair may have put in:
# a flop's output, a scan_in port or a block's scan_out pin
proc scan_source {net} {
    for {set step 0} {$step < 16} {incr step} {
        set source [driver $net]
        if {$source eq ""} {
            return 0
        }
        if {[string match *dbBTerm* $source]} {
            return [string match scan_in* [$source getName]]
        }
        set inst [$source getInst]
        if {[[$inst getMaster] isBlock]} {
            return [string match scan_out* [[$source getMTerm] getName]]
        }
        if {[scan_flop $inst]} {
            return 1
        }
        if {![buffer $inst]} {
            return 0
        }
        set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    }
    return 0
}

# Whether a net goes on to a flop's scan input, a scan_out port or a block's scan_in pin
proc scan_sink {net {depth 0}} {
    if {$net eq "NULL" || $depth > 16} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} {
                return 1
            }
        } elseif {[scan_flop $inst]} {
            if {$pin eq "SI"} {
                return 1
            }
        } elseif {[buffer $inst]} {
            foreach output [signal_pins $inst OUTPUT] {
                if {[scan_sink [$output getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set unused 0
set used {}
set ties 0
set bad_use 0
dict for {inst spare} $found {
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        incr ties
        continue
    }
    if {[unused_cell $inst]} {
        incr unused
        continue
    }
    set name [$inst getName]
    set problems {}
    set open {}
    foreach iterm [signal_pins $inst INPUT] {
        if {[driver [$iterm getNet]] eq ""} {
            lappend problems "has [[$iterm getMTerm] getName] undriven"
        }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
        if {[open_net [$iterm getNet] $iterm]} {
            lappend open [[$iterm getMTerm] getName]
        }
    }
    if {[scan_flop $inst]} {
        if {[tie_net [[$inst findITerm CLK] getNet]]} {
            lappend problems "is not clocked (CLK tied)"
        }
        if {[tie_net [[$inst findITerm SE] getNet]]} {
            lappend problems "has its scan enable tied"
        }
        set on_chain [scan_source [[$inst findITerm SI] getNet]]
        foreach output {QN Q} {
            set iterm [$inst findITerm $output]
            if {$iterm ne "NULL"} {
                set on_chain [expr {$on_chain && [scan_sink [$iterm getNet]]}]
            }
        }
        if {!$on_chain} {
            lappend problems "is on no scan chain"
        }
    }
    set text "$name, a used [dict get $spare kind] of group [dict get $spare group]"
    if {[llength $open]} {
        append text " with [join $open {, }] open"
    }
    if {[llength $problems]} {
        set last [lindex $problems end]
        set problems [lrange $problems 0 end-1]
        set listed [expr {[llength $problems] ? "[join $problems {, }] and $last" : $last}]
        fail "use: $text, $listed"
        incr bad_use
    }
    lappend used $name
    puts "spares: $text"
}
if {!$bad_use} {
    pass "use: $unused spares unused (inputs tied, outputs open), [llength $used] used and held to the rules of the other cells"
}

# Reach
# Every standard cell but the spares, taps and fillers lies within the limit of the middle
# of a group, measured from its own middle. At the top only the control strip counts,
# which is the core west of the first column of tiles.
set middles {}
dict for {group boxes} $group_boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    lappend middles [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set core [$block getCoreArea]
set strip_east [$core xMax]
if {$level eq "top"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set strip_east [expr {min($strip_east, [[$inst getBBox] xMin])}]
        }
    }
}
set reach_limit [dict get {tile 15.0 top 16.0} $level]
set limit [ord::microns_to_dbu $reach_limit]
set cells 0
set outside 0
set beyond 0
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock] || [dict exists $found $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x >= $strip_east} {
        incr outside
        continue
    }
    incr cells
    set nearest Inf
    foreach middle $middles {
        lassign $middle mx my
        set nearest [expr {min($nearest, abs($x - $mx) + abs($y - $my))}]
    }
    if {$nearest > $limit} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
# The top's cells in the channels (the trunk's taps and repeaters, the links between tiles
# and what the placer put in the rows there) are out of every group's reach, and are
# counted apart.
set where [expr {$level eq "top" ? "cells of the control strip" : "cells"}]
set apart [expr {$level eq "top" ? ", $outside cells in the channels outside the rule" : ""}]
if {$beyond} {
    fail [format "reach: %d of %d %s beyond %.1f um of a group, the farthest %s at %.2f um%s" \
        $beyond $cells $where $reach_limit $worst_cell [um $worst] $apart]
} else {
    pass [format "reach: %d %s within %.1f um of a group, the farthest %s at %.2f um%s" \
        $cells $where $reach_limit $worst_cell [um $worst] $apart]
}

# Utilization and count
# Cells and taps against the core, with the fillers left out, as for the tile's targets
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set spare_area 0.0
dict for {inst spare} $found {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
set area_um2 [expr {1.0 / $dbu_per_um ** 2}]
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
set utilization_limit 0.58
if {$level eq "tile"} {
    set line [format "utilization: %.2f%% with the spares counted (limit %.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
    if {$utilization > $utilization_limit} { fail $line } else { pass $line }
}
set line [format "count: %d groups, %d spare cells and %d tie cells, %.3f um2 (%.2f%% of the cell area), %d used" \
    [dict size $group_boxes] [expr {[dict size $found] - $ties}] $ties [expr {$spare_area * $area_um2}] \
    [expr {100 * $spare_area / $cell_area}] [llength $used]]
if {[llength $used]} {
    append line " ([join [lsort $used] {, }])"
}
pass $line

finish "spares of dms_$level"
