# Synthesis with gatesyn

# Settings from tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set files $::env(SYNTH_FILES)
set sdc $::env(SYNTH_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: cells first for the units, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells left to the layout: scan twins, latches, the enable-less clock gate and probes
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_IOPad*}

# Registers as written, for the equivalence check and the scan plan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes $::env(SYNTH_BLACKBOX)
set options {}
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$files

# Constraints in the main mode
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT)

# Results
write_netlist $out/$top.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt

# Cell counts, with and without buffers and inverters
set cells 0
set buffers 0
set inverters 0
set registers 0
set macros 0
set area 0.0
set buffer_area 0.0
foreach cell [get_cells *] {
    incr cells
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    }
}
set registers [llength [all_registers -cells -edge_triggered]]
set stream [open $out/synth_counts.txt w]
puts $stream "design $top"
puts $stream "cells $cells"
puts $stream "cells_without_buffers [expr {$cells - $buffers}]"
puts $stream "buffers $buffers"
puts $stream "inverters $inverters"
puts $stream "registers $registers"
puts $stream "macros $macros"
puts $stream [format "area_um2 %.1f" $area]
puts $stream [format "area_without_buffers_um2 %.1f" [expr {$area - $buffer_area}]]
close $stream
puts [read [set stream [open $out/synth_counts.txt]]]
close $stream
