# Detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/${level}_closing.tcl
set ::clock_tree_built 1
load_stage 5_1_grt {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom top
set report $out/route_timing.txt
file delete $report

detailed_route -output_drc $out/route_drc.rpt -top_routing_layer $top -verbose 1

# Count what the router left: markers and antennas
set stream [open $out/route_drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $out/antenna_route.txt]
puts "router violations: $violations, antenna violations: $antennas"

# Save before extraction, which drops the router's patches
save_stage 5_2_route

set_via_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_route.spef
read_spef $out/5_2_route.spef
report_stage_timing $report "after detailed routing, extracted"
report_design_area

# A route with markers left is kept for a look, under another name
if {$violations || $antennas} {
    file rename -force $out/5_2_route.odb $out/5_2_route.failed.odb
    error "the route is not clean: $violations router violations, $antennas antenna violations"
}
