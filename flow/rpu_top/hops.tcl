# rpu_top pipeline hop fences

# Fence the registers that carry the reset, the configuration broadcast, the
# far read-back and the far busy bits across the die, each at its planned
# point in the middle of the spine. Left to the placer, a repeater whose
# output fans out along the spine sits next to its source, because its wire
# length is the same anywhere inside its loads' span (top-place-4).
set spine_y [expr {($::rpu_top::spine_lo + $::rpu_top::spine_hi) / 2.0}]

# Escape a name's brackets for string match
proc hop_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc hop_fence {name x y patterns} {
  set block [flow::block]
  set to_dbu [$block getDbUnitsPerMicron]
  set size 12.0
  set members [flow::require [flow::insts_named {*}$patterns] "hop $name"]
  set x_lo [flow::snap [expr {$x - $size / 2}] $::rpu_top::grid_x]
  set y_lo [flow::snap [expr {$y - $size / 2}] $::rpu_top::grid_y]
  set region [odb::dbRegion_create $block hop_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_lo * $to_dbu)}] [expr {round($y_lo * $to_dbu)}] \
    [expr {round(($x_lo + $size) * $to_dbu)}] [expr {round(($y_lo + $size) * $to_dbu)}]
  set group [odb::dbGroup_create $region hop_$name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "rpu_top hops: %s, %d cells at %.2f %.2f" $name [llength $members] $x_lo $y_lo]
}

# Put the reset root in the west strip beside the synchronizers
set root_x [expr {$::env(TOP_WEST_STRIP) / 2.0}]
hop_fence reset_root $root_x $spine_y [list [hop_pattern u_spine_reset_root/*]]

# Put each stage's reset repeater half way from the root to its stage
for {set index 0} {$index < 8} {incr index} {
  lassign [::rpu_top::slice_origin $index] x y
  set stage_x [expr {$x + $::rpu_top::slice_w / 2.0}]
  hop_fence reset_$index [expr {($root_x + $stage_x) / 2.0}] $spine_y \
    [list [hop_pattern "gen_spine_reset[$index].u_repeater/*"]]
}

# Put each configuration repeater at the west end of its half's stages
foreach {half columns} {0 {0 1} 1 {2 3}} {
  lassign [::rpu_top::slice_origin [lindex $columns 0]] x y
  hop_fence config_$half [expr {$x + $::rpu_top::slice_w / 2.0}] $spine_y \
    [list [hop_pattern "gen_config_repeat[$half].u_repeater/*"]]
}

# Put the far read-back and busy hops between the far stages and the west units
lassign [::rpu_top::slice_origin 2] x y
hop_fence far_terms $x $spine_y [list u_readback_or.far_* u_job_control.far_busy_q*]
