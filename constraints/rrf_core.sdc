# Ring-finding core constraints

# Mode: func (default) or shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "rrf_core.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 40.0 : 6.45}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TAP clock
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en at 0 in func, where every scan cell takes its functional input. In shift it
    # stays free, so that its paths to the scan cells, the clock gates and the partitions are timed.
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set hit_inputs [get_ports {hit_valid hit_data[*] hit_last}]
set hit_outputs [get_ports hit_ready]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set ring_inputs [get_ports ring_ready]
set ring_outputs [get_ports {ring_valid ring_data[*]}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_oe}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
if {![info exists ::env(SDC_FOR_VIEW)] || !$::env(SDC_FOR_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 $ahb_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_tck [at_mean_arrival tck]

# Hit stream, north centre
set_input_delay {*}$outside -max 2.6 $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 2.6 $hit_outputs
set_output_delay {*}$outside -min 0.0 $hit_outputs

# AHB-Lite slave, north
set_input_delay {*}$outside -max 3.5 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 3.5 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Ring records, south centre
set_input_delay {*}$outside -max 2.9 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 2.9 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# TAP pins at 40% of the tck period
set tap_share [expr {0.4 * $tck_period}]
set_input_delay {*}$outside_tck -max $tap_share $tap_inputs
set_input_delay {*}$outside_tck -min 0.0 $tap_inputs
set_output_delay {*}$outside_tck -max $tap_share $tap_outputs
set_output_delay {*}$outside_tck -min 0.0 $tap_outputs

# Scan pins at 40% of the shift period
if {$mode eq "shift"} {
    set scan_share [expr {0.4 * $period}]
    set_input_delay {*}$outside -max $scan_share [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$outside -max $scan_share $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max $scan_share $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
} else {
    # In func the scan pins carry nothing and have no budget: bound their wires like an asynchronous pin.
    set_max_delay 6.45 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
    # Scan inputs of the hardened partitions; a flat netlist has none
    set partition_scan_inputs [get_pins -quiet u_part*/scan_in*]
    if {[llength $partition_scan_inputs]} {
        # Bound the wires to them to three quarters of the period. The partition's timing view adds
        # the path behind the pin less the partition's clock insertion delay, about 1.3 ns at the slow
        # corner and so under a quarter of the period, so the whole path keeps within the bound above,
        # which a flat timer applies as far as the scan cell.
        set_max_delay [expr {0.75 * $period}] -ignore_clock_latency -from $scan_inputs -to $partition_scan_inputs
    }
    # The scan outputs only show the chains' last cells in func: bound their wires alike. Out of a
    # partition, its view counts the insertion delay into the path, so this level reads it tighter
    # than a flat timer does.
    set_max_delay 6.45 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}

# Asynchronous resets
# rst_n clears the reset synchronizer at once and is released in step with clk behind it: bound its wire and waive hold.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP at any time (IEEE 1149.1) and releases while tms holds it in reset.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between tck and clk
# The test-mode bit and the BIST controls enter clk through two-stage synchronizers: bound the wire to one clk period.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST done bit enters tck through a synchronizer; signatures are static before done rises.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
