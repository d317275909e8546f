# rpu_top AXI head regions

# Keep each merge's AW and W registers in the west strip beside their port's
# pins. Those registers drive the pins through the 420 ps output budget,
# while their inputs from the merge lanes have the whole cycle. Left to the
# placer, they sit near the lanes, 360 um from the pins (top-place-4).
set to_dbu [$block getDbUnitsPerMicron]
set margin 5.0
set width 14.0
foreach port {0 1} {
  set members [flow::require [flow::insts_named \
    "u_merge_$port.wdata_n*" "u_merge_$port.wstrb_n*" \
    "u_merge_$port.awaddr_line_n*" "u_merge_$port.awid_local*"] "merge $port output registers"]

  # Span the port's AW and W pins along the west edge
  set y_lo {}
  set y_hi {}
  set bterms [concat [flow::ports_matching "m${port}_axi_aw*"] [flow::ports_matching "m${port}_axi_w*"]]
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set y_lo [expr {$y_lo eq "" ? [$box yMin] : min($y_lo, [$box yMin])}]
      set y_hi [expr {$y_hi eq "" ? [$box yMax] : max($y_hi, [$box yMax])}]
    }
  }
  if {$y_lo eq ""} {
    flow::fail "rpu_top AXI head: port m$port has no AW or W pins"
  }
  # Align the band to whole sites and rows, or the placer's last check
  # counts the cells on its edges as outside
  set core [$block getCoreArea]
  set row [expr {round($::rpu_top::grid_y * $to_dbu)}]
  set y_lo [expr {max([$core yMin], ($y_lo - round($margin * $to_dbu)) / $row * $row)}]
  set y_hi [expr {min([$core yMax], (($y_hi + round($margin * $to_dbu)) / $row + 1) * $row)}]

  # Keep the two ports' bands apart at the row nearest the spine centre line,
  # or a register in the overlap counts as outside its own band
  set centre [expr {round(($::rpu_top::spine_lo + $::rpu_top::spine_hi) / 2.0 * $to_dbu) / $row * $row}]
  if {$port == 0} {
    set y_lo [expr {max($y_lo, $centre)}]
  } else {
    set y_hi [expr {min($y_hi, $centre)}]
  }
  set x_lo [$core xMin]
  set x_hi [expr {$x_lo + round([flow::snap $width $::rpu_top::grid_x] * $to_dbu)}]

  # Fence the registers in a narrow band along the edge, which leaves the
  # rest of the west strip to the AXI head's other cells. The band holds
  # about 210 um2 of flip-flops in about 1,400 um2.
  set region [odb::dbRegion_create $block axi_head_$port]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_lo $y_lo $x_hi $y_hi
  set group [odb::dbGroup_create $region axi_head_$port]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "rpu_top AXI head: port %d, %d registers at x %.2f to %.2f, y %.2f to %.2f" \
    $port [llength $members] [flow::um $x_lo] [flow::um $x_hi] [flow::um $y_lo] [flow::um $y_hi]]
}
