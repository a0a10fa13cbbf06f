# Ring-finder partition constraints

# Mode: func (default) or shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "rrf_partition.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 40.0 : 6.45}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan enable from the top
if {$mode eq "func"} {
    # Hold scan_en at 0 in func, where every scan cell takes its functional input. In shift it
    # stays free, so that its paths to the scan cells and clock gates are timed.
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en} && ![string match {scan_in*} [get_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match {scan_out*} [get_name $port]]} {
        lappend data_outputs $port
    }
}

# Drivers and loads
# Timing views are written without driving cells, so that the top does not count the driver twice.
if {![info exists ::env(SDC_FOR_VIEW)] || !$::env(SDC_FOR_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional pins, registered on both sides of the boundary.
# 35% of the period (2.26 ns in func) covers the top register's clock-to-output (about 0.5 ns
# at the slow corner) and a buffered run of up to one partition pitch (1.34 mm, about 1.5 ns)
# inside the top; the same share is left for the top register's setup on outputs.
set boundary [expr {0.35 * $period}]
set_input_delay {*}$outside -max $boundary $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $boundary $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Scan ports, unregistered at the top.
# Half the period: in shift the top's 40% at its west pins and up to 4 ns for the buffered run along
# the strip. scan_en has the same share in shift, although at the top it also passes the test-mode
# gate and a buffer tree over the whole strip; the top's sign-off times its whole path through this
# partition's view. In func the same share keeps the scan data pins timed, so that the view has their checks.
set scan_share [expr {0.5 * $period}]
set_input_delay {*}$outside -max $scan_share $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_share $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max $scan_share [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
