# rpu_top repair on the global route's wires
#
# Runs after the global route, in place of the stock repair, which visits
# every net and re-routes each one that it changes: on top-place-15 it had
# reached 12,000 of 97,526 nets after 20 minutes, and its setup repair took
# a minute for ten moves.
#
# Here each round writes the routed wires' parasitics to SPEF and reads them
# back, so that repair times every net that it leaves alone on its routed
# wires and estimates only the nets that it changes, from placement. The
# changed cells are legalized and only the changed nets are routed again,
# and the next round reads the new routes. A probe of this on top-place-15's
# global route took setup from -302.7 to -126.9 ps, and the total from
# -64,067 to -663 ps, in 97 seconds.
#
# Hold is not repaired here. On top-place-16 a second round's hold repair
# added about 3,600 buffers, and with the clock tree's cells locked the
# legalizer found no place for them (DPL-0036).

# The long nets that the layer hook marked as clock nets are signal nets again
::rpu_top_route::restore
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc grt_repair_slack {when} {
    puts "global route repair: $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
}

# A net that bears the name of a cell cannot be read back from SPEF, whose
# reader takes the net's inner nodes (NET:1) for pins of that cell: the clock
# tree's padding buffers and their nets share names (clock_pad1234), and
# their parasitics were lost on top-place-16. Those nets are renamed.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "global route repair: $renamed nets renamed apart from their cells"

for {set round 1} {$round <= $::env(TOP_GRT_REPAIR_ROUNDS)} {incr round} {
    set spef $::env(OBJECTS_DIR)/grt_repair_$round.spef
    estimate_parasitics -global_routing -spef_file $spef
    grt_repair_slack "round $round, before"
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }

    global_route -start_incremental
    # Slew and capacitance first: on top-route-2, with setup repair alone,
    # 5,352 pins broke the 320 ps slew limit at SS, most on the merges' long
    # wires (top-signoff-3)
    repair_design_helper
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    # The clock tree's cells stay where they are while the new cells are
    # legalized, or the clock nets would be routed again and the tree's
    # skew would move under the hold repair.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
                break
            }
        }
    }
    puts "global route repair: [llength $locked] clock tree cells locked for legalization"
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    ::rpu_top_route::promote
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
    ::rpu_top_route::restore
}

estimate_parasitics -global_routing
grt_repair_slack "after"
report_checks -path_delay max -group_path_count 5 -format end
write_guides $::env(RESULTS_DIR)/route.guide
