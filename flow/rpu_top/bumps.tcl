# rpu_top supply feed points

# Each rail has a bump every 50 um in both directions, VDD at (25, 25) mod 50
# and VSS at (50, 50) mod 50, so the two arrays interleave. A pad is 16 um
# square, and the feed points lie every 4 um along each M9 strap of the
# pad's net that runs under the pad.
source $::env(FLOW_LIB)/setup.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [flow::block]
set die [$block getDieArea]
set die_w [flow::um [$die xMax]]
set die_h [flow::um [$die yMax]]
set pitch 50.0
set pad 16.0
set step 4.0
set margin [expr {$pad / 2.0}]

# Collect the M9 straps of a net as x ranges
proc m9_straps {net_name} {
  set net [[flow::block] findNet $net_name]
  if {$net eq "NULL"} {
    flow::fail "supply net $net_name does not exist"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [flow::um [$box xMin]] [flow::um [$box xMax]] \
        [flow::um [$box yMin]] [flow::um [$box yMax]]]
    }
  }
  return [flow::require $straps "M9 straps on $net_name"]
}

set lines {"\[power\]"}
set counts {}
foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set straps [m9_straps $net_name]
  set points {}
  set bumps 0
  for {set x $start} {$x + $margin <= $die_w} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y + $margin <= $die_h} {set y [expr {$y + $pitch}]} {
      set under 0
      foreach strap $straps {
        lassign $strap x_lo x_hi y_lo y_hi
        if {$x_hi < $x - $margin || $x_lo > $x + $margin} {
          continue
        }
        set centre [expr {($x_lo + $x_hi) / 2.0}]
        for {set offset -$margin} {$offset <= $margin} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $y_lo && $point_y <= $y_hi} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            set under 1
          }
        }
      }
      if {!$under} {
        flow::fail "no $net_name strap runs under the bump at $x $y"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "bumps: $net_name has $bumps bumps and [llength $points] feed points"
}

set file [open $::env(TOP_SOURCES) w]
puts $file [join $lines "\n"]
close $file
puts "bumps: wrote $::env(TOP_SOURCES)"
