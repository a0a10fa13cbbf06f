# Abstract and timing view of the placed partition, one corner a session

source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)

# Drivers stay out of the view, or the top counts them twice
set ::env(SDC_FOR_VIEW) 1
load_stage 3_3_place $corner
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -cell_name $level -library_name ${level}_$corner $out/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
