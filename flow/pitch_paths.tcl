# Pitch stages: the worst setup path out of each stage group, at the slow corner on extracted wires

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 6_final
read_spef $out/5_4_eco_func.spef
set report $out/pitch_paths.txt
set block [ord::get_db_block]

# Group the stages' registers as the placement holds them
set stream [open $report w]
puts $stream [format "%-36s %-10s %8s %9s  %-52s %s" group partition slack wire_um startpoint endpoint]
set worst ""
foreach entry $pitch_stages {
    lassign $entry pattern index first last
    set pins {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {![string match $pattern $plain] || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {$first ne "" && (![regexp {stage_q\[(\d+)\]} $plain -> bit] || $bit < $first || $bit > $last)} {
            continue
        }
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
    if {![llength $pins]} {
        error "pitch stage group $pattern matches no register"
    }
    set path_end [lindex [find_timing_paths -from [concat {*}$pins] -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "no timed path leaves pitch stage group $pattern"
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [[$path_end path] pin]]

    # Manhattan distance from start to end register, the wire the stage spans
    set start_box [[$block findInst [get_full_name [get_cells -of_objects [$path_end startpoint]]]] getBBox]
    set end_inst [$block findInst [get_full_name [get_cells -of_objects [[$path_end path] pin]]]]
    set end_box [$end_inst getBBox]
    set span [expr {abs([$start_box xMin] - [$end_box xMin]) + abs([$start_box yMin] - [$end_box yMin])}]
    set label $pattern
    if {$first ne ""} {
        append label " $first-$last"
    }
    puts $stream [format "%-36s %-10s %8.3f %9.0f  %-52s %s" $label u_part$index $slack [microns $span] $start $end]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $label $start $end]
    }
}
puts $stream "worst: [format %.3f [lindex $worst 0]] ns in [lindex $worst 1], [lindex $worst 2] to [lindex $worst 3]"
close $stream
puts "pitch stages: worst setup slack [format %.3f [lindex $worst 0]] ns, written to $report"
