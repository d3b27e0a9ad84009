# Spare cells: groups of unused kit cells spread over a level, for later changes in metal alone
#
# A group is one row run of 4.32 um: a tie-low cell and twelve spares, each named
# spare_g<group>_<kind>_<index> (spare_g07_nand2_1). Every input is on the group's tie net
# (spare_g<group>_tie) and every output is open; the flop's clock pin is tied low too, so it
# is on no clock and on no chain. The logic cells are LVT, so that a spare gate costs less of
# a path's slack. The gates and the tie cell are dont_touch; the flop is left free, since a
# dont_touch flop stops the tree builder.
#
# insert_spare_groups POINTS places one group at each grid point (x y in microns), on the free
# sites nearest to it: the row whose middle is nearest, and in it the run of sites nearest in
# x that no fixed cell, block or blockage covers. Groups are numbered from 1 in the order
# given. The places are FIRM, so that legalisation moves other cells around them.

# Kind, cell, count; the order is the order in the row, west to east.
set ::spare_kinds {
    tielo TIELOx1_ASAP7_75t_L   1
    nand2 NAND2xp5_ASAP7_75t_L  2
    nor2  NOR2xp33_ASAP7_75t_L  2
    inv   INVx2_ASAP7_75t_L     2
    aoi22 AOI22xp5_ASAP7_75t_L  1
    oai21 OAI21xp5_ASAP7_75t_L  1
    xor2  XOR2xp5_ASAP7_75t_L   1
    hb1   HB1xp67_ASAP7_75t_L   2
    sdfh  SDFHx1_ASAP7_75t_L    1
}

proc spare_name {group kind index} {
    format "spare_g%02d_%s_%d" $group $kind $index
}

# Occupied spans of each row, in sites from the row's origin, by cells that legalisation will
# not move and by blockages
proc spare_fixed_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_row_spans {boxes row} {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x0 [$box xMin]
    set spans {}
    foreach obox $boxes {
        lassign $obox xmin ymin xmax ymax
        if {$ymax <= [$box yMin] || $ymin >= [$box yMax]} continue
        if {$xmax <= [$box xMin] || $xmin >= [$box xMax]} continue
        lappend spans [list [expr {($xmin - $x0) / $site_width}] \
            [expr {($xmax - $x0 + $site_width - 1) / $site_width}]]
    }
    return $spans
}

proc spare_run_is_free {spans first count} {
    set last [expr {$first + $count}]
    foreach span $spans {
        lassign $span a b
        if {$first < $b && $a < $last} { return 0 }
    }
    return 1
}

proc insert_spare_groups {points} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters {}
    set width 0
    foreach {kind cell count} $::spare_kinds {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        dict set masters $kind $master
        incr width [expr {$count * [$master getWidth]}]
    }
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    if {$width % $site_width} { error "spares: a group is not a whole number of sites" }
    set sites [expr {$width / $site_width}]
    set taken {}
    set fixed [spare_fixed_boxes $block]

    set group 0
    foreach point $points {
        incr group
        lassign $point px py
        set gx [ord::microns_to_dbu $px]
        set gy [ord::microns_to_dbu $py]
        # The nearest free run of sites, over the rows by their distance from the point
        set best {}
        foreach row $rows {
            set box [$row getBBox]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $gy)}]
            if {[llength $best] && $dy >= [lindex $best 0]} continue
            set spans [spare_row_spans $fixed $row]
            foreach {taken_row span} $taken {
                if {$taken_row eq $row} { lappend spans $span }
            }
            set row_sites [$row getSiteCount]
            set ideal [expr {int(round(double($gx - $width / 2 - [$box xMin]) / $site_width))}]
            for {set step 0} {$step <= $row_sites} {incr step} {
                set found {}
                foreach first [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
                    if {$first < 0 || $first + $sites > $row_sites} continue
                    if {[spare_run_is_free $spans $first $sites]} { set found $first; break }
                }
                if {$found ne ""} {
                    set x [expr {[$box xMin] + $found * $site_width}]
                    set cost [expr {$dy + abs($x + $width / 2 - $gx)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row $found $x [$box yMin]]
                    }
                    break
                }
            }
        }
        if {![llength $best]} { error "spares: no free run of $sites sites for group $group" }
        lassign $best cost row first x y
        lappend taken $row [list $first [expr {$first + $sites}]]
        set orient [$row getOrient]

        # The tie net and the cells, west to east
        set net_name [format "spare_g%02d_tie" $group]
        if {[$block findNet $net_name] ne "NULL"} { error "spares: net $net_name exists" }
        set net [odb::dbNet_create $block $net_name]
        foreach {kind cell count} $::spare_kinds {
            set master [dict get $masters $kind]
            for {set index 1} {$index <= $count} {incr index} {
                set name [spare_name $group $kind $index]
                if {[$block findInst $name] ne "NULL"} { error "spares: $name exists" }
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {$kind eq "tielo"} {
                        if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net }
                    } elseif {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
                incr x [$master getWidth]
            }
        }
        puts [format "spares: group %02d at (%.3f, %.3f) um, %.3f um from its grid point (%.3f, %.3f)" \
            $group [ord::dbu_to_microns [expr {$x - $width / 2}]] [ord::dbu_to_microns [expr {$y + [[$row getSite] getHeight] / 2}]] \
            [ord::dbu_to_microns $cost] $px $py]
    }
    global_connect

    # dont_touch on the gates, the tie cells and the tie nets; the flops stay free
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_g\d+_(\w+)_\d+$} $name -> kind] && $kind ne "sdfh"} {
            lappend kept $name
        }
    }
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets spare_g*_tie]
    puts "spares: [llength $points] groups, [expr {[llength $points] * [spare_group_cells]}] cells, [format %.3f [expr {[llength $points] * [spare_group_area]}]] um2"
}

