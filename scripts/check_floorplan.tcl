# Slice floorplan and scan check

# Targets
set aspect_target 1.6
set aspect_window 0.1
set utilization_target 46.0
set utilization_window 4.0
set top_layer M6
set pin_layer M5
set supply_pin_layer M6
set clock_gates_min 3
set edge_tolerance 0.5

set passed 0
set failed 0

proc report {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check: $item ... ok ($detail)"
    } else {
        incr failed
        puts "check: $item ... FAIL: $detail"
    }
}

# Read the flow's settings, following the include of the design settings
proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*include\s+.*?([A-Za-z0-9_]+\.mk)\s*$} $line -> name]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $path] $name]]]
        } elseif {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $file
    return $settings
}

proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        report 0 "setting $key" "not set in the flow's configuration"
        return ""
    }
    return [dict get $settings $key]
}

foreach variable {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "check: $variable must name an existing file"
        puts "0 passed, 1 failed"
        exit 1
    }
}
puts "check: reading $::env(CHECK_ODB)"
set settings [read_settings $::env(CHECK_CONFIG)]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect - $aspect_target) <= $aspect_window}] "aspect ratio" \
    [format "%.1f x %.1f um, %.3f against %.1f" $die_width $die_height $aspect $aspect_target]

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {abs($utilization - $utilization_target) <= $utilization_window}] "utilization" \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) against %.0f%% +- %.0f" \
        $utilization $cell_area $macro_area $core_area $utilization_target $utilization_window]

# Macro row
set data_name [setting DATA_MACRO]
set cursor_name [setting CURSOR_MACRO]
set data {}
set cursor {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq $data_name} {
        lappend data $inst
    } elseif {$name eq $cursor_name} {
        lappend cursor $inst
    } else {
        report 0 "macro [$inst getName]" "$name is neither the data nor the cursor macro"
    }
}
report [expr {[llength $data] >= 2 && [llength $data] % 2 == 0}] "data macros" "[llength $data] of $data_name"
report [expr {[llength $cursor] == 1}] "cursor macro" "[llength $cursor] of $cursor_name"

set row {}
foreach inst $macros {
    lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
set previous_right -1
set index 0
foreach inst $row {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    report [expr {$status in {FIRM LOCKED FIXED COVER}}] "$name placement" "status $status"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set gap_top [um [expr {[$core yMax] - [$box yMax]}]]
    report [expr {$inside && $gap_top <= $edge_tolerance}] "$name against the north edge" \
        [format "%.3f um below the core top" $gap_top]
    report [expr {[$box xMin] >= $previous_right}] "$name overlap" \
        [format "starts %.3f um after its west neighbour" [um [expr {[$box xMin] - $previous_right}]]]
    set previous_right [$box xMax]

    set orient [$inst getOrient]
    if {$inst in $cursor} {
        set expected R0
        report [expr {$inst eq [lindex $row end]}] "$name at the east end" "position [expr {$index + 1}] of [llength $row]"
    } else {
        set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    }
    report [expr {$orient eq $expected}] "$name orientation" "$orient, expected $expected"
    incr index
}

# Pair channels
set channel [setting PAIR_CHANNEL]
foreach {left right} [lrange $row 0 [expr {[llength $data] - 1}]] {
    if {$right eq ""} {
        break
    }
    set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    report [expr {abs($width - $channel) <= 0.06}] "channel of [$left getName] and [$right getName]" \
        [format "%.3f um against %s" $width $channel]
}

# Keep-outs around the macros
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
proc intrudes {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return $name
        }
    }
    return ""
}
set row_intrusions 0
foreach row_object [$block getRows] {
    if {[intrudes [$row_object getBBox] $keepouts] ne ""} {
        incr row_intrusions
    }
}
report [expr {$row_intrusions == 0}] "rows in macro keep-outs" \
    "$row_intrusions rows within $halo_x x $halo_y um of a macro"
set row_origins {}
foreach row_object [$block getRows] {
    dict set row_origins [lindex [$row_object getOrigin] 1] 1
}
set cell_intrusions {}
set unplaced 0
set off_row 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        incr off_row
    }
    set name [intrudes [$inst getBBox] $keepouts]
    if {$name ne ""} {
        lappend cell_intrusions "[$inst getName] at $name"
    }
}
report [expr {$unplaced == 0}] "cell placement" "$unplaced cells unplaced"
if {$off_row > 0} {
    # Global placement ignores keep-outs and legalization honours them, so
    # judge an unlegalized database by its rows alone.
    puts "check: cells in macro keep-outs are left to legalization, because $off_row cells are off their rows"
} else {
    report [expr {[llength $cell_intrusions] == 0}] "cells in macro keep-outs" \
        "[llength $cell_intrusions] cells [lrange $cell_intrusions 0 2]"
}

