# rpu_top global-route probe

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Route on the route stage's layers, so that the overflow compares with its
# own. The placement's layers leave M2 three quarters of its tracks and the
# long nets too, against half and none in the route stage. The placement's
# settings lack route.mk's span limit, so its value is set here.
if {![info exists ::env(TOP_LONG_NET_UM)]} {
  set ::env(TOP_LONG_NET_UM) 100
}
source $::env(TOP_FLOW)/global_route_layers.tcl

# Route globally and keep going through congestion, so that the overflow is
# measured. A few rip-up rounds are enough for a measure, and the later
# rounds took over half an hour each on the full top.
set report $::env(REPORTS_DIR)/top_congestion.rpt
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $report -verbose

# Count the overflow markers that lie in the spine
source $::env(FLOW_LIB)/setup.tcl
source $::env(TOP_FLOW)/layout.tcl
::rpu_top::measure
set total 0
set spine 0
set strip 0
set file [open $report r]
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    incr total
    set y [expr {($y1 + $y2) / 2.0}]
    if {$y > $::rpu_top::spine_lo && $y < $::rpu_top::spine_hi} {
      incr spine
    } elseif {($x1 + $x2) / 2.0 < [lindex $::rpu_top::column_x 0]} {
      incr strip
    }
  }
}
close $file
puts "congestion: $total overflow markers, $spine in the spine, $strip in the west strip, the rest beside or over slices"

if {[gui::enabled]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::fit
  set die [[ord::get_db_block] getDieArea]
  set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
  save_image -area $area -resolution 0.5 $::env(TOP_CONGESTION_IMAGE)
  puts "congestion: wrote $::env(TOP_CONGESTION_IMAGE)"
}
