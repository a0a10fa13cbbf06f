# Abstract and timing view of the partition, one corner a session

source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# Drivers stay out of the view, or the top counts them twice.
# Behind the tree the clock is propagated, so the view carries the insertion delay.
set ::env(SDC_FOR_VIEW) 1
set ::clock_tree_built [string match {[456]_*} $stage]
load_stage $stage $corner
set_routing_layers -signal $routing_layers -clock $routing_layers

# Extracted wires once routed, estimates before
file mkdir $out/views
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Each corner's parasitics as the hand-off views and the sign-off's extraction corners have
    # them. With the nominal extraction the top timed paths through the partition's pins up to
    # 0.153 ns better than the hand-off views.
    read_spef $::env(VIEW_SPEF_DIR)/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}
puts "view of $stage at $corner from [expr {$routed ? {extracted} : {estimated}}] wires"
report_clock_latency -digits 3

write_timing_model -cell_name $level -library_name ${level}_$corner $out/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
