# rpu_top pin placement

source $::env(FLOW_LIB)/setup.tcl
source $::env(TOP_FLOW)/layout.tcl
::rpu_top::measure

set block [flow::block]
set die_h $::rpu_top::die_h
set spine_mid [expr {($::rpu_top::spine_lo + $::rpu_top::spine_hi) / 2.0}]

# Collect port names by pattern, in bus order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [flow::require [flow::ports_matching $pattern] "ports matching $pattern"] {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along one edge between two coordinates
proc spread {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    place_edge_pin $name $edge $position
    set position [expr {$position + $step}]
  }
}

proc place_edge_pin {name edge position} {
  set die_w $::rpu_top::die_w
  set die_h $::rpu_top::die_h
  switch $edge {
    west {
      place_pin -pin_name $name -layer M4 -location [list 0.0 $position] -pin_size {0.3 0.024} -force_to_die_boundary
    }
    east {
      place_pin -pin_name $name -layer M4 -location [list $die_w $position] -pin_size {0.3 0.024} -force_to_die_boundary
    }
    north {
      # Step off the top M5 straps, which run to the die edge.
      while {[::rpu_top::on_m5_strap $position]} {
        set position [expr {$position + 0.048}]
      }
      place_pin -pin_name $name -layer M5 -location [list $position $die_h] -pin_size {0.024 0.3} -force_to_die_boundary
    }
  }
}

# Place AXI managers on the west edge beside the spine, m0 north of its
# centre line. Pins beside a slice row gave nets whose Steiner route crossed
# the slice, so their repeaters were legalized up to 95 um off the route, and
# timing-driven placement stopped on such a net (RSZ-2008) once the column
# channels had no rows.
set axi_gap 2.0
set axi_margin 1.0
spread [port_names {m0_axi_*}] west [expr {$spine_mid + $axi_gap}] [expr {$::rpu_top::spine_hi - $axi_margin}]
spread [port_names {m1_axi_*}] west [expr {$::rpu_top::spine_lo + $axi_margin}] [expr {$spine_mid - $axi_gap}]
place_edge_pin core_rst_n west $spine_mid

# Place the command streams above the west strip
set strip $::rpu_top::west_strip
spread [port_names {cmd_*}] north 1.0 [expr {$strip / 2.0 - 1.0}]
place_edge_pin sched_clk north [expr {$strip / 2.0 - 0.5}]
place_edge_pin sched_rst_n north [expr {$strip / 2.0 + 0.5}]
spread [port_names {rsp_*}] north [expr {$strip / 2.0 + 1.0}] [expr {$strip - 1.0}]

# Place core_clk in the channel between columns 1 and 2
set channel_mid [expr {[lindex $::rpu_top::column_x 2] - $::rpu_top::channel / 2.0}]
place_edge_pin core_clk north $channel_mid

# Place scan on the east edge around the spine centre line
spread [port_names {scan_en test_mode scan_in* scan_out*}] east [expr {$spine_mid - 20.0}] [expr {$spine_mid + 20.0}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow::fail "port [$bterm getName] has no place"
  }
}
