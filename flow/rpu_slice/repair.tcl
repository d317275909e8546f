# Slice repair round

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/setup.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(SLICE_REPAIR_SOURCE)
set spef_file $source_dir/6_final.spef
read_db $source_dir/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [flow::block]

# Margins, in ps. Cell swaps between threshold flavours keep every wire, so
# those paths are timed on the same extraction that sign-off reads. The
# setup margin covers the rerouted neighbours. The hold margin covers the
# 4 to 6 ps that flat timing reads worse than the slice alone.
set setup_margin 10.0
set hold_margin 10.0
# A swap must bring a net 5% under its slew limit. A net that is split
# by new buffers is timed from estimates until it is routed, and the
# extraction of the routed slice read the scan enable net at 1.77 times
# its estimate (379 against 214 ps), so split nets aim at half the limit.
set slew_swap_target 0.95
set slew_split_target 0.50
set split_loads 60
set split_buffer BUFx16f_ASAP7_75t_L
set fast_flavour SL
set keep_out_um 3.0
set mouth_depth_um 3.0

# Worst slack at a corner, in ps
# This reads the worst path, because sta::worst_slack can go stale after
# replace_cell (-706 ps for a path that reports +13.7).
proc repair_worst {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# Report worst slack and slew at each corner
proc repair_report {when} {
    foreach corner $::env(CORNERS) {
        puts [format "repair: %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
            [repair_worst max $corner] [repair_worst min $corner]]
    }
    puts [format "repair: %s: %d pins over their slew limit, %d over their capacitance limit" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins over their slew limit, as pin, limit and slew in ps
proc repair_slew_violators {file} {
    report_check_types -max_slew -violators -digits 3 > $file
    set stream [open $file]
    set found {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
            if {![dict exists $found $pin]} {
                dict set found $pin [list $limit $slew]
            }
        }
    }
    close $stream
    return $found
}

# Worst slew on the loads of a net
proc repair_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Fast flavour of a library cell, if the flow may use it
proc repair_fast_twin {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base current] || $current eq $flavour} {
        return ""
    }
    set twin $base$flavour
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# Worst hold slack through the outputs of a cell
proc repair_hold_through {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Sorted pins of a net
proc repair_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Read the design as sign-off does
remove_fillers
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
repair_report before
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
set before [dict create]
foreach corner $::env(CORNERS) {
    dict set before $corner setup [repair_worst max $corner]
    dict set before $corner hold [repair_worst min $corner]
}
set slew_before [repair_slew_violators $::env(REPORTS_DIR)/repair_slew_before.rpt]
set worst_slew_before 0.0
dict for {pin state} $slew_before {
    set worst_slew_before [expr {max($worst_slew_before, [lindex $state 1])}]
}

# Note every cell and net
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [repair_net_pins $net]
    }
}
puts "repair: [dict size $cells_before] cells and [dict size $nets_before] signal nets before the changes"

# Repair setup by threshold swaps
# Each round takes the worst path and swaps the stage with the longest delay
# (cell and following wire) to the fast flavour. The parasitics stay those
# of the extraction, since a swap changes no geometry. A swap that leaves
# less than the hold margin through the cell is undone.
set swaps {}
set refused {}
for {set round 0} {$round < 40} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_margin} {
        break
    }
    set points [get_property $path points]
    set best ""
    set best_delay -1.0
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name in $refused || [repair_fast_twin [get_property $cell ref_name] $fast_flavour] eq ""} {
            continue
        }
        set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] \
            - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        if {$delay > $best_delay} {
            set best $cell
            set best_delay $delay
        }
    }
    if {$best eq ""} {
        puts "repair: no stage left to swap on the path to [get_full_name [get_property $path endpoint]]"
        break
    }
    set name [get_full_name $best]
    set old_master [get_property $best ref_name]
    set new_master [repair_fast_twin $old_master $fast_flavour]
    replace_cell $best $new_master
    set hold [repair_hold_through $best]
    if {$hold < $hold_margin} {
        replace_cell $best $old_master
        lappend refused $name
        puts [format "repair: %s kept as %s, hold through it would be %.1f ps" $name $old_master $hold]
        continue
    }
    lappend swaps [list $name $old_master $new_master]
    puts [format "repair: setup: %s %s to %s (stage %.1f ps), worst setup now %.1f ps, hold through it %.1f ps" \
        $name $old_master $new_master $best_delay [get_property [lindex [find_timing_paths -path_delay max] 0] slack] $hold]
}

