# Timing reports

# Worst setup slack and failing count of each group of endpoints, given as a name and a list
# of pin or port patterns.
proc report_slack_by_group {groups file} {
    set out [open $file w]
    puts $out [format "%-28s %9s %9s %11s" group endpoints failing "worst (ps)"]
    dict for {name patterns} $groups {
        set worst ""
        set count 0
        set failing 0
        set ends {}
        foreach pattern $patterns {
            lappend ends {*}[get_pins -quiet $pattern] {*}[get_ports -quiet $pattern]
        }
        foreach pin $ends {
            set slack [get_property $pin slack_max]
            if {$slack > 1e20} continue
            incr count
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts $out [format "%-28s %9d %9d %11s" $name $count $failing [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
    }
    close $out
}
