# Hand-off timing in OpenSTA, as scripts/handoff_timing.tcl, with a check of the annotation that
# tells ports by their class, since OpenSTA's ports carry no is_port property
source scripts/checks_lib.tcl

proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin ne ""} {
            if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
        } elseif {$port ne ""} {
            set net [get_nets -quiet [get_full_name $port]]
        } else {
            error "annotation: cannot read the line '$line'"
        }
        # An output left open, as a full adder's unused carry, has no net and loads nothing.
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "parasitics: [llength $missing] loaded nets have none, first at [lindex $missing 0]"
    } else {
        pass "parasitics: every loaded net but the tie cells' is annotated"
    }
}


set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set folder [setting HANDOFF_DIR]
set table [setting HANDOFF_TABLE]

# A fresh session on the hand-off netlist, Liberty, SPEF and SDC
# The SPEF is read again behind the SDC, whose loads come later.
read_cell_libraries $corner
if {$level eq "dms_top"} {
    read_liberty [file join [file dirname $folder] dms_tile dms_tile.$corner.lib]
}
read_verilog [input_file HANDOFF_NETLIST]
link_design $level
set spef [input_file HANDOFF_SPEF]
read_spef $spef
read_sdc $folder/$level.$mode.$corner.sdc

# In OpenSTA an integrated clock gate whose test enable is held at 1 passes no rising edge,
# so shift mode would leave every gated register untimed. Shift holds every gate open, which
# the clock's own arc through the gate times as well, so the test enables are released to 0
# here. The enables still keep each gate's arc, and func holds scan_en at 0 anyway.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
if {$mode eq "shift"} {
    if {![llength $gate_enables]} { fail "gates: no clock gate's test enable found" }
    set_case_analysis 0 $gate_enables
}
read_spef $spef
check_annotation

set setup [expr {[sta::worst_slack -max]}]
set hold [expr {[sta::worst_slack -min]}]
set channel [open $table a]
puts $channel [format "%s %s %s %.4f %.4f" $level $mode $corner $setup $hold]
close $channel
pass [format "timing: %s %s at %s, worst setup %.1f ps, worst hold %.1f ps" $level $mode $corner $setup $hold]
finish "hand-off timing, $level $mode at $corner"
