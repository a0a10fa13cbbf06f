# Power grid

source [file dirname [info script]]/common.tcl
load_stage 2_4_scan
set block [ord::get_db_block]

# Supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
if {[llength [insts_of rrf_partition]]} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: Metal1 rails joined to TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$level eq "rrf_core"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $trunk_width -pitch $trunk_pitch -offset $trunk_offset \
        -spacing [expr {$trunk_pitch / 2 - $trunk_width}] -extend_to_boundary
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAMs take supply on Metal4: cross them with Metal5 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
    -voltage_domains CORE -halo 1
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 4 \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions take supply on their TopMetal1 straps, joined from the TopMetal2 straps above
if {[llength [insts_of rrf_partition]]} {
    define_pdn_grid -name partition -macro -cells rrf_partition -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# Supply taps on the north edge
if {[info exists taps]} {
    source [file dirname [info script]]/taps.tcl
}

save_stage 2_5_pdn
