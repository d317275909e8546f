# rpu_top ECO round, second step: detailed route, fill and timing
#
# Starts from the first step's placed and globally routed round
# (6_0_eco_grt.odb), routes the nets whose wires it took off, fills the rows
# again, and times the result on a fresh extraction.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/setup.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/eco_common.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
source $::env(LAYER_PARASITICS_FILE)
eco_read_constraints

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(TOP_ECO_DRT_END_ITERATION) -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set_thread_count $::env(TOP_ECO_DRT_THREADS)
puts "eco: detailed route on [thread_count] threads"
log_cmd detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "eco: the detailed route left $violations violations"

# Fill and connect the supplies
# The south edge row keeps the blockage that the route stage's fill hook
# put on it, so the fill leaves it empty again.
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the routed result from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(OBJECTS_DIR)/6_1_eco.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
}
eco_report after
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -format end -group_path_count 10
puts "eco: detailed route violations $violations"
