# Runs one stage script of the flow under laypnr, with the checks by which its run record ends.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
