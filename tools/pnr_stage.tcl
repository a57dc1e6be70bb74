# Checks by which the stage ends
check_run $::env(STAGE_CHECKS)

source $::env(STAGE_SCRIPT)
