# Checks by which the stage ends
check_run $::env(STAGE_CHECKS)

# HOOKS
# The last repair of the routing stage works on extracted wires and routes its own changes, which
# the layout scripts ask for by this name. The kit states no antenna rules for it to check.
proc repair_on_extraction {hold_margin rc_rules} {
  repair_routed_timing -hold_margin $hold_margin -skip_antennas -extract_args [list -ext_model_file $rc_rules]
}

source $::env(STAGE_SCRIPT)
