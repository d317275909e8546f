# rpu_top datapath fences

# Fence each slice's column buffer in the dealers and its share of the
# merges' line buffers at fixed points along its link. Left to the placer, a
# register between two far points may sit anywhere on the line between them,
# so the 256 staging bits of one slice spread over 500 um and their select
# crossed all of it (-651 ps, the run after top-place-7). The north row's
# units take the north half of the spine and the south row's the south half.
set spine_y [expr {($::rpu_top::spine_lo + $::rpu_top::spine_hi) / 2.0}]
set west_x [expr {$::env(TOP_WEST_STRIP) / 2.0}]

# Lay a fence of the given height around a point, wide enough for its
# members' area at the given fill, on whole sites and rows
proc datapath_fence {name x y height fill members} {
  set block [flow::block]
  set to_dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
  }
  set height [flow::snap_up $height $::rpu_top::grid_y]
  set width [flow::snap_up [expr {$area / $fill / $height}] $::rpu_top::grid_x]
  set x_lo [flow::snap [expr {$x - $width / 2.0}] $::rpu_top::grid_x]
  set y_lo [flow::snap [expr {$y - $height / 2.0}] $::rpu_top::grid_y]
  set box [list [expr {round($x_lo * $to_dbu)}] [expr {round($y_lo * $to_dbu)}] \
    [expr {round(($x_lo + $width) * $to_dbu)}] [expr {round(($y_lo + $height) * $to_dbu)}]]

  # Refuse to overlap any other fence
  foreach region [$block getRegions] {
    foreach other [$region getBoundaries] {
      if {[lindex $box 0] < [$other xMax] && [lindex $box 2] > [$other xMin] \
          && [lindex $box 1] < [$other yMax] && [lindex $box 3] > [$other yMin]} {
        flow::fail "rpu_top datapath: fence $name overlaps fence [$region getName]"
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "rpu_top datapath: %s, %d cells, %.0f um2 in %.2f x %.2f um at %.2f %.2f" \
    $name [llength $members] $area $width $height $x_lo $y_lo]
}

# Sort the staging registers and line buffers by port and slice
set staging {}
set lines {}
foreach inst [[flow::block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dealer_(\d)\.gen_slice\\\[(\d)\\\]\.} $name -> port slice]} {
    # The slice's column buffer: its entries, their clock gates, the credit
    # count and the pointers
    dict lappend staging $port,$slice $inst
  } elseif {[regexp {^u_merge_(\d)\.gen_slice\\\[(\d)\\\]\.(?:gen_line\\\[|gen_lane\\\[|u_address|u_cursor_gate)} $name -> port slice]} {
    dict lappend lines $port,$slice $inst
  } elseif {[regexp {^u_merge_(\d)\.pending_credit_q\\\[(\d+)\\\]} $name -> port bit]} {
    dict lappend lines $port,[expr {$bit / 3}] $inst
  } elseif {[regexp {^u_merge_(\d)\.(?:sent_q|follow_q)\\\[(\d)\\\]} $name -> port slice]} {
    # Keep the record of the send beside the credit count, since it now
    # drives the slice's first credit pulse along the spine
    dict lappend lines $port,$slice $inst
  }
}

# Put the line buffers at 35% of the way from the west units to their
# slice's stage, because the AW and W paths from them carry the lanes and
# their join, while the paths into them carry no logic (top-place-13).
#
# In y the line buffers stand half way between the fences nearer the centre
# line (the staging registers and the reset hops) and the slice's stage
# band, so that a band of wire is left on either side. Stood
# against the stage band (74 um off the centre line), their flush links and
# W data shared the bands beside the slices' port edges, where two thirds of
# the first detailed route's violations lay (top-route-2).
# A column buffer holds six R beats (3,100 cells, 1,130 um2), so its fence
# is 20 um tall and filled to 62%, about 90 um wide. It lies 3 um off the
# centre line and ends below the reset repeaters that stand 30 um off it.
#
# The column buffers of the west two slices stand over their slice's column
# data pins. Half way along the link, slice 1's buffer and its read
# multiplexer ended at x = 254 um, where the lanes' pick crosses from the
# line buffers of slice 3 to those of slice 2, and the global route was over
# capacity across the whole spine there (top-route-11).
#
# The buffers of the east two slices stand together half way to slice 3's
# stage, slice 2's beyond the reset repeaters. Slice 3's buffer stays where
# it was, since the room flag of the farthest buffer sets the head's clock
# gate enables, the worst setup paths after the clock tree (top-route-11).
set staging_height 20.0
set staging_offset 13.0
set staging_fill 0.62
# The line buffer fences are filled to 22.5%: at 25% (36 um tall) the global
# placer diverged in one of them twice (GPL-0305, lines_1_1), once its
# routability and timing inflation had added a third to the cells' area
set lines_height 40.0
set lines_fill 0.225
for {set port 0} {$port < 2} {incr port} {
  set side [expr {$port == 0 ? 1.0 : -1.0}]
  for {set slice 0} {$slice < 4} {incr slice} {
    set index [expr {4 * $port + $slice}]
    lassign [::rpu_top::slice_origin $index] x y
    set stage_region [[flow::block] findRegion stage_$index]
    if {$stage_region eq "NULL"} {
      flow::fail "rpu_top datapath: no stage band for slice $index"
    }
    set stage_box [lindex [$stage_region getBoundaries] 0]
    if {$port == 0} {
      set stage_inner [expr {[flow::um [$stage_box yMin]] - $spine_y}]
    } else {
      set stage_inner [expr {$spine_y - [flow::um [$stage_box yMax]]}]
    }
    set inner_limit [expr {$staging_offset + $staging_height / 2.0}]
    foreach region [[flow::block] getRegions] {
      if {![string match hop_* [$region getName]]} {
        continue
      }
      set box [lindex [$region getBoundaries] 0]
      if {$port == 0 && [flow::um [$box yMin]] >= $spine_y && [flow::um [$box yMax]] - $spine_y < $stage_inner} {
        set inner_limit [expr {max($inner_limit, [flow::um [$box yMax]] - $spine_y)}]
      } elseif {$port == 1 && [flow::um [$box yMax]] <= $spine_y && $spine_y - [flow::um [$box yMin]] < $stage_inner} {
        set inner_limit [expr {max($inner_limit, $spine_y - [flow::um [$box yMin]])}]
      }
    }
    set lines_offset [expr {($inner_limit + $stage_inner) / 2.0}]
    if {$lines_offset + $lines_height / 2.0 > $stage_inner - 4.0} {
      flow::fail "rpu_top datapath: the line buffers of slice $index leave no band below its stage"
    }
    set stage_x [expr {$x + $::rpu_top::slice_w / 2.0}]
    foreach kind {staging lines} {
      if {![dict exists [set $kind] $port,$slice]} {
        flow::fail "rpu_top datapath: no $kind registers for port $port, slice $slice"
      }
    }
    if {$slice < 2} {
      set column_pins {}
      foreach iterm [[[flow::block] findInst u_slice_$index] getITerms] {
        if {[string match col_data* [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          lappend column_pins [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
      set staging_x [expr {[tcl::mathop::+ {*}[flow::require $column_pins "column pins of slice $index"]] / [llength $column_pins]}]
      set staging_y [expr {$spine_y + $staging_offset * $side}]
    } else {
      lassign [::rpu_top::slice_origin [expr {4 * $port + 3}]] east_x
      set staging_x [expr {($west_x + $east_x + $::rpu_top::slice_w / 2.0) / 2.0}]
      if {$slice == 3} {
        set staging_y [expr {$spine_y + $staging_offset * $side}]
      } else {
        set staging_y [expr {$spine_y + ($inner_limit + 4.0 + $staging_height / 2.0) * $side}]
      }
    }
    datapath_fence staging_${port}_$slice $staging_x $staging_y $staging_height $staging_fill [dict get $staging $port,$slice]
    datapath_fence lines_${port}_$slice [expr {0.35 * $stage_x}] \
      [expr {$spine_y + $lines_offset * $side}] $lines_height $lines_fill [dict get $lines $port,$slice]
  }
}
