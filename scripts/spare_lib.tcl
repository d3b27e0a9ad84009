# Spare cells told by their connections, and the released spare list

# A net that a tie cell drives
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            return 1
        }
    }
    return 0
}

# A net that reaches no pin but the one given, and no port
proc open_net {net iterm} {
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            return 0
        }
    }
    return 1
}

# An unused cell has every signal input on a tie net and every output open. A later change
# that uses a spare keeps its name, so this is the only test of whether it is in use.
proc unused_cell {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![tie_net $net]} {
                return 0
            }
            incr inputs
        } elseif {![open_net $net $iterm]} {
            return 0
        }
    }
    return [expr {$inputs > 0}]
}

proc scan_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Orientations as the DEF names them
set spare_orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

# The released list: one dict a spare, in the file's order, with the place in database units
proc read_spare_list {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set fields {}
    set spares {}
    foreach line $lines {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set values [split [string trim $line] ,]
        if {![llength $fields]} {
            set fields $values
            foreach name {group kind index name cell x_um y_um orientation} {
                if {$name ni $fields} {
                    error "spare list $path has no column $name"
                }
            }
            continue
        }
        if {[llength $values] != [llength $fields]} {
            error "spare list $path: '$line' has [llength $values] fields, not [llength $fields]"
        }
        set spare {}
        foreach name $fields value $values {
            dict set spare $name $value
        }
        dict set spare x [ord::microns_to_dbu [dict get $spare x_um]]
        dict set spare y [ord::microns_to_dbu [dict get $spare y_um]]
        lappend spares $spare
    }
    if {![llength $spares]} {
        error "spare list $path holds no spare"
    }
    return $spares
}
