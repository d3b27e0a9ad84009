# Clock trunk: queries and reports shared by the stages from the tree on

# Tiles by their place: T0 to T5 west to east in the forward row, T6 to T11 east to west in
# the return row, as {label instance ...}.
proc tile_order {} {
    set tiles [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        list [[$inst getBBox] xMin] $inst
    }]
    set forward [lmap entry [lsort -integer -index 0 $tiles] {
        if {[[lindex $entry 1] getOrient] ne "R0"} continue
        lindex $entry 1
    }]
    set return [lmap entry [lsort -integer -decreasing -index 0 $tiles] {
        if {[[lindex $entry 1] getOrient] ne "MY"} continue
        lindex $entry 1
    }]
    set order {}
    set k 0
    foreach tile [concat $forward $return] {
        lappend order T$k $tile
        incr k
    }
    return $order
}

# The tap that drives a tile's clk pin
proc tap_cell {tile} {
    [[[$tile findITerm clk] getNet] getFirstOutput] getInst
}

# The pads ahead of a tap or a strip head, from the trunk down
proc trunk_pads {head} {
    set pads {}
    set inst $head
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match [$head getName]_pad* [[$driver getInst] getName]]} break
        set inst [$driver getInst]
        set pads [linsert $pads 0 $inst]
    }
    return $pads
}

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival_range {pin corner {clock clk}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "clock: no rising $clock edge reaches $pin"
    }
    list $early $late
}

# Arrival midway between early and late, which leaves the derates out
proc clock_arrival {pin corner {clock clk}} {
    lassign [clock_arrival_range $pin $corner $clock] early late
    expr {($early + $late) / 2}
}

proc clock_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 [get_pins $pin]}
    regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high
    return $high
}

# The tile's own insertion, least and greatest, from the clock tree paths of its timing view
# at the slew that its clk pin sees
proc tile_insertion {corner slew} {
    global views
    set file [open $views/dms_tile.$corner.lib]
    set text [read $file]
    close $file
    regexp {lu_table_template\(template_2\) \{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set clk [string range $text [string first {pin("clk")} $text] end]
    set result {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)} $kind]
        regexp $pattern $clk -> values
        set xs [split $index ,]
        set ys [split $values ,]
        set value [lindex $ys end]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            if {$slew <= [lindex $xs $i] || $i == [llength $xs] - 1} {
                set x0 [lindex $xs $i-1]
                set x1 [lindex $xs $i]
                set share [expr {($slew - $x0) / ($x1 - $x0)}]
                set value [expr {[lindex $ys $i-1] + $share * ([lindex $ys $i] - [lindex $ys $i-1])}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# Registers of the strip on a clock: their clock pins, clock gates left out. The registers
# of clk include those behind the divider, which are aclk's.
proc strip_clock_pins {clock} {
    set apart {}
    if {$clock eq "clk" && [llength [get_clocks -quiet aclk]]} {
        foreach pin [all_registers -clock aclk -edge_triggered -clock_pins] {
            dict set apart [get_full_name $pin] 1
        }
    }
    lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        if {[dict exists $apart [get_full_name $pin]]} continue
        set pin
    }
}

# Tap table and the block's insertion and skew, corner by corner. Tile registers count at
# their tap's arrival plus the tile's own insertion; the skew spans every register of the
# block, the strip's and the tiles'.
proc report_clock_trunk {corners file} {
    set out [open $file w]
    set order [tile_order]
    foreach corner $corners {
        puts $out "Corner $corner, arrival of the rising clk edge from the block's clk pin (ps)"
        puts $out [format "%-4s %-22s %7s %6s %8s %8s %8s %7s %14s" tile instance x_um pads early late tap slew registers]
        set taps {}
        set lowest {}
        set highest {}
        foreach {label tile} $order {
            set pin [$tile getName]/clk
            lassign [clock_arrival_range $pin $corner] early late
            set tap [expr {($early + $late) / 2}]
            set slew [clock_slew $pin $corner]
            lassign [tile_insertion $corner $slew] inner_min inner_max
            set pads [llength [trunk_pads [tap_cell $tile]]]
            set box [[$tile findITerm clk] getBBox]
            lappend taps $tap
            lappend lowest [expr {$tap + $inner_min}]
            lappend highest [expr {$tap + $inner_max}]
            puts $out [format "%-4s %-22s %7.1f %6d %8.1f %8.1f %8.1f %7.1f %6.1f..%6.1f" $label [string map {\\ ""} [$tile getName]] \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $pads $early $late $tap $slew \
                [expr {$tap + $inner_min}] [expr {$tap + $inner_max}]]
        }
        set tap_min [tcl::mathfunc::min {*}$taps]
        set tap_max [tcl::mathfunc::max {*}$taps]
        puts $out [format "taps: %.1f to %.1f ps, spread %.1f ps" $tap_min $tap_max [expr {$tap_max - $tap_min}]]
        puts "clock: $corner taps [format %.1f $tap_min] to [format %.1f $tap_max] ps, spread [format %.1f [expr {$tap_max - $tap_min}]] ps"

        foreach clock {clk aclk} {
            set times [lmap pin [strip_clock_pins $clock] { clock_arrival [get_full_name $pin] $corner $clock }]
            if {![llength $times]} continue
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "strip registers on %-4s %5d: %.1f to %.1f ps, mean %.1f" $clock [llength $times] $low $high $mean]
            puts "clock: $corner strip registers on $clock [format %.1f $low] to [format %.1f $high] ps"
            if {$clock eq "clk"} {
                lappend lowest $low
                lappend highest $high
            }
        }
        set block_min [tcl::mathfunc::min {*}$lowest]
        set block_max [tcl::mathfunc::max {*}$highest]
        puts $out [format "block registers on clk: %.1f to %.1f ps, skew %.1f ps" $block_min $block_max [expr {$block_max - $block_min}]]
        puts $out ""
        puts "clock: $corner block skew [format %.1f [expr {$block_max - $block_min}]] ps, insertion up to [format %.1f $block_max] ps"
    }
    close $out
}
