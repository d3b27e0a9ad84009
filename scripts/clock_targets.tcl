# Insertion and skew of one level's clocks at one corner, in functional mode
source scripts/checks_lib.tcl

set level [setting CHECK_LEVEL]
set corner [setting CHECK_CORNER]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]

# Targets, in ps
set targets {
    tile {clk {insertion 350 skew 80}}
    top  {clk {insertion 595 skew 100} aclk {insertion 714 skew 100} tile_pin 245 tile_skew 80}
}
set target [dict get $targets $level]

read_cell_libraries $corner
read_level $level
read_mode $level func $sdc
check_annotation

# Insertion is judged on the late arrival, with the derate, and skew on the spread of the
# arrivals midway between early and late, which leaves the derate out. The limits hold at
# every corner.
proc judge_clock {label arrivals insertion_limit skew_limit} {
    if {![dict size $arrivals]} {
        fail "clock: $label reaches no register"
        return
    }
    set late [lmap {pin times} $arrivals { lindex $times 1 }]
    set middle [lmap {pin times} $arrivals { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    set latest [lindex [dict keys $arrivals] [lsearch -real $late $insertion]]
    set line [format "%s insertion %.1f ps (limit %d) at %s, %d registers" $label $insertion $insertion_limit $latest [dict size $arrivals]]
    if {$insertion > $insertion_limit} { fail "clock: $line" } else { pass "clock: $line" }
    set line [format "%s skew %.1f ps (limit %d), arrivals %.1f to %.1f ps" $label $skew $skew_limit \
        [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
    if {$skew > $skew_limit} { fail "clock: $line" } else { pass "clock: $line" }
}

foreach clock {clk aclk} {
    if {![dict exists $target $clock]} continue
    set arrivals [register_arrivals $clock]
    judge_clock "$level $clock" $arrivals [dict get $target $clock insertion] [dict get $target $clock skew]

    # Each tile in place
    # The arrival at a tile's clk pin is read at the input that the pin drives, so it holds
    # the short wire inside the tile as well.
    if {$level ne "top" || $clock ne "clk"} continue
    foreach tile [tile_instances] {
        with_output_to_variable text { report_arrival [get_pins $tile/clk] }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock: no rising arrival at $tile/clk: $text"
        }
        set line [format "%s clk pin %.1f ps (limit %d)" $tile $late [dict get $target tile_pin]]
        if {$late > [dict get $target tile_pin]} { fail "clock: $line" } else { pass "clock: $line" }
        set inside [dict filter $arrivals script {pin times} { string equal -length [string length $tile/] $pin $tile/ }]
        set middle [lmap {pin times} $inside { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
        set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
        set line [format "%s skew in place %.1f ps (limit %d), %d registers" $tile $skew [dict get $target tile_skew] [llength $middle]]
        if {$skew > [dict get $target tile_skew]} { fail "clock: $line" } else { pass "clock: $line" }
    }
}

finish "clock targets of dms_$level at $corner"
