# Global placement, design repair and a first timing repair

source [file dirname [info script]]/common.tcl
load_stage 3_2_scan_stitch
set_routing_layers -signal $routing_layers -clock $routing_layers
set report $out/place_timing.txt
file delete $report

global_placement -timing_driven -density $place_density -skip_initial_place -random_seed 1
estimate_parasitics -placement
report_stage_timing $report "after global placement"

# Put a buffer at each port, then buffer long and heavy nets, the scan enable among them
if {[info exists output_port_buffer]} {
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell $output_port_buffer
} else {
    buffer_ports
}
# Buffer by name the inputs that case analysis holds in this mode
if {[info exists held_input_ports]} {
    foreach name $held_input_ports {
        insert_buffer -buffer_cell $held_input_buffer -net [get_name [get_nets -of_objects [get_ports $name]]] \
            -buffer_name input_$name
    }
}
repair_design {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
detailed_placement
estimate_parasitics -placement
report_stage_timing $report "after design repair"

repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing $report "after timing repair"

report_design_area
save_stage 3_3_place
