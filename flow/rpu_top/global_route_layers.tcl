# rpu_top layers of the global route
#
# The router fills the lowest layers first, so it put most of the spine's
# long links, the W data and the flush beats into the line buffers, on M2
# (46 ohm/um against 20 on M4 and 12 on M6): on top-place-15's global route
# setup read -276.9 ps against -30.4 ps on estimated wires. Every signal
# net whose pins span at least TOP_LONG_NET_UM is therefore routed in the
# clock's layer range, M4 to M7, by marking it as a clock net for the global
# route alone. The stage's repair hook marks it a signal net again before
# anything else reads it, and the detailed route follows the guides.

source $::env(TOP_FLOW)/route.tcl

# M2 also carries the cells' pin access, which the global route does not
# count: on top-route-3 it held 21.9% of the global route's wire but 41% of
# the detailed route's violations (shorts, end-of-line keep-outs and
# spacing), so half of its tracks are kept from the global route. This is
# set here, before the global route alone: set in route.tcl, which the global
# placer's routability mode reads too, it inflated the cells by 54% and the
# placer diverged in the line buffer fence lines_1_3 (GPL-0305).
set_global_routing_layer_adjustment M2 0.50

# Of the horizontal layers above it, M4 took 26% of the first detailed
# pass's violations on top-route-4 and M6 3%, and in the line buffers'
# band the global route had filled M4 to 85 to 100% of the tracks that it
# may use, against 60 to 85% on M6. A third of M4's tracks are kept from
# the global route, and only a sixth of M6's, so that the long nets move up.
# On top-route-4's placement this took M4's demand from 2.37 to 2.06 million
# track units and M6's from 1.29 to 1.57 million, with no overflow, and the
# wire grew by 1.2%; some nets of 50 to 100 um went down to M2 instead, and
# a chained lane pick of the W data took 25 ps longer there (top-route-6a).
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M6 0.15

namespace eval ::rpu_top_route {
    variable promoted {}
}

# Mark every long signal net, and remember it
proc ::rpu_top_route::promote {} {
    variable promoted
    set block [ord::get_db_block]
    set limit [expr {$::env(TOP_LONG_NET_UM) * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span >= $limit} {
            $net setSigType CLOCK
            lappend promoted [$net getName]
            incr count
        }
    }
    puts "global route layers: $count signal nets of $::env(TOP_LONG_NET_UM) um or more routed on the clock's layers"
}

# Mark the remembered nets as signal nets again
proc ::rpu_top_route::restore {} {
    variable promoted
    set block [ord::get_db_block]
    foreach name $promoted {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setSigType SIGNAL
        }
    }
    puts "global route layers: [llength $promoted] nets marked as signal nets again"
    set promoted {}
}

::rpu_top_route::promote
