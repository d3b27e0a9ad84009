# The tile's Liberty view against the routed tile, at one corner
source scripts/checks_lib.tcl

set corner [setting CHECK_CORNER]
set side [setting CHECK_VIEW_SIDE]
set table [setting CHECK_TABLE]
set work [file dirname $table]
set tolerance 10.0

read_cell_libraries $corner

# Design
# The layout side times the routed netlist with its parasitics. The view side times the
# Liberty cell in a wrapper with the tile's own ports, so that one set of constraints
# serves both.
if {$side eq "layout"} {
    read_level tile
} else {
    read_liberty [input_file CHECK_TILE_LIB]
    set cell [lindex [get_lib_cells */dms_tile] 0]
    if {$cell eq ""} {
        error "the view holds no dms_tile"
    }
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set name [get_full_name $pin]
        set bit -1
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> name bit] && ![regexp {^\w+$} $name]} {
            error "view: cannot name the port $name"
        }
        dict set directions $name $direction
        dict set widths $name [expr {[dict exists $widths $name] ? max([dict get $widths $name], $bit) : $bit}]
    }
    set wrapper [open $work/dms_tile_view.$corner.v w]
    puts $wrapper "module dms_tile_view ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        puts $wrapper "  [dict get $directions $name] [expr {$width < 0 ? "" : "\[$width:0\] "}]$name;"
    }
    puts $wrapper "  dms_tile u_view ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/dms_tile_view.$corner.v
    link_design dms_tile_view
}

# Constraints
# The tile's clocks, uncertainty and derates as the views were written with them, scan_en
# free, no driving cells, and every port at zero delay on the ideal edge of clk. The sign-off
# SDC counts port delays from the mean register arrival, which only the layout side has.
set sdc [open $work/ports.$side.$corner.sdc w]
puts $sdc "set clock_period 1000"
puts $sdc "source constraints/dms_tile.clock.sdc"
puts $sdc "set_load 4 \[all_outputs\]"
puts $sdc "set_input_delay 0 -clock clk \[all_inputs -no_clocks\]"
puts $sdc "set_output_delay 0 -clock clk \[all_outputs\]"
close $sdc
set ::clock_tree_built 1
read_sdc $work/ports.$side.$corner.sdc
if {$side eq "layout"} {
    read_level_parasitics tile
    check_annotation
}

# Slack at every port
# An input's setup and hold slack hold its constraint arcs, and an output's its clock-to-output
# delays, so the two sides agree where the view's arcs agree with the layout.
set slacks {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port eq "clk"} continue
    set setup [get_property [get_ports $port] slack_max]
    set hold [get_property [get_ports $port] slack_min]
    dict set slacks $port [list $setup $hold]
}
if {![dict size $slacks]} {
    error "no ports timed"
}

if {$side eq "layout"} {
    set out [open $table w]
    dict for {port times} $slacks {
        puts $out "$port $times"
    }
    close $out
    pass "views: [dict size $slacks] ports of the routed tile timed at $corner"
    finish "routed tile ports at $corner"
    exit 0
}

# Comparison with the layout's table
set layout {}
set file [open $table]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 3} {
        error "views: cannot read the line '$line' of $table"
    }
    dict set layout {*}$line
}
close $file
if {[lsort [dict keys $layout]] ne [lsort [dict keys $slacks]]} {
    fail "views: the view's ports differ from the layout's"
}
set unconstrained 1e20
set worst 0
set worst_port ""
set misses {}
set open_ports 0
dict for {port layout_times} $layout {
    if {![dict exists $slacks $port]} continue
    foreach check {setup hold} layout_slack $layout_times view_slack [dict get $slacks $port] {
        set layout_open [expr {abs($layout_slack) > $unconstrained}]
        set view_open [expr {abs($view_slack) > $unconstrained}]
        if {$layout_open && $view_open} {
            incr open_ports
            continue
        }
        if {$layout_open != $view_open} {
            lappend misses "$port $check timed on one side only"
            continue
        }
        set difference [expr {$view_slack - $layout_slack}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_port "$port $check"
        }
        if {abs($difference) > $tolerance} {
            lappend misses [format "%s %s %.1f ps (view %.1f, layout %.1f)" $port $check $difference $view_slack $layout_slack]
        }
    }
}
set line [format "%d ports at %s, largest difference %.1f ps at %s (limit %.0f ps)" [dict size $layout] $corner $worst $worst_port $tolerance]
if {[llength $misses]} {
    fail "views: [llength $misses] checks apart, $line"
    foreach miss [lrange $misses 0 19] {
        puts "  $miss"
    }
} else {
    pass "views: $line"
}
if {$open_ports} {
    puts "views: $open_ports port checks unconstrained on both sides"
}

finish "tile view at $corner"
