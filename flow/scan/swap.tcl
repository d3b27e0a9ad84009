# Scan flops
# ASAP7's scan_replace crashes, so each DFFHQN is rebuilt here as the SDFH of the same drive
# and threshold, under its own name. SE goes to scan_en; SI stays open until the chains are
# stitched after the first global placement. Hardened blocks are sequential cells too, with
# their own scan inside, so the check leaves them out.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

set plain [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
    $inst getName
}]
if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
