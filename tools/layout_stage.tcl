check_run $::env(FLOW_CHECKS)
source $::env(FLOW_SCRIPT)
