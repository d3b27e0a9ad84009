# Runs one stage script of the top under laypnr, as laypnr_stage.tcl does for the tile, with
# two findings on the tiles' views let pass (see top.mk).
check_run $::env(STAGE_CHECKS)
suppress_message STA 3792
suppress_message STA 3793

# Unasked, laypnr's repairs cure crosstalk on nets into the tiles and on wires over them,
# which took some 190 buffers on the chain's turn from T5 to T6 and 250 on scan_en, and no
# limit of the project asks for it. The setting lives in the design, so it is made each
# time a stage script opens one.
foreach command {link_design read_db} {
    rename $command laypnr_$command
    proc $command {args} "laypnr_$command {*}\$args; set_signoff_parts -noise_cures 0"
}

# The tree builder's skew bound is an option of laypnr's own, passed on from the flow's
# clock_skew_bound in ps, as in laypnr_stage.tcl.
rename clock_tree_synthesis laypnr_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    if {[info exists ::clock_skew_bound]} {
        lappend args -max_skew $::clock_skew_bound
    }
    laypnr_clock_tree_synthesis {*}$args
}

source $::env(STAGE_SCRIPT)