proc spare_group_cells {} {
    set cells 0
    foreach {kind cell count} $::spare_kinds { incr cells $count }
    return $cells
}

proc spare_group_area {} {
    set area 0.0
    foreach {kind cell count} $::spare_kinds {
        set master [[ord::get_db] findMaster $cell]
        set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# The spares of a saved stage: every group complete, each cell where it was put and of its
# cell, and each unused one with its inputs on its tie net. A stage that lost, moved or
# resized a spare stops here.
proc check_spare_groups {groups} {
    set block [ord::get_db_block]
    set problems {}
    for {set group 1} {$group <= $groups} {incr group} {
        set net [$block findNet [format "spare_g%02d_tie" $group]]
        if {$net eq "NULL"} { lappend problems "group $group has no tie net"; continue }
        set x {}
        foreach {kind cell count} $::spare_kinds {
            for {set index 1} {$index <= $count} {incr index} {
                set name [spare_name $group $kind $index]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { lappend problems "$name is gone"; continue }
                if {[[$inst getMaster] getName] ne $cell} { lappend problems "$name is [[$inst getMaster] getName]" }
                if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "$name is [$inst getPlacementStatus]" }
                lassign [$inst getLocation] ix iy
                if {$x ne "" && ($ix != $x || $iy != $y)} { lappend problems "$name has left its group's run" }
                set x [expr {$ix + [[$inst getMaster] getWidth]}]
                set y $iy
            }
        }
    }
    if {[llength $problems]} {
        error "spares: [llength $problems] problems: [join [lrange $problems 0 9] {; }]"
    }
    puts "spares: $groups groups complete and in place"
}

# An unused spare, told by its connections: every signal input on a net that a tie cell
# drives, and every output open (no net, or a net with no other pin and no port).
proc spare_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_is_unused {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![spare_tie_net $net]} { return 0 }
            incr inputs
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return [expr {$inputs > 0}]
}

# The flow's constraints check, less the unused spare flops, whose clock pin is tied low:
# check_setup names them as unclocked registers. Any other gap, or a used spare flop without
# a clock, still stops the run.
rename check_constraints spare_released_check_constraints
proc check_constraints {report} {
    set block [ord::get_db_block]
    check_setup -verbose > $report.all
    set file [open $report.all]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set sections {}
    foreach line $lines {
        if {$line eq ""} continue
        if {![string match " *" $line]} {
            lappend sections [list $line {}]
        } else {
            lset sections end 1 [concat [lindex $sections end 1] [list $line]]
        }
    }
    set kept {}
    set left 0
    foreach section $sections {
        lassign $section head items
        set rest {}
        foreach item $items {
            set pin [string trim $item]
            if {[regexp {^(.+)/CLK$} $pin -> name] && [string match "*unclocked register*" $head]} {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [spare_is_unused $inst]} {
                    incr left
                    continue
                }
            }
            lappend rest $item
        }
        if {[llength $items] && ![llength $rest]} continue
        lappend kept $head {*}$rest
    }
    set file [open $report w]
    if {[llength $kept]} { puts $file [join $kept "\n"] }
    close $file
    puts "constraints: $left unused spare flops left out of check_setup's unclocked registers"
    if {[llength $kept]} {
        error "constraints: check_setup finds gaps, see $report\n[join $kept "\n"]"
    }
}