# Repair hold by threshold swaps
# A stage of the worst short path, or its launching flop, takes a slower
# flavour, which keeps every wire. After the tree's repair on estimates, the routed slice read 0.5 ps of
# hold at BC into an SRAM's data input (slice-route-4), short of the margin
# that flat timing needs. Of the stages on the path, the one with the most
# setup slack is swapped, and a swap that leaves less than the setup margin
# is undone.
proc repair_slow_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base current]} {
        return ""
    }
    set slower [dict get {SL L L R R {}} $current]
    if {$slower eq ""} {
        return ""
    }
    set twin $base$slower

    # Scan flops are barred from synthesis only, so a launching flop may
    # take its slower twin
    if {![string match SDF* $twin]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $twin]} {
                return ""
            }
        }
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

set refused_hold {}
for {set round 0} {$round < 40} {incr round} {
    # A path found at one corner is freed by the search at the next, and by
    # any swap, so the worst corner's path is found again and read at once.
    set worst 1e9
    set worst_corner ""
    foreach corner $::env(CORNERS) {
        set slack [repair_worst min $corner]
        if {$slack < $worst} {
            set worst $slack
            set worst_corner $corner
        }
    }
    if {$worst >= $hold_margin} {
        break
    }
    set path [lindex [find_timing_paths -path_delay min -corner $worst_corner -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set best ""
    set best_setup -1e9
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $refused_hold || [repair_slow_twin [get_property $cell ref_name]] eq ""} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup > $best_setup} {
            set best $cell
            set best_setup $setup
        }
    }
    if {$best eq ""} {
        puts "repair: no stage left to slow on the hold path to $endpoint"
        break
    }
    set name [get_full_name $best]
    set old_master [get_property $best ref_name]
    set new_master [repair_slow_twin $old_master]
    replace_cell $best $new_master
    set setup 1e9
    foreach pin [get_pins -of_objects $best -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup} {
            set setup $slack
        }
    }
    if {$setup < $setup_margin} {
        replace_cell $best $old_master
        lappend refused_hold $name
        puts [format "repair: %s kept as %s, setup through it would be %.1f ps" $name $old_master $setup]
        continue
    }
    lappend swaps [list $name $old_master $new_master]
    puts [format "repair: hold: %s %s to %s on the path to %s (%.1f ps), setup through it %.1f ps" \
        $name $old_master $new_master $endpoint $worst $setup]
}

# Repair slew by threshold swaps of the drivers
# Nets that a swap can't bring under the target are split further on.
set slew_limits [dict create]
dict for {pin state} [repair_slew_violators $::env(REPORTS_DIR)/repair_slew_violators.rpt] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set limit [lindex $state 0]
    if {![dict exists $slew_limits $net] || $limit < [dict get $slew_limits $net]} {
        dict set slew_limits $net $limit
    }
}
set split_nets {}
dict for {net limit} $slew_limits {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
        lappend split_nets $net
        continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set old_master [get_property $cell ref_name]
    set new_master [repair_fast_twin $old_master $fast_flavour]
    set old_slew [repair_load_slew [get_nets $net]]
    if {$new_master ne ""} {
        replace_cell $cell $new_master
        set new_slew [repair_load_slew [get_nets $net]]
        set hold [repair_hold_through $cell]
        if {$new_slew <= $slew_swap_target * $limit && $hold >= $hold_margin} {
            lappend swaps [list $name $old_master $new_master]
            puts [format "repair: slew: %s %s to %s, %s from %.1f to %.1f ps" \
                $name $old_master $new_master $net $old_slew $new_slew]
            continue
        }
        replace_cell $cell $old_master
    }
    lappend split_nets $net
    puts [format "repair: slew: %s (%.1f ps, %d loads) to be split" $net $old_slew \
        [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]]
}
repair_report "after the swaps"

