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
