# Placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/setup.tcl

# Load the placed slice with the flow's constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_PLACED)
read_sdc $::env(SLICE_PLACED_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Timing over the corners, setup paths at the slow one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes WC -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes WC -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes BC -group_path_count 3 -digits 1
check_setup -verbose

# Area and cells
report_design_area
report_cell_usage -verbose

# Congestion from a trial global route
if {[info exists ::env(SLICE_CONGESTION)] && $::env(SLICE_CONGESTION) eq "1"} {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -allow_congestion -verbose
}
