# Timing of the hand-off views in a session of their own

# Read the cells, SRAMs and partition of the corner, then the top's netlist, parasitics and constraints
foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
}
read_verilog $::env(TRIAL_NETLIST)
link_design $::env(TRIAL_TOP)
read_spef $::env(TRIAL_SPEF)
read_sdc $::env(TRIAL_SDC)
report_parasitic_annotation

# Write the worst path to each endpoint, early and late
set stream [open $::env(TRIAL_OUT) w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        puts $stream [join [list $side [format %.6f [sta::time_sta_ui [$end slack]]] \
            [get_full_name [$end pin]] [get_full_name [$start pin]]] \t]
    }
}
close $stream
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "trial: wrote $::env(TRIAL_OUT)"
