# Repairs on the extracted routes, in the mode that the stage names

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/${level}_closing.tcl
set ::clock_tree_built 1
if {![info exists eco_mode]} {
    set eco_mode func
}
set stages {shift {5_2_route 5_3_eco_shift} func {5_3_eco_shift 5_4_eco_func}}
lassign [dict get $stages $eco_mode] from to
set ::constraint_mode $eco_mode
load_stage $from {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom top
set block [ord::get_db_block]
set report $out/${to}_timing.txt
file delete $report

# Pins of every signal net, to find the nets that the repairs touch
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getAvgXY]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Levels without repairs keep their route
if {![info exists eco_hold_margin]} {
    puts "no repairs on the extracted routes at this level"
    save_stage $to
} else {

    # Time the extracted routes
    set_via_resistance
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${to}_before.spef
    read_spef $out/${to}_before.spef
    report_stage_timing $report "$eco_mode, extracted, before the repairs"

    # Repair and route again in rounds, until the extracted routes meet setup and hold. A net that
    # a repair touches is routed anew, and its new route can take a path longer than before.
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        # Repair slew and load that the router's estimates missed, hold, setup where the hold buffers
        # took it, and the hold buffers' loads. The sign-off's slow corner reads 12% more capacitance
        # than this extraction, and adds 5% OCV, so the margins stay wide.
        set before [net_pins]
        global_route -start_incremental
        repair_design -slew_margin [lindex $repair_margins 0] -cap_margin [lindex $repair_margins 1]
        repair_timing -hold -hold_margin $eco_hold_margin
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_design -slew_margin [lindex $repair_margins 0] -cap_margin [lindex $repair_margins 1]
        detailed_placement
        check_placement

        # Route again every net whose pins the repairs moved or changed
        set after [net_pins]
        set touched 0
        dict for {name pins} $after {
            if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
                set net [$block findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                incr touched
            }
        }
        puts "round $round: nets routed again after the repairs: $touched"
        global_route -end_incremental
        detailed_route -output_drc $out/${to}_drc.rpt -top_routing_layer $top -verbose 1

        # Count what the router left
        set stream [open $out/${to}_drc.rpt]
        set violations [regexp -all {violation type:} [read $stream]]
        close $stream
        set antennas [check_antennas -report_file $out/${to}_antenna.txt]
        puts "router violations: $violations, antenna violations: $antennas"
        save_stage $to

        set_via_resistance
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/$to.spef
        read_spef $out/$to.spef
        report_stage_timing $report "$eco_mode, extracted, after repair round $round"
        if {$violations || $antennas} {
            break
        }
        if {[worst_slack -max -scene slow] >= 0.0 && [worst_slack -min -scene fast] >= 0.0} {
            break
        }
    }
    if {$violations || $antennas} {
        file rename -force $out/$to.odb $out/$to.failed.odb
        error "the repaired route is not clean: $violations router violations, $antennas antenna violations"
    }
}
