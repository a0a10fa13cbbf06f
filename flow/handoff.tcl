# Hand-off views of a level, one corner and one mode a session

source [file dirname [info script]]/common.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_OUT)
file mkdir $handoff

# Drivers stay out of the timing views, or the integrator counts them twice.
# The clock is propagated, so the views carry the insertion delay.
set ::env(SDC_FOR_VIEW) 1
set ::constraint_mode $mode
set ::clock_tree_built 1
load_stage 6_final $corner

# Parasitics of the corner, extracted from the final DEF
read_spef $handoff/${level}_$corner.spef

# Insertion delay of each clock, into the log
report_clock_latency -digits 3

# Timing model of the corner and mode
set suffix [expr {$mode eq "func" ? $corner : "shift_$corner"}]
write_timing_model -cell_name $level -library_name ${level}_$suffix $handoff/${level}_$suffix.lib
puts "handoff: wrote $handoff/${level}_$suffix.lib"

# Netlists and abstract once, from the slow func session
if {$corner eq "slow" && $mode eq "func"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/$level.v
    write_verilog -include_pwr_gnd $handoff/${level}_pg.v
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    puts "handoff: wrote $handoff/$level.v, ${level}_pg.v and $level.lef"
}
