# rpu_top layout geometry

namespace eval ::rpu_top {
  variable west_strip $::env(TOP_WEST_STRIP)
  variable channel $::env(TOP_CHANNEL)
  variable spine $::env(TOP_SPINE)

  # Snap to the site and M5 track grids in x, and to the row grid in y.
  variable grid_x 0.432
  variable grid_y 0.27

  # Top power grid pitches, shared with the pin placement to keep pins off straps
  variable m5_pitch 10.8
  variable m5_offset 2.7
  variable m5_width 0.12
  variable m5_spacing 0.072

  # Read the die and the slice outline from the database
  proc measure {} {
    variable die_w
    variable die_h
    variable slice_w
    variable slice_h
    variable column_x
    variable south_y
    variable north_y
    variable spine_lo
    variable spine_hi
    variable west_strip
    variable channel
    variable grid_x
    variable grid_y

    set block [flow::block]
    set die [$block getDieArea]
    set die_w [flow::um [$die xMax]]
    set die_h [flow::um [$die yMax]]

    set master [flow::master rpu_slice]
    set slice_w [flow::um [$master getWidth]]
    set slice_h [flow::um [$master getHeight]]

    # Round each step down, so that no channel grows past its width
    set column_x [list [flow::snap $west_strip $grid_x]]
    for {set column 1} {$column < 4} {incr column} {
      lappend column_x [flow::snap [expr {[lindex $column_x end] + $slice_w + $channel}] $grid_x]
    }
    set south_y 0.0
    set north_y [expr {floor(($die_h - $slice_h) / $grid_y) * $grid_y}]
    set spine_lo $slice_h
    set spine_hi $north_y

    if {[lindex $column_x 3] + $slice_w > $die_w} {
      flow::fail "the east column ends beyond the die"
    }
  }

  # Column and row of slice N: north row 0 to 3, south row 4 to 7, west to east
  proc slice_origin {index} {
    variable column_x
    variable south_y
    variable north_y
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? $north_y : $south_y}]
    return [list [lindex $column_x $column] $y]
  }

  # Tell whether an x position falls on a top M5 strap pair, with a track of
  # clearance. pdngen centres the first strap of each pair on the offset.
  proc on_m5_strap {x} {
    variable m5_pitch
    variable m5_offset
    variable m5_width
    variable m5_spacing
    set low [expr {$m5_offset - $m5_width / 2.0 - 0.048}]
    set high [expr {$m5_offset + 1.5 * $m5_width + $m5_spacing + 0.048}]
    set phase [expr {fmod($x - $low, $m5_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m5_pitch}]
    }
    return [expr {$phase < $high - $low}]
  }
}
