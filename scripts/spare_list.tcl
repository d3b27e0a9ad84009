# The spare list of a level, one CSV row a spare, written from its final DEF
source scripts/checks_lib.tcl
source scripts/spare_lib.tcl

# Kinds and cells as the layout flow puts them in. The list is written from the base,
# where every spare still has the name that the flow gave it.
set handle [open flow/spare/insert.tcl]
set insert_text [read $handle]
close $handle
if {![regexp {set ::spare_kinds \{([^\}]*)\}} $insert_text -> kinds_text]} {
    error "flow/spare/insert.tcl sets no ::spare_kinds"
}
set kinds {}
set order 0
foreach line [split $kinds_text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line kind cell count
    dict set kinds $kind [list $cell $count [incr order]]
}

read_cell_lefs
if {[info exists ::env(SPARE_TILE_LEF)] && $::env(SPARE_TILE_LEF) ne ""} {
    read_lef [input_file SPARE_TILE_LEF]
}
set def [input_file SPARE_DEF]
read_def $def
set block [ord::get_db_block]
set digits [expr {int(ceil(log10([ord::microns_to_dbu 1.0])))}]
proc um {value} {
    format "%.*f" $::digits [ord::dbu_to_microns $value]
}

# Spares
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    if {![dict exists $kinds $kind]} {
        fail "list: [$inst getName] is of no kind that the flow puts in"
        continue
    }
    lassign [dict get $kinds $kind] cell count order
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        fail "list: [$inst getName] is a $master, not a $cell"
        continue
    }
    if {$index < 1 || $index > $count} {
        fail "list: [$inst getName] is beyond the $count of its kind in a group"
        continue
    }
    lassign [$inst getLocation] x y
    # A tie cell has no input, so the column stays empty for it.
    set unused [expr {[unused_cell $inst] ? "yes" : "no"}]
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        set unused ""
    }
    set group [scan $group %d]
    lappend rows [list $group $order [scan $index %d] \
        [list $group $kind $index [$inst getName] $cell [um $x] [um $y] [dict get $spare_orientations [$inst getOrient]] $unused]]
}

# Every group whole
set groups [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
set group_cells 0
dict for {kind entry} $kinds {
    incr group_cells [lindex $entry 1]
}
foreach group $groups {
    set found [llength [lsearch -all -index 0 $rows $group]]
    if {$found != $group_cells} {
        fail "list: group $group has $found cells, not $group_cells"
    }
}
if {![llength $rows]} {
    fail "list: $def holds no spare"
}
if {$failures} {
    finish "spare list"
}

set rows [lsort -integer -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set list_file [setting SPARE_LIST]
set handle [open $list_file.new w]
puts $handle "# Written by scripts/spare_list.tcl from [setting SPARE_SOURCE]"
puts $handle "group,kind,index,name,cell,x_um,y_um,orientation,unused"
foreach row $rows {
    puts $handle [join [lindex $row 3] ,]
}
close $handle
file rename -force $list_file.new $list_file

set used [llength [lsearch -all -index {3 8} $rows no]]
pass "list: [llength $groups] groups, [llength $rows] cells, $used in use, written to $list_file"
finish "spare list"