# Start the incremental global route
# The swaps above come first, because they change no net and leave the
# incremental route nothing to follow.
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Keep-out areas
# The detailed route of a repair does not converge where new cells crowd the
# clock roots, whose wires carry double spacing, or the bank channels. New
# cells therefore keep clear of every net with a non-default rule, of the
# macros, of their pin edges and of the channels between them.
set keep_out [flow::dbu $keep_out_um]
set keep_out_boxes {}
set ndr_boxes 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr_boxes
        set box [$net getTermBBox]
        lappend keep_out_boxes [list [$net getName] [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_out_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend keep_out_boxes [list "[$inst getName] pins" [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}

# Find the channels between side-by-side macros
# A channel starts at its mouth, the top of the last row that runs
# unbroken beneath both macros.
set channels {}
foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
        set right_box [$right getBBox]
        set x_min [$left_box xMax]
        set x_max [$right_box xMin]
        set y_min [expr {max([$left_box yMin], [$right_box yMin])}]
        set y_max [expr {min([$left_box yMax], [$right_box yMax])}]
        if {$x_max <= $x_min || $y_max <= $y_min} {
            continue
        }
        set between 0
        foreach other $macros {
            set box [$other getBBox]
            if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
                set between 1
            }
        }
        if {$between} {
            continue
        }
        set mouth [$left_box yMin]
        set found 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $x_min && [$box xMax] >= $x_max && [$box yMax] <= $y_min} {
                set mouth [expr {$found ? max($mouth, [$box yMax]) : [$box yMax]}]
                set found 1
            }
        }
        set channel [list "channel between [$left getName] and [$right getName]" $x_min $mouth $x_max $y_max]
        lappend channels $channel
        lappend keep_out_boxes $channel
    }
}
puts "repair: [llength $channels] channels between macros"
# The same areas without the clock nets' boxes, which may span most of the
# logic rows
set solid_boxes [lrange $keep_out_boxes $ndr_boxes end]

proc repair_kept_out {x y boxes} {
    foreach box $boxes {
        lassign $box name x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return $name
        }
    }
    return ""
}

# Free spot in the rows below a channel's mouth, nearest to target_x
# A spot leaves one site free on each side and returns as x, y and
# orientation of its lower left corner.
proc repair_mouth_spot {block channel target_x master depth boxes} {
    lassign $channel name x_min mouth x_max
    set width [$master getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $mouth && [$box yMin] >= $mouth - $depth && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
            lappend rows $row
        }
    }
    set used [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $mouth - $depth && [$box yMin] < $mouth} {
            dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set best ""
    set best_cost 1e18
    foreach row $rows {
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        set y [$box yMin]
        set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
        set x [expr {[$box xMin] + int(ceil(double($x_min - [$box xMin]) / $step)) * $step}]
        for {} {$x + $width <= $x_max} {incr x $step} {
            set low [expr {$x - $step}]
            set high [expr {$x + $width + $step}]
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                    set free 0
                    break
                }
            }
            if {!$free || [repair_kept_out [expr {$x + $width / 2}] [expr {$y + [$box dy] / 2}] $boxes] ne ""} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + ($mouth - [$box yMax])}]
            if {$cost < $best_cost} {
                set best [list $x $y [$row getOrient]]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Split the remaining slew nets
# The loads are cut into groups, and each group gets a new buffer. Loads in
# a bank channel are cut by x, and their buffers stand in the logic rows
# below the channel's mouth, so that no new cell enters the channel and
# each new net runs into it as the old trunk did. Other loads are cut by
# height, and their buffers stand at the load nearest the group's centre
# that lies outside the keep-out areas. The extraction is read again after
# the estimates, so that only the changed nets are estimated.
set new_buffers {}
set clock_box_buffers [dict create]
if {[llength $split_nets] > 0} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef_file
    }
}
set buffer_master [flow::master $split_buffer]
foreach net $split_nets {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list $pin $x $y]
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    if {$count < 4} {
        puts "repair: slew: $net has $count loads, too few to split, and stays open"
        continue
    }
    set channel ""
    foreach candidate $channels {
        if {[repair_kept_out [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list $candidate]] ne ""} {
            set channel $candidate
        }
    }
    set groups [expr {($count + $split_loads - 1) / $split_loads}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index [expr {$channel eq "" ? 2 : 1}] $loads]
    if {$channel ne ""} {
        puts "repair: slew: $net has $count loads in the [lindex $channel 0], split by x into $groups groups"
    }
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set group_x 0
        set group_y 0
        foreach member $members {
            incr group_x [lindex $member 1]
            incr group_y [lindex $member 2]
        }
        set centre_x [expr {$group_x / [llength $members]}]
        set centre_y [expr {$group_y / [llength $members]}]
        set spot ""
        if {$channel ne ""} {
            set spot [repair_mouth_spot $block $channel $centre_x $buffer_master [flow::dbu $mouth_depth_um] $keep_out_boxes]
        } else {
            set spot_distance 1e18
            foreach member $members {
                lassign $member pin x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $spot_distance && [repair_kept_out $x $y $keep_out_boxes] eq ""} {
                    set spot [list $x $y]
                    set spot_distance $distance
                }
            }
        }
        # A group whose loads all lie in a bank channel, although the net's
        # centre does not, gets its buffer below that channel's mouth
        set group_channel $channel
        if {$spot eq ""} {
            foreach candidate $channels {
                if {[repair_kept_out $centre_x $centre_y [list $candidate]] ne ""} {
                    set group_channel $candidate
                    set spot [repair_mouth_spot $block $candidate $centre_x $buffer_master \
                        [flow::dbu $mouth_depth_um] $keep_out_boxes]
                    puts "repair: slew: $net group $group lies in the [lindex $candidate 0]"
                }
            }
        }
        set in_clock_boxes 0
        # Else, where the clock nets' boxes cover the group, the buffer
        # stands at the load nearest the group's centre that lies outside the
        # macros, their pin edges and the channels; the legalizer then keeps
        # it off the clock wires' tracks as off any other wire
        if {$spot eq ""} {
            set spot_distance 1e18
            foreach member $members {
                lassign $member pin x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $spot_distance && [repair_kept_out $x $y $solid_boxes] eq ""} {
                    set spot [list $x $y]
                    set spot_distance $distance
                }
            }
            if {$spot ne ""} {
                set in_clock_boxes 1
                puts [format "repair: slew: the loads of %s group %d lie within clock nets' boxes; its buffer stands at a load %.2f um from their centre" \
                    $net $group [flow::um $spot_distance]]
            }
        }
        if {$spot eq ""} {
            flow::fail "no free spot for the buffer of $net group $group outside the keep-out areas"
        }
        set buffer_name "repair_slew_${group}_"
        insert_buffer -buffer_cell $split_buffer -load_pins [lmap member $members {lindex $member 0}] \
            -location [list [flow::um [lindex $spot 0]] [flow::um [lindex $spot 1]]] \
            -buffer_name $buffer_name -net_name "repair_slew_${group}_net"
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $members 0 0]] -filter "direction == output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        lappend new_buffers $buffer
        if {$in_clock_boxes} {
            dict set clock_box_buffers $buffer 1
        }

        # Put a mouth buffer exactly on its free spot
        if {$group_channel ne ""} {
            set inst [$block findInst $buffer]
            $inst setOrient [lindex $spot 2]
            $inst setLocation [lindex $spot 0] [lindex $spot 1]
            $inst setPlacementStatus PLACED
        }

        set slew [repair_load_slew [get_nets -of_objects $driver]]
        puts [format "repair: slew: %s drives %d loads of %s from %.2f %.2f um, %.1f ps estimated" $buffer \
            [llength $members] $net [flow::um [lindex $spot 0]] [flow::um [lindex $spot 1]] $slew]
        if {$slew > $slew_split_target * [dict get $slew_limits $net]} {
            flow::fail "$buffer is estimated above [expr {round($slew_split_target * 100)}]% of the slew limit"
        }
    }
    puts [format "repair: slew: %s now %.1f ps estimated" $net [repair_load_slew [get_nets $net]]]
}
repair_report "after the repairs (split nets estimated)"

