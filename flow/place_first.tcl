# First global placement, for scan stitching

source [file dirname [info script]]/common.tcl
load_stage 2_5_pdn
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]

# Cells between an SRAM's read data and its registers, found forward from DOUT
proc read_path_cells {macro} {
    set found {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $found $inst]} {
                    continue
                }
                dict set found $inst 1
                if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    dict keys $found
}

# Keep each SRAM's read registers in a band along its pin edge
set core [$block getCoreArea]
foreach macro [concat [insts_of RM_IHPSG13_1P_*] [insts_of RM_IHPSG13_2P_*]] {
    set box [$macro getBBox]
    if {[pins_face $macro] eq "north"} {
        set y1 [expr {[$box yMax] + [dbu $macro_halo]}]
        set y2 [expr {$y1 + [dbu $read_band]}]
    } else {
        set y2 [expr {[$box yMin] - [dbu $macro_halo]}]
        set y1 [expr {$y2 - [dbu $read_band]}]
    }
    set y1 [expr {max($y1, [$core yMin])}]
    set y2 [expr {min($y2, [$core yMax])}]
    set name "read_[string map {. _ \\ {} [ _ ] _} [$macro getName]]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region $name]
    set cells [read_path_cells $macro]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "[$macro getName]: [llength $cells] read-path cells kept within [microns $y1]-[microns $y2] um"
}

# Keep each pitch stage's registers above the partition whose pitch the stage spans. The placer
# sees no cost in a chain of stages bunched at one end, and would leave one long wire.
proc stage_bit {name} {
    if {[regexp {stage_q\[(\d+)\]} $name -> bit]} {
        return $bit
    }
    return -1
}

set parts [insts_of rrf_partition]
if {[llength $parts] && [info exists pitch_stages]} {
    set strip_bottom 0
    foreach part $parts {
        set strip_bottom [expr {max($strip_bottom, [[$part getBBox] yMax])}]
    }
    set members [dict create]
    foreach entry $pitch_stages {
        lassign $entry pattern index first last
        set count 0
        foreach inst [$block getInsts] {
            set plain [string map {\\ {}} [$inst getName]]
            if {![string match $pattern $plain] || [$inst getGroup] ne "NULL"} {
                continue
            }
            if {$first ne "" && ([stage_bit $plain] < $first || [stage_bit $plain] > $last)} {
                continue
            }
            dict lappend members $index $inst
            incr count
        }
        puts "$pattern [expr {$first ne "" ? "bits $first-$last " : ""}]: $count registers at pitch position $index"
    }

    # One band a partition, at its middle, where its slot SRAM is not
    dict for {index insts} $members {
        set below [lindex $parts [expr {int(floor($index))}]]
        set above [lindex $parts [expr {int(ceil($index))}]]
        set centre [expr {([[$below getBBox] xMin] + [[$below getBBox] xMax] + [[$above getBBox] xMin] + [[$above getBBox] xMax]) / 4}]
        set half [dbu [expr {$pitch_band / 2}]]
        set region [odb::dbRegion_create $block pitch_[string map {. _} $index]]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {$centre - $half}] [expr {$strip_bottom + [dbu $block_halo]}] \
            [expr {$centre + $half}] [$core yMax]
        set group [odb::dbGroup_create $region pitch_[string map {. _} $index]]
        foreach inst $insts {
            $group addInst $inst
        }
    }
}

# Keep units in spans of the strip, one after the other from west to east, so that only the buses
# between units cross the strip. A gate goes with the first register that its output reaches; a
# register with the longest pattern that matches its name.
if {[llength $parts] && [info exists unit_order]} {
    set owner [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set plain [string map {\\ {}} [$inst getName]]
        set best ""
        foreach pattern $unit_order {
            if {[string match $pattern $plain] && [string length $pattern] > [string length $best]} {
                set best $pattern
            }
        }
        if {$best ne ""} {
            dict set owner [$inst getName] $best
            lappend queue $inst
        }
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set unit [dict get $owner [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set gate [$driver getInst]
                    set master [$gate getMaster]
                    if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]
                        || [$gate getGroup] ne "NULL" || [dict exists $owner [$gate getName]]} {
                        continue
                    }
                    dict set owner [$gate getName] $unit
                    lappend next $gate
                }
            }
        }
        set queue $next
    }

    # Rows free at each x: the strip's height, less a slot SRAM, its halo and its read band; none in a
