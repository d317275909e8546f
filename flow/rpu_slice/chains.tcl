# Scan chain stitching

source $::env(FLOW_LIB)/setup.tcl

# Collect the scan flops and the chain ports
set flops [flow::require [flow::insts_of_master SDFH*] "scan flops"]
set count $::env(SCAN_CHAINS)
set inputs {}
set outputs {}
for {set chain 0} {$chain < $count} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
}

# Stitch by location after the first global placement
set chains [flow::order_chains $flops $count 5.4]
flow::stitch_chains $chains $inputs $outputs $::env(REPORTS_DIR)/scan_chains.txt
puts "scan: stitched [llength $flops] flops into $count chains of at most [llength [lindex $chains 0]]"
