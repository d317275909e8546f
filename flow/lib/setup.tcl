# Flow library setup

foreach part {common scan spares} {
    source [file join $::env(FLOW_LIB) $part.tcl]
}

if {![info exists ::env(REPORTS_DIR)]} {
    flow::fail "REPORTS_DIR is not set, so the flow library runs only inside a flow step"
}
file mkdir $::env(REPORTS_DIR)
