# Runs one stage script of the flow under laypnr, with the checks by which its run record ends.
check_run $::env(STAGE_CHECKS)

# The tree builder's skew bound is an option of laypnr's own. A flow script states the bound
# in ps as clock_skew_bound, and it is passed on here.
rename clock_tree_synthesis laypnr_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    if {[info exists ::clock_skew_bound]} {
        lappend args -max_skew $::clock_skew_bound
    }
    laypnr_clock_tree_synthesis {*}$args
}

source $::env(STAGE_SCRIPT)
