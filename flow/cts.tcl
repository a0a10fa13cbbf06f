# Clock tree, timing and hold repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/${level}_closing.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/clock.tcl
load_stage 3_3_place {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]
set report $out/cts_timing.txt
file delete $report

# Take the SRAM clock pins off clk, each SRAM on a net of its own until the tree stands
set sram_clocks {}
foreach macro [concat [insts_of RM_IHPSG13_1P_*] [insts_of RM_IHPSG13_2P_*]] {
    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set net [odb::dbNet_create $block ${name}_clock]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lappend sram_clocks $macro $net
}

# Build the tree: leaves drive at most the fanout limit of 8
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$::env(CTS_OPTIONS)
report_cts -out_file $out/cts.txt

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hang each SRAM on the tree ahead of the registers that take its read data
set stream [open $out/sram_clocks.txt w]
foreach {macro net} $sram_clocks {
    puts $stream [hang_sram_clock $macro $net $sram_clock_lead]
}
close $stream
detailed_placement
estimate_parasitics -placement
report_stage_timing $report "after the tree"

# Setup at the slow corner, then hold at the fast one with a margin into the SRAMs
# Hold the repeater chains into the named ports while setup is repaired
set held_nets {}
if {[info exists keep_repeaters_to]} {
    foreach port [get_ports $keep_repeaters_to] {
        set net [get_nets -of_objects $port]
        while {$net ne ""} {
            lappend held_nets $net
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
            set net ""
            if {[llength $drivers] == 1} {
                set cell [get_cells -of_objects $drivers]
                if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
                }
            }
        }
    }
    puts "repeater nets held during setup repair: [llength $held_nets]"
    set_dont_touch $held_nets
}
if {[info exists held_input_nets]} {
    set_dont_touch [get_nets $held_input_nets]
}
repair_timing -setup -setup_margin $setup_margin
if {[llength $held_nets]} {
    unset_dont_touch $held_nets
}
detailed_placement
estimate_parasitics -placement
report_stage_timing $report "after setup repair"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing $report "after hold repair"
report_clock_spread $report

report_design_area
save_stage 4_1_cts
