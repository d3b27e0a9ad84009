# Floorplan and placement checks that stop the run

# Every timing check of the constraints is in place: no unconstrained endpoint, unclocked
# register, missing port delay, loop or stray generated clock.
proc check_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        error "constraints: check_setup finds gaps, see $report\n$text"
    }
}

# Every macro is placed and fixed inside the core, on the manufacturing grid, upright or
# mirrored, and overlaps no other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed ([$macro getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        if {[$macro getOrient] ni {R0 MX MY R180}} {
            error "macros: $name is turned ([$macro getOrient])"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set b [$other getBBox]
            if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] checked"
}

# Every supply pin of every instance is on a net of its kind, and each supply net is one
# connected grid that reaches its pins. Before detailed placement the cells are off their
# rails, so only the grid itself is checked there.
proc check_supplies {{placed 0}} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {!$loose} { puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
                incr loose
            }
        }
    }
    if {$loose} {
        error "supplies: $loose supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}