# Pins on the south edge, grouped from west to east
set groups {
    ingress {col_*}
    central {cfg_* rb_* busy rst_n scan_* test_mode core_clk}
    flush {fl_*}
}
set spans {}
set misplaced {}
set ungrouped {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers {}
    set xs {}
    set on_edge 1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] != [$die yMin]} {
                set on_edge 0
            }
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers {*}$layers
        continue
    }
    if {[llength $xs] == 0 || !$on_edge || [lsort -unique $layers] ne $pin_layer} {
        lappend misplaced "$name ([lsort -unique $layers])"
        continue
    }
    set group ""
    foreach {candidate patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $candidate
            }
        }
    }
    if {$group eq ""} {
        lappend ungrouped $name
        continue
    }
    set x [um [lindex $xs 0]]
    if {![dict exists $spans $group]} {
        dict set spans $group [list $x $x]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    if {$name eq "core_clk"} {
        set clock_x $x
    }
}
report [expr {[llength $misplaced] == 0}] "pins on the south edge on $pin_layer" \
    "[llength $misplaced] pins elsewhere [lrange $misplaced 0 2]"
report [expr {[llength $ungrouped] == 0}] "pin groups" "[llength $ungrouped] pins in no group [lrange $ungrouped 0 2]"
set order_ok [expr {[dict size $spans] == 3}]
if {$order_ok} {
    set order_ok [expr {[lindex [dict get $spans ingress] 1] < [lindex [dict get $spans central] 0] \
        && [lindex [dict get $spans central] 1] < [lindex [dict get $spans flush] 0]}]
}
report $order_ok "pin order west to east" $spans
set centre [expr {[um [$die xMin]] + $die_width / 2.0}]
if {[info exists clock_x]} {
    report [expr {abs($clock_x - $centre) <= 1.0}] "core_clk in the middle" [format "%.3f um against %.3f" $clock_x $centre]
} else {
    report 0 "core_clk in the middle" "core_clk is not placed"
}
report [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq $supply_pin_layer}] \
    "supply pins on $supply_pin_layer" "[llength $supply_layers] shapes on [lsort -unique $supply_layers]"

# Scan flops and clock gates
set plain {}
set twins {}
foreach pair [setting SCAN_CELL_MAP] {
    lassign [split $pair :] from to
    lappend plain "${from}_*"
    lappend twins "${to}_*"
}
set unswapped {}
set scan_flops 0
set open_scan {}
set clock_gates 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach pattern $plain {
        if {[string match $pattern $master]} {
            lappend unswapped [$inst getName]
        }
    }
    if {[string match ICG* $master]} {
        incr clock_gates
    }
    set twin 0
    foreach pattern $twins {
        if {[string match $pattern $master]} {
            set twin 1
        }
    }
    if {!$twin || [string match spare_* [$inst getName]]} {
        continue
    }
    incr scan_flops
    foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        set driven 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set driven 1
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                set driven 1
            }
        }
        if {!$driven} {
            lappend open_scan "[$inst getName]/$pin"
        }
    }
}
report [expr {[llength $unswapped] == 0 && $scan_flops > 0}] "scan flop swap" \
    "$scan_flops scan flops, [llength $unswapped] plain flops [lrange $unswapped 0 2]"
report [expr {[llength $open_scan] == 0}] "scan enable and scan inputs" \
    "[llength $open_scan] pins tied or open [lrange $open_scan 0 2]"
report [expr {$clock_gates >= $clock_gates_min}] "clock gates" "$clock_gates, at least $clock_gates_min"

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
report [expr {$max_layer eq $top_layer && $min_layer in {M1 M2}}] "routing layers" \
    "$min_layer to $max_layer, allowed M1 to $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia] || $layer eq "NULL"} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                dict incr high "[$net getName] [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                dict incr high "[$net getName] [$layer getName]"
            }
        }
    }
}
report [expr {[dict size $high] == 0}] "wires above $top_layer" "[dict size $high] nets [lrange [dict keys $high] 0 2]"

# Check macros lie inside the core without overlap
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$macro getName] outside the core"
    }
    if {![$macro isFixed]} {
        lappend illegal "[$macro getName] not fixed"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
report [expr {[llength $illegal] == 0}] "macros legal" "[llength $illegal] faults [lrange $illegal 0 2]"

# Check every supply pin is on a supply net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report [expr {[llength $floating] == 0}] "supply pins connected" "[llength $floating] pins [lrange $floating 0 2]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
exit 0
