# Common flow procedures

namespace eval flow {}

proc flow::fail {message} {
    puts "FLOW ERROR: $message"
    error $message
}

proc flow::block {} {
    return [ord::get_db_block]
}

# Convert between microns and database units
proc flow::dbu {microns} {
    return [expr {round($microns * [[flow::block] getDbUnitsPerMicron])}]
}

proc flow::um {dbu} {
    return [expr {double($dbu) / [[flow::block] getDbUnitsPerMicron]}]
}

# Round to a grid that starts at origin
proc flow::snap {value pitch {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc flow::snap_up {value pitch {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc flow::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        flow::fail "library cell $name is not loaded"
    }
    return $master
}

# Find instances by master or by name
proc flow::insts_of_master {args} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        set name [[$inst getMaster] getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc flow::insts_named {args} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc flow::require {items what} {
    if {[llength $items] == 0} {
        flow::fail "found no $what"
    }
    return $items
}

# Sort instances by name, with bus and generate indices in numeric order
proc flow::by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Ports and their nets
proc flow::bterm {name} {
    set bterm [[flow::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        flow::fail "port $name does not exist"
    }
    return $bterm
}

proc flow::port_net {name} {
    set bterm [flow::bterm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [flow::block] $name]
        $bterm connect $net
    }
    return $net
}

proc flow::ports_matching {pattern} {
    set found {}
    foreach bterm [[flow::block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# Net on a pin of an instance, created when the pin is open
proc flow::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow::fail "[[$inst getMaster] getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [flow::block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Centre of the placed instances, in microns
proc flow::centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $insts {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        flow::fail "none of the [llength $insts] instances is placed"
    }
    return [list [flow::um [expr {$sum_x / $count}]] [flow::um [expr {$sum_y / $count}]]]
}
