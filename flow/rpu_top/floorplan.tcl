# rpu_top slice placement

source $::env(FLOW_LIB)/setup.tcl
source $::env(TOP_FLOW)/layout.tcl
::rpu_top::measure

set block [flow::block]

# Find the slices by master, in index order
set slices {}
foreach inst [flow::require [flow::insts_of_master rpu_slice] "rpu_slice instances"] {
  if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
    flow::fail "unexpected slice name [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  flow::fail "found [dict size $slices] slices, expected 8"
}

# Place the north row upright and mirror the south row, so that every slice faces the spine
dict for {index inst} $slices {
  lassign [::rpu_top::slice_origin $index] x y
  set orientation [expr {$index < 4 ? "R0" : "MX"}]
  puts [format "rpu_top floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Fence each slice's spine stage beside its port edge
source $::env(TOP_FLOW)/stages.tcl

# Fence each merge's AW and W registers beside its pins
source $::env(TOP_FLOW)/axi_head.tcl

# Fence the die-crossing pipeline hops at their planned points
source $::env(TOP_FLOW)/hops.tcl

# Fence each slice's column buffer and line buffers at fixed points along its link
source $::env(TOP_FLOW)/datapath.tcl

# The rows along the south and north die edges stay as they are, although
# their VSS rails lie half outside the die and the grid left the cells on
# them cut off from VSS (top-signoff-1). Destroyed, they moved the
# legalizer's grid one row up, and its region check then failed members in
# the top row of every fence (DPL-0008, 92 cells). Cut to blocked stubs, they
# made the global placer diverge in a fence (GPL-0305), since it takes every
# placement blockage's area from each fence's free area.
