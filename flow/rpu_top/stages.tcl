# rpu_top spine stage fences

# Find each slice's spine stage by name, and check that it is the stage on
# that slice's pins. Broadcast nets (clock, scan enable, test mode) and the
# scan chain reach no stage.
set grid_y $::rpu_top::grid_y
set halo [expr {$::env(MACRO_ROWS_HALO_Y) + 0.0}]
set to_dbu [$block getDbUnitsPerMicron]
dict for {index slice} $slices {
  set members [flow::insts_named "$::env(TOP_STAGE_PREFIX)$index/*"]
  if {![llength $members]} {
    error "rpu_top stages: slice $index has no spine stage $::env(TOP_STAGE_PREFIX)$index"
  }
  set member_names {}
  set area 0.0
  foreach inst $members {
    dict set member_names $inst 1
    set master [$inst getMaster]
    set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
  }

  set outside {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [string match scan_* $pin] || $pin in {core_clk test_mode VDD VSS}} {
      continue
    }
    set reached 0
    foreach other [$net getITerms] {
      if {[dict exists $member_names [$other getInst]]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend outside $pin
    }
  }
  if {[llength $outside]} {
    error "rpu_top stages: [llength $outside] pins of [$slice getName] bypass its stage, for example [lrange $outside 0 4]"
  }

  # Size the band for the stage's cell area at 20% fill, and no less than 20 rows
  set width $::rpu_top::slice_w
  set band [expr {ceil($area / 0.20 / $width / $grid_y) * $grid_y}]
  set band [expr {max($band, 20 * $grid_y)}]

  lassign [::rpu_top::slice_origin $index] x y
  if {$index < 4} {
    set y_hi [expr {$y - $halo}]
    set y_lo [expr {$y_hi - $band}]
  } else {
    set y_lo [expr {$y + $::rpu_top::slice_h + $halo}]
    set y_hi [expr {$y_lo + $band}]
  }
  set region [odb::dbRegion_create $block stage_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x * $to_dbu)}] [expr {round($y_lo * $to_dbu)}] \
    [expr {round(($x + $width) * $to_dbu)}] [expr {round($y_hi * $to_dbu)}]
  set group [odb::dbGroup_create $region stage_$index]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "rpu_top stages: slice %d, %d cells, %.0f um2, band %.2f um at y %.2f to %.2f" \
    $index [llength $members] $area $band $y_lo $y_hi]
}
