# rpu_top placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Count cells by kind
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind physical
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
}
set placed [expr {[dict get $counts flop] + [dict get $counts buffer] + [dict get $counts logic] + [dict get $counts spare]}]
puts "report: placed cells $placed (flops [dict get $counts flop], buffers and inverters [dict get $counts buffer],\
  logic [dict get $counts logic], spares [dict get $counts spare]), taps [dict get $counts physical], macros [dict get $counts macro]"

# Report setup at the slow corner and hold at the fast corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

puts "report: setup by clock group at WC"
report_checks -path_delay max -corner WC -group_path_count 1 -format end
puts "report: worst setup paths at WC"
report_checks -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
puts "report: worst hold paths at BC"
report_checks -path_delay min -corner BC -group_path_count 3 -digits 1

# Show that every path between the clocks is bounded
foreach {from to} {sched_clk core_clk core_clk sched_clk} {
  puts "report: worst path from $from to $to"
  report_checks -from [get_clocks $from] -to [get_clocks $to] -corner WC -format end
}

puts "report: constraint check"
check_setup -verbose
