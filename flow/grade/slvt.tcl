# SLVT cells for a speed grade
#
# The released levels use LVT and RVT cells, and SLVT only in the top's clock trunk. A grade
# reads the kit's SLVT views beside them. Logic cells on paths short of their period are
# swapped for their SLVT twins, which have the same footprint and pins, ahead of each setup
# repair; the repair then sizes and buffers what the swap leaves. Flops, latches, clock gates
# and clock buffers keep their flavour, so the trees and the scan chains are as released.
# SLVT stays at most a quarter of each level's cells (requirements, Technology), and the
# swap stops short of a lower cap of its own, grade_slvt_cap.

set grade_slvt_lef asap7sc7p5t_28_SL_1x_220121a

# Flops, latches and clock gates keep LVT. XOR2 and XNOR2 keep the released cell set, LVT
# only: the released flow bars their RVT twins, whose fast views lack an arc of the slow
# ones. The SLVT views have every arc, so these could be freed if a run needs them.
set grade_slvt_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL
    DLL*_ASAP7_75t_SL XOR2x*_ASAP7_75t_SL XNOR2x*_ASAP7_75t_SL}

# Setup margin in ps below which a logic cell is swapped, and the share of the level's
# cells that the swap may reach
if {![info exists grade_slvt_margin]} { set grade_slvt_margin 15 }
if {![info exists grade_slvt_cap]} { set grade_slvt_cap 0.20 }

proc grade_read_slvt_lef {} {
    global kit_dir grade_slvt_lef
    if {[[ord::get_db] findLib $grade_slvt_lef] eq "NULL"} {
        read_lef $kit_dir/lef/$grade_slvt_lef.lef
    }
}

# The SLVT Liberty of each corner that read_kit read, after the released views
proc grade_read_slvt_liberty {corners} {
    global kit_dir
    set names {ss SS ff FF tt TT}
    foreach corner $corners {
        set tag [dict get $names $corner]
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set file [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_2*.lib*]] end]
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
    grade_slvt_bars
}

# The released bars, read again over the SLVT views, and the grade's own
proc grade_slvt_bars {} {
    if {[info exists ::dont_use]} {
        set_dont_use $::dont_use
    }
    set_dont_use $::grade_slvt_dont_use
}

# Cells of the level that count towards the share: all but taps, fill and blocks
proc grade_cell_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    return $counts
}

# Swaps logic cells whose worst output slack is under the margin for their SLVT twins, in
# rounds until none is left or the cap is reached. Returns the count swapped.
proc grade_slvt_swap {{margin ""}} {
    if {$margin eq ""} { set margin $::grade_slvt_margin }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set counts [grade_cell_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [dict get $counts SL]
    set cap [expr {int($::grade_slvt_cap * $cells)}]
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_(L|R)$} $name -> base]} continue
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|XOR2|XNOR2)} $name]} continue
            if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set worst ""
            set clock 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {![llength $pin]} continue
                set slack [get_property $pin slack_max]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$clock || $worst eq "" || $worst >= $margin} continue
            set twin [$db findMaster ${base}_SL]
            if {$twin eq "NULL"} continue
            if {$slvt >= $cap} break
            $inst swapMaster $twin
            incr slvt
            incr swapped
        }
        incr total $swapped
        puts [format "slvt swap: round %d, %d cells, worst setup %.1f ps, SLVT %d of %d (%.1f%%)" \
            $round $swapped [sta::worst_slack -max] $slvt $cells [expr {100.0 * $slvt / $cells}]]
        if {!$swapped || $slvt >= $cap} break
    }
    return $total
}

# Setup repair begins with the swap.
rename repair_timing grade_released_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        grade_slvt_swap
    }
    grade_released_repair_timing {*}$args
}
