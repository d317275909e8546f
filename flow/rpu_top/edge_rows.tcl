# rpu_top: the row along the die's south edge, cleared before fill
#
# The slices of the south row stand on the die's south edge, so the row at
# y = 0 runs only in the west strip and the channels between them. Its VSS
# rail lies half outside the die, where the grid places no via, so the rail
# and every cell in the row were cut off from VSS: 93 pins and shapes in
# sign-off's grid check, the open in its lvs check, and no VSS drop analysis
# (top-signoff-6). The row is kept, since destroying it earlier moved the
# legalizer's grid and failed fence members (DPL-0008, top-route-3), but it
# holds only taps, end caps and fill. Here, after the detailed route, those
# are removed, the row is blocked so that the fill leaves it empty, and the
# rail's pieces outside the die are removed. A logic cell in the row stops
# the stage.

set block [ord::get_db_block]
set die [$block getDieArea]
set edge_y [$die yMin]
set row_height 0
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $edge_y} {
    set row_height [[$row getSite] getHeight]
    incr edge_rows
  }
}
if {!$edge_rows} {
  error "edge rows: no row on the die's south edge"
}

# Remove the physical cells in the row, and refuse a logic cell there
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $edge_y + $row_height} {
    continue
  }
  set type [$master getType]
  if {$type ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      && ![string match TAPCELL* [$master getName]]} {
    error "edge rows: [$inst getName] ([$master getName], $type) is a logic cell in the south edge row"
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Block the row for the fill
odb::dbBlockage_create $block [$die xMin] $edge_y [$die xMax] [expr {$edge_y + $row_height}]

# Remove the row's rail pieces, which lie partly outside the die. The M5
# stripes and the M9 straps also start just below the die's edge, so only
# shapes that end within the edge row are taken.
set shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edge rows: no net $name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] < $edge_y && [$sbox yMax] <= $edge_y + $row_height / 2} {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M1 M2}} {
          error "edge rows: unexpected $name shape at the south edge"
        }
        odb::dbSBox_destroy $sbox
        incr shapes
      }
    }
  }
}
# The rail's pin boxes at the die's west edge go with it
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getName] ni {VDD VSS}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] < $edge_y && [$box yMax] <= $edge_y + $row_height / 2} {
        odb::dbBox_destroy $box
        incr pins
      }
    }
  }
}
if {!$shapes} {
  error "edge rows: found no rail piece outside the die's south edge"
}
puts "edge rows: $edge_rows row pieces on the south edge cleared of $removed taps and end caps, blocked for fill, and $shapes rail pieces and $pins pin boxes outside the die removed"
