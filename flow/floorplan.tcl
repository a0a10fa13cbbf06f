# Floorplan: die, rows and tracks

source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set block [ord::get_db_block]

# Measure the netlist: cells at their scan twins' size, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "rrf_partition"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [[ord::get_db] findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]]
    if {[string match sg13g2_dfrbp* [$master getName]] && $twin ne "NULL"} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the die
set row_height 3.78
set site_width 0.48
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Margins on the row and site grid
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
# Repair buffers and resizing come on top of the netlist's area
set cell_area [expr {$cell_area * $repair_growth}]
set report [open $out/floorplan.txt w]
puts $report "cell_area_um2 [format %.0f $cell_area] (scan twins, repair growth $repair_growth)"
puts $report "macro_area_um2 [format %.0f $macro_area]"
if {$level eq "rrf_partition"} {
    set core_width [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]
    if {[info exists die_height]} {
        set core_height [snap_down [expr {$die_height - 2 * $margin_y}] $row_height]
    } else {
        set core_height [snap_up [expr {($cell_area + $macro_area) / $target_utilization / $core_width}] $row_height]
    }
    set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
} else {
    set part [lindex [insts_of rrf_partition] 0]
    set part_width [microns [[$part getMaster] getWidth]]
    set part_height [microns [[$part getMaster] getHeight]]
    set parts [llength [insts_of rrf_partition]]
    set width [expr {2 * $side_margin + $parts * $part_width + ($parts - 1) * $part_channel}]
    # Cells and slot macros fill the strip, the channels and the margins at the target density.
    set free [expr {($cell_area + $macro_area) / $target_utilization}]
    set strip [expr {($free + $parts * $part_width * $part_height) / $width - $part_height - $south_margin}]
    set strip [expr {max($strip, $strip_least)}]
    set height [expr {[snap_up [expr {$south_margin + $part_height + $strip - 2 * $margin_y}] $row_height] + 2 * $margin_y}]
    set width [expr {[snap_up [expr {$width - 2 * $margin_x}] $site_width] + 2 * $margin_x}]
    set die [list 0 0 $width $height]
    set core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
    puts $report "partition_um [format %.2f $part_width] [format %.2f $part_height]"
    puts $report "strip_height_um [format %.1f $strip]"
}
puts $report "die_um [lmap v $die {format %.2f $v}]"
puts $report "core_um [lmap v $core {format %.2f $v}]"
close $report

initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_1_floorplan
