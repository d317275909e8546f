# Scan insertion procedures

# Replace each plain flop by its scan twin, keeping name and nets. The scan
# input is looped back to the flop's own output until the chains are stitched.
proc flow::swap_scan_flops {cell_map enable_net} {
    set block [flow::block]
    set swapped 0
    foreach pair $cell_map {
        lassign [split $pair :] plain scan
        foreach inst [flow::insts_of_master "${plain}_*"] {
            set suffix [string range [[$inst getMaster] getName] [string length $plain] end]
            set twin [flow::master $scan$suffix]
            set name [$inst getName]
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    dict set nets [[$iterm getMTerm] getName] $net
                }
            }
            if {![dict exists $nets QN]} {
                set net [odb::dbNet_create $block "${name}_QN"]
                dict set nets QN $net
            }

            odb::dbInst_destroy $inst
            set new [odb::dbInst_create $block $twin $name]
            dict for {pin net} $nets {
                [$new findITerm $pin] connect $net
            }
            [$new findITerm SE] connect $enable_net
            [$new findITerm SI] connect [dict get $nets QN]
            incr swapped
        }
    }
    return $swapped
}

# Order flops into chains by location: equal strips from west to east, and
# in each strip a path that snakes through bands of rows from south to north.
proc flow::order_chains {flops count band} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst [flow::um $x] [flow::um $y]]
    }
    set located [lsort -real -index 1 $located]
    set size [expr {int(ceil(double([llength $located]) / $count))}]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set bands {}
        foreach entry $strip {
            dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
        }
        set order {}
        set westward 0
        foreach key [lsort -integer [dict keys $bands]] {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {$westward} {
                set row [lreverse $row]
            }
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
            set westward [expr {!$westward}]
        }
        lappend chains $order
    }
    return $chains
}

# Connect a port to a new driver net, removing the tie cells it leaves behind
proc flow::move_output_port {bterm net} {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach inst $ties {
                    if {[string match TIE* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                if {[llength [$old getITerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
        }
    }
    $bterm connect $net
}

# Stitch each chain from its scan input port to its scan output port
proc flow::stitch_chains {chains inputs outputs report} {
    set file [open $report w]
    foreach order $chains input $inputs output $outputs {
        set previous [flow::port_net $input]
        puts $file "chain $input $output [llength $order]"
        foreach inst $order {
            set iterm [$inst findITerm SI]
            $iterm disconnect
            $iterm connect $previous
            set previous [flow::pin_net $inst QN]
            puts $file "  [$inst getName]"
        }
        flow::move_output_port [flow::bterm $output] $previous
    }
    close $file
}
