# Macro placement

source $::env(FLOW_LIB)/setup.tcl

set block [flow::block]
set core [$block getCoreArea]
set core_left [flow::um [$core xMin]]
set core_right [flow::um [$core xMax]]
set core_top [flow::um [$core yMax]]
set site 0.054

# Find the macros
set data [flow::by_name [flow::require [flow::insts_of_master $::env(DATA_MACRO)] "$::env(DATA_MACRO) macros"]]
set cursor [flow::require [flow::insts_of_master $::env(CURSOR_MACRO)] "$::env(CURSOR_MACRO) macros"]
if {[llength $data] % 2 != 0} {
    flow::fail "the data macros come in pairs, but there are [llength $data]"
}
if {[llength $cursor] != 1} {
    flow::fail "expected one cursor macro, found [llength $cursor]"
}
set cursor [lindex $cursor 0]

set data_width [flow::um [[[lindex $data 0] getMaster] getWidth]]
set cursor_width [flow::um [[$cursor getMaster] getWidth]]

# Lay the pairs from the west edge and stand the cursor macro at the east
# edge. Its channel takes what is left of the width.
set pairs [expr {[llength $data] / 2}]
set pair_width [expr {2 * $data_width + $::env(PAIR_CHANNEL)}]
set pairs_width [expr {$pairs * $pair_width + ($pairs - 1) * $::env(PAIR_GAP)}]
set cursor_channel [expr {$core_right - $core_left - $pairs_width - $cursor_width}]
if {$cursor_channel < $::env(CURSOR_CHANNEL)} {
    flow::fail "the cursor channel is $cursor_channel um, below $::env(CURSOR_CHANNEL) um"
}
puts "macros: $pairs pairs take $pairs_width um, the cursor channel $cursor_channel um"

# Place each pair with both pin edges on its channel. The left macro is
# mirrored, because the kit puts every pin on the west edge.
# The bottom edge is snapped to the M4 pitch so that the pins sit on tracks.
proc place_against_top {inst x orientation top} {
    set height [flow::um [[$inst getMaster] getHeight]]
    set y [flow::snap [expr {$top - $height}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] at $x $y $orientation"
}

set x $core_left
foreach {left right} $data {
    place_against_top $left $x MY $core_top
    set right_x [flow::snap_up [expr {$x + $data_width + $::env(PAIR_CHANNEL)}] $site $core_left]
    place_against_top $right $right_x R0 $core_top
    set x [flow::snap_up [expr {$right_x + $data_width + $::env(PAIR_GAP)}] $site $core_left]
}

# Face the cursor macro's pins west, onto the flush logic
set cursor_x [flow::snap [expr {$core_right - $cursor_width}] $site $core_left]
place_against_top $cursor $cursor_x R0 $core_top
