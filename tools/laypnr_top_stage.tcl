# Runs one stage script of the top under laypnr, as laypnr_stage.tcl does for the tile, with
# two findings on the tiles' views let pass (see top.mk).
check_run $::env(STAGE_CHECKS)
suppress_message STA 3792
suppress_message STA 3793
source $::env(STAGE_SCRIPT)
