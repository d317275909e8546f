# rpu_top scan flop swap

source $::env(FLOW_LIB)/setup.tcl

# Keep the constraints as they stand before the swap. The swap replaces
# every flop, which empties the exceptions that name them, so the flow
# puts this copy in place of the floorplan's SDC.
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_1_floorplan_before_scan.sdc

# Swap every plain flop for its scan twin
set enable [flow::port_net scan_en]
set swapped [flow::swap_scan_flops $::env(SCAN_CELL_MAP) $enable]
puts "scan: swapped $swapped flops to scan flops"
if {$swapped == 0} {
  flow::fail "no flop was swapped for a scan flop"
}

# Stop on any flop that has no scan twin
set plain [flow::insts_of_master DFF* ASYNC* SDFL*]
if {[llength $plain] > 0} {
  set names [lmap inst [lrange $plain 0 4] {$inst getName}]
  flow::fail "[llength $plain] flops have no scan twin in the map, for example $names"
}