# Legalize only the new cells
# New cells keep one site free on each side, so that the pins of the cells
# that they abut keep their access points.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "repair: [llength $locked] unchanged cells locked for legalization"
if {[llength $new_buffers] > 0} {
    set_placement_padding -instances [get_cells $new_buffers] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hold the new cells out of the keep-out areas
foreach name $new_buffers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set boxes [expr {[dict exists $clock_box_buffers $name] ? $solid_boxes : $keep_out_boxes}]
    set area [repair_kept_out $x $y $boxes]
    if {$area ne ""} {
        flow::fail "$name was legalized into the keep-out area of $area"
    }
    puts [format "repair: %s placed at %.2f %.2f um" $name [flow::um $x] [flow::um $y]]
}

# List what changed
set added {}
set resized {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lappend added "$name $master"
        dict set touched $name 1
        continue
    }
    lassign [dict get $cells_before $name] old_master old_location
    if {$old_master ne $master} {
        lappend resized "$name $old_master $master"
    }
    if {$old_location ne [$inst getLocation]} {
        lappend moved "$name $master"
        dict set touched $name 1
    }
}
set removed {}
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $state 0]"
    }
}

# Take the wires off every net whose pins changed or moved
# A swap between threshold flavours keeps the cell's outline and pins, so
# the nets of swapped cells keep their wires.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [repair_net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} {
        continue
    }
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Write the change list
set changes_file $::env(REPORTS_DIR)/repair_changes.txt
set stream [open $changes_file w]
foreach {label items} [list added $added resized $resized moved $moved removed $removed rerouted $rerouted] {
    foreach item $items {
        puts $stream "$label $item"
    }
}
close $stream
puts [format "repair: %d cells added, %d swapped or resized, %d moved, %d removed, %d nets to reroute (list in %s)" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted] $changes_file]
foreach item [concat $added $resized] {
    puts "repair: changed $item"
}
foreach name $rerouted {
    puts "repair: rerouted $name"
}

