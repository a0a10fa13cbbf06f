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

# Index of the brace that closes the Liberty group whose header starts at index start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set at [string first "\{" $text $start]} {$at >= 0 && $at < $length} {incr at} {
        set char [string index $text $at]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            return $at
        }
    }
    error "no closing brace for the group at $start"
}

# Find the first group with the given header: where it starts and ends
proc liberty_group {text header} {
    set start [string first $header $text]
    if {$start < 0} {
        error "no $header in the view"
    }
    list $start [group_end $text $start]
}

# Put a pin's group from one view of the cell into another, with the table templates that it
# names, renamed so that they stand beside the other view's own
proc splice_pin {target source pin} {
    set stream [open $source]
    set from [read $stream]
    close $stream
    set stream [open $target]
    set into [read $stream]
    close $stream

    lassign [liberty_group $from "pin(\"$pin\")"] start end
    set group [string range $from $start $end]
    set templates ""
    foreach name [lsort -unique [regexp -all -inline {template_\d+} $group]] {
        lassign [liberty_group $from "lu_table_template($name)"] first last
        append templates "  [regsub "$name\\M" [string range $from $first $last] ${name}_$pin]\n"
        set group [regsub -all "$name\\M" $group ${name}_$pin]
    }

    lassign [liberty_group $into "pin(\"$pin\")"] start end
    set into "[string range $into 0 [expr {$start - 1}]]$group[string range $into [expr {$end + 1}] end]"
    set at [string first "  lu_table_template(" $into]
    set into "[string range $into 0 [expr {$at - 1}]]$templates[string range $into $at end]"
    set stream [open $target w]
    puts -nonewline $stream $into
    close $stream
    puts "view: arcs of $pin from [file tail $source]"
}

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

# Write the view in func, where scan_en is held at 0. The top reads this one view in shift too,
# and a pin held constant has no arcs: take scan_en's from a second model with the pin free.
set view $out/views/${level}_$corner.lib
set free $out/views/${level}_${corner}_scan_en.lib
write_timing_model -cell_name $level -library_name ${level}_$corner $view
unset_case_analysis [get_ports scan_en]
write_timing_model -cell_name $level -library_name ${level}_$corner $free
splice_pin $view $free scan_en
file delete $free
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