# pitch band
    set strip_bottom [expr {[[[lindex $parts 0] getBBox] yMax] + [dbu $block_halo]}]
    set bands {}
    foreach region [$block getRegions] {
        if {[string match pitch_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
    set slots {}
    foreach sram [concat [insts_of RM_IHPSG13_1P_*] [insts_of RM_IHPSG13_2P_*]] {
        set box [$sram getBBox]
        lappend slots [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}] \
            [expr {[microns [$box yMin]] - $macro_halo - $read_band}]]
    }
    proc free_top {x} {
        global bands slots core
        foreach band $bands {
            if {$x >= [lindex $band 0] && $x < [lindex $band 1]} {
                return ""
            }
        }
        set top [microns [$core yMax]]
        foreach slot $slots {
            if {$x >= [lindex $slot 0] && $x < [lindex $slot 1]} {
                set top [expr {min($top, [lindex $slot 2])}]
            }
        }
        return $top
    }

    # Cell area of each unit, then spans from unit_start east, each filled to unit_density
    set x $unit_start
    set bottom [microns $strip_bottom]
    foreach pattern $unit_order {
        set area 0.0
        set members {}
        dict for {inst_name unit} $owner {
            if {$unit eq $pattern} {
                set inst [$block findInst $inst_name]
                set master [$inst getMaster]
                set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                lappend members $inst
            }
        }
        set need [expr {$area / $unit_density}]
        set boxes {}
        set open ""
        while {$need > 0} {
            set top [free_top $x]
            if {$open ne "" && $top ne [lindex $open 1]} {
                lappend boxes [list [lindex $open 0] $x [lindex $open 1]]
                set open ""
            }
            if {$top ne ""} {
                if {$open eq ""} {
                    set open [list $x $top]
                }
                set need [expr {$need - ($top - $bottom)}]
            }
            set x [expr {$x + 1.0}]
        }
        lappend boxes [list [lindex $open 0] $x [lindex $open 1]]

        set name "unit_[incr unit_count]"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box $boxes {
            lassign $box x1 x2 top
            odb::dbBox_create $region [dbu $x1] $strip_bottom [dbu $x2] [dbu $top]
        }
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
        puts "$pattern: [llength $members] cells, [format %.0f $area] um2, kept within x [lmap box $boxes {format %.0f-%.0f [lindex $box 0] [lindex $box 1]}] um"
    }
}

# Start from the registers' places in a routed layout where the settings name a seed file. Each
# register found there is held at its place while the gates spread round it, and each gate starts
# at the mean of the nets that it is on.
if {[info exists place_seed]} {
    # Read the seed: name less the cell-type suffix, centre in um
    set seeds [dict create]
    set stream [open $place_seed]
    while {[gets $stream line] >= 0} {
        if {$line ne "" && ![string match #* $line]} {
            lassign [split $line " "] name x y
            dict set seeds $name [list [dbu $x] [dbu $y]]
        }
    }
    close $stream

    # Registers to their seed places; the rest are placed by their nets
    set where [dict create]
    set held {}
    set gates {}
    set new_registers 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set key [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}]
        if {[[$inst getMaster] isSequential] && [dict exists $seeds $key]} {
            dict set where $inst [dict get $seeds $key]
            lappend held $inst
        } else {
            lappend gates $inst
            incr new_registers [[$inst getMaster] isSequential]
        }
    }
    puts "seed: [llength $held] registers at their places in $place_seed, $new_registers registers not in it"

    # Pins of placed cells and ports on each net, and the unplaced cells on it. Nets of more than 32
    # pins (resets, enables) are left out, since their mean lies far from most of their cells.
    set net_pins [dict create]
    set net_cells [dict create]
    set cell_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 32} {
            continue
        }
        set pins {}
        set cells {}
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "NONE"} {
                lappend cells $inst
            } elseif {[lindex [$iterm getAvgXY] 0]} {
                lappend pins {*}[lrange [$iterm getAvgXY] 1 2]
            }
        }
        dict set net_pins $net $pins
        dict set net_cells $net $cells
        foreach inst $cells {
            dict lappend cell_nets $inst $net
        }
    }

    # Move each gate to the mean of its nets' centres, in passes that begin with the registers alone
    for {set pass 0} {$pass < 20} {incr pass} {
        set moves {}
        foreach inst $gates {
            if {![dict exists $cell_nets $inst]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set nets 0
            foreach net [dict get $cell_nets $inst] {
                set net_x 0.0
                set net_y 0.0
                set known 0
                foreach {x y} [dict get $net_pins $net] {
                    set net_x [expr {$net_x + $x}]
                    set net_y [expr {$net_y + $y}]
                    incr known
                }
                foreach cell [dict get $net_cells $net] {
                    if {$cell ne $inst && [dict exists $where $cell]} {
                        lassign [dict get $where $cell] x y
                        set net_x [expr {$net_x + $x}]
                        set net_y [expr {$net_y + $y}]
                        incr known
                    }
                }
                if {$known} {
                    set sum_x [expr {$sum_x + $net_x / $known}]
                    set sum_y [expr {$sum_y + $net_y / $known}]
                    incr nets
                }
            }
            if {$nets} {
                lappend moves $inst [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
            }
        }
        dict for {inst place} $moves {
            dict set where $inst $place
        }
    }
    puts "seed: [expr {[dict size $where] - [llength $held]}] of [llength $gates] other cells placed by their nets"

    # Place the cells by their centres within the core
    dict for {inst place} $where {
        lassign $place x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
            [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setPlacementStatus PLACED
    }

    # Hold the registers while the gates spread. Left free here, they moved 120 um from their seed
    # places on average, the nets across slot SRAM 2 rose from 597 to 753 after placement, and
    # global routing stopped.
    foreach inst $held {
        $inst setPlacementStatus FIRM
    }
    global_placement -density $place_density -skip_initial_place -random_seed 1

    # Free the registers for the timing-driven placement that follows
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
} else {
    global_placement -density $place_density -random_seed 1
}

save_stage 3_1_place_first
