# Repairs on the routes with each corner's extracted parasitics

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/${level}_closing.tcl
set ::clock_tree_built 1
set ::constraint_mode func
load_stage 5_4_eco_func {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom top
set block [ord::get_db_block]
set report $out/5_5_eco_extracted_timing.txt
file delete $report

# Margins in hand below which this stage repairs
set extracted_setup_margin 0.05
set extracted_hold_margin 0.02

# Time the routes as the hand-off and the sign-off extract them. The layout's own extraction
# gives the long wires along the strip far less resistance: a path from the functional reset into
# the multiplier read +0.29 ns there and -0.03 ns with these parasitics.
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_corners/${level}_$corner.spef
}
report_stage_timing $report "func, corner extraction, before the repairs"
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
puts [format "corner extraction: setup %.3f ns at slow, hold %.3f ns at fast" $setup $hold]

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

# Repair only what these parasitics miss, and route only the nets that the repair touched
if {$setup >= $extracted_setup_margin && $hold >= $extracted_hold_margin} {
    puts "no repairs: setup and hold are met with the margins in hand"
} else {
    set before [net_pins]
    global_route -start_incremental
    repair_timing -setup -setup_margin $extracted_setup_margin
    repair_timing -hold -hold_margin $extracted_hold_margin
    detailed_placement
    check_placement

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
    puts "nets routed again after the repairs: $touched"
    global_route -end_incremental
    detailed_route -output_drc $out/5_5_eco_extracted_drc.rpt -top_routing_layer $top -verbose 1

    # Count what the router left
    set stream [open $out/5_5_eco_extracted_drc.rpt]
    set violations [regexp -all {violation type:} [read $stream]]
    close $stream
    set antennas [check_antennas -report_file $out/5_5_eco_extracted_antenna.txt]
    puts "router violations: $violations, antenna violations: $antennas"
    report_stage_timing $report "func, corner extraction of the old routes, after the repairs"
    if {$violations || $antennas} {
        save_stage 5_5_eco_extracted.failed
        error "the repaired route is not clean: $violations router violations, $antennas antenna violations"
    }
}
save_stage 5_5_eco_extracted