# Route the changed nets
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt

# Take the wires off every other signal net
# Rerouting only the changed nets left violations in the bank channels,
# whose tracks the old wires fill, so every signal net is routed again along
# its stored guide. Clock nets keep their wires, so that the tree's
# latencies stay those of the extraction.
set cleared 0
set clock_nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    if {$type eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        incr clock_nets
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "repair: wires taken off $cleared more signal nets, $clock_nets clock nets keep theirs"

# Detailed route settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt $route_args -verbose 1]

# Take the non-default rules off for the route
# A route of the untouched slice, read afresh, flagged 10 spacing errors
# where the clock roots' wires meet their pins and the rails. Those wires
# passed sign-off's deck, so only the rules' double spacing called them
# errors. The rules go back on before the database is written, and no net
# that carries one is rerouted here. Note that the signal nets routed in
# the meantime can pass the clock roots at normal spacing, which the deck
# accepts but the rules were meant to prevent.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        if {[$net getName] in $rerouted} {
            flow::fail "[$net getName] carries a non-default rule and would be rerouted"
        }
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "repair: non-default rules taken off [expr {[llength $rules] / 2}] nets for the route"

# The router can stop on a pin without an access point (DRT-1231). That
# net's wires are taken off, if it still has any, and the route runs again,
# four times at most.
set route_log $::env(LOG_DIR)/repair_detailed_route.log
for {set attempt 1} {1} {incr attempt} {
    puts "repair: detailed route, attempt $attempt"
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $text]
    if {$attempt >= 4 || [llength $pins] == 0} {
        flow::fail "detailed route stopped: $message"
    }
    foreach {line pin} $pins {
        set split [string last / $pin]
        set inst_name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            flow::fail "no cell for the pin $pin without access"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[lsearch -exact $rules $net] >= 0} {
            flow::fail "[$net getName] carries a non-default rule and would be rerouted for the pin $pin"
        }
        puts "repair: [$net getName] rerouted for the pin $pin without access"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}
set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log]
if {![design_is_routed] || $violations > 0 || $antenna_violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_repair-failed.odb
    flow::fail "the repair route left $violations violations (repair_route_drc.rpt) and $antenna_violations antenna violations"
}
puts "repair: detailed route clean"

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the routed result from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set repair_spef $::env(OBJECTS_DIR)/6_1_repair.spef
write_spef $repair_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $repair_spef
}
repair_report after
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
set slew_after [repair_slew_violators $::env(REPORTS_DIR)/repair_slew_after.rpt]
set worst_slew_after 0.0
dict for {pin state} $slew_after {
    set worst_slew_after [expr {max($worst_slew_after, [lindex $state 1])}]
}

# Judge setup as sign-off's func mode does, with the scan enable and test
# mode held low. Without that their paths into the clock gates' SE pins are
# timed at the core clock's period, which neither mode does (shift runs at
# 10 ns). Hold is judged without it, so the scan paths count as well.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set func_setup {}
foreach corner $::env(CORNERS) {
    dict set func_setup $corner [repair_worst max $corner]
    puts [format "repair: %s setup slack in func mode %.1f ps" $corner [dict get $func_setup $corner]]
}
report_checks -path_delay max -format end -group_path_count 5
unset_case_analysis [get_ports {scan_en test_mode}]

# Compare before and after
puts "repair: figure                 before      after (setup after in func mode)"
set missed {}
foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
        if {$check eq "setup"} {
            set after [dict get $func_setup $corner]
        } else {
            set after [repair_worst $side $corner]
        }
        puts [format "repair: %-5s %-5s slack %9.1f %10.1f ps" $corner $check [dict get $before $corner $check] $after]
        if {$after < 0} {
            lappend missed "$check at $corner"
        }
    }
}
puts [format "repair: pins over slew %9d %10d" [dict size $slew_before] [dict size $slew_after]]
puts [format "repair: worst slew over %9.1f %10.1f ps" $worst_slew_before $worst_slew_after]
if {[dict size $slew_after] > 0} {
    lappend missed "slew on [dict size $slew_after] pins"
}
if {[llength $missed] > 0} {
    flow::fail "the routed repair still misses [join $missed {, }]"
}
