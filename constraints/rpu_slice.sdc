# rpu_slice constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "rpu_slice.sdc: unknown mode '$mode', expected func or shift"
}

# Find ports, and stop on a pattern that matches nothing
proc slice_ports {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports -quiet $pattern]
        if {[llength $matched] == 0} {
            error "rpu_slice.sdc: no port matches '$pattern'"
        }
        lappend found {*}$matched
    }
    return $found
}

proc slice_lib_cells {pattern} {
    set found [get_lib_cells -quiet $pattern]
    if {[llength $found] == 0} {
        error "rpu_slice.sdc: no library cell matches '$pattern'"
    }
    return $found
}

# Clock
set period 937.5
if {$mode eq "shift"} {
    set period 10000.0
}
create_clock -name core_clk -period $period [slice_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The fakeram views are typical only, so their delays carry 10% either way.
foreach macro {fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [slice_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [slice_lib_cells */$macro]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode holds the scan enable and the test mode low.
    set_case_analysis 0 [slice_ports scan_en test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds the scan enable and the test mode high.
    set_case_analysis 1 [slice_ports scan_en test_mode]
}

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {[info exists ::env(SDC_TIMING_MODEL)] && $::env(SDC_TIMING_MODEL) eq "1"} {
    # Leave the clock port undriven for the timing views, because the top's tree drives it.
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 $outputs

# Port budgets
# The spine register of every link stands beside the slice, so each side
# of the boundary gets 40% of the cycle.
set budget [expr {0.40 * $period}]
if {$mode eq "shift"} {
    set budget [expr {0.25 * $period}]
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# The reset and the column and credit handshakes reach the root clock gate's
# enable or fan out across the slice. Their spine registers stand at the
# slice's edge, so they get 250 ps outside in func and leave the rest inside.
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 250 [slice_ports rst_n col_valid fl_credit]
}
