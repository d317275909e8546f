# Setup repair after placement

source $::env(FLOW_LIB)/setup.tcl

# Repair setup only, because hold waits for the clock tree
estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Join the repair buffers to the supply nets
global_connect
