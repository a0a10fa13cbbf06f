# Floorplan and scan check of a placed level

source flow/common.tcl
source flow/scan.tcl
load_stage 3_3_place
set block [ord::get_db_block]
set misses 0
set listed 0

# Read the open items of the pending list, by key
set pending {}
set stream [open signoff/pending]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key text]} {
        dict set pending $key $text
    }
}
close $stream

# Print a verdict. A miss given an item whose LEVEL.ITEM key is on the pending list is printed as
# listed and does not fail.
proc verdict {ok what {detail ""} {item ""}} {
    global misses listed pending level
    if {$ok} {
        puts "ok    $what $detail"
        return
    }
    if {$item ne "" && [dict exists $pending $level.$item]} {
        puts "listed $what $detail"
        puts "      $level.$item: [dict get $pending $level.$item]"
        incr listed
        return
    }
    puts "MISS  $what $detail"
    incr misses
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set srams [concat [insts_of RM_IHPSG13_1P_*] [insts_of RM_IHPSG13_2P_*]]
set parts [insts_of rrf_partition]
puts "checking $level: die [format %.1f $die_width] x [format %.1f $die_height] um, [llength $srams] SRAMs, [llength $parts] partitions"

# Routing layers: the partition up to Metal5, the top up to TopMetal1 with TopMetal2 for power only
set top_signal [expr {$level eq "rrf_partition" ? "Metal5" : "TopMetal1"}]
set top_supply [expr {$level eq "rrf_partition" ? "TopMetal1" : "TopMetal2"}]
lassign [split $routing_layers -] low high
verdict [expr {$high eq $top_signal}] "signal routing layers" "$routing_layers, limit $top_signal"
set levels {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set levels [$layer getName] [$layer getRoutingLevel]
    }
}
set highest_pin ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$highest_pin eq "" || [dict get $levels $name] > [dict get $levels $highest_pin]} {
                set highest_pin $name
            }
        }
    }
}
verdict [expr {[dict get $levels $highest_pin] <= [dict get $levels $top_signal]}] "signal pins below the limit" "highest $highest_pin"
set supply_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set highest_supply [lindex [lsort -command {apply {{a b} {upvar levels levels; expr {[dict get $levels $a] - [dict get $levels $b]}}}} [dict keys $supply_layers]] end]
verdict [expr {$highest_supply eq $top_supply}] "supply grid top layer" "$highest_supply, planned $top_supply"
if {$level eq "rrf_core"} {
    set signal_on_top2 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr signal_on_top2
                }
            }
        }
    }
    verdict [expr {$signal_on_top2 == 0}] "TopMetal2 carries power only" "$signal_on_top2 signal shapes"
}

# Supply pins: the partition's TopMetal1 straps, about 100 um a rail; the top's five taps a net on the north edge
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set pins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
    if {$level eq "rrf_partition"} {
        set strap 0.0
        set layer_ok 1
        set spans {}
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    set layer_ok 0
                }
                if {[$box getDY] >= 0.9 * [$die dy]} {
                    set strap [expr {$strap + [microns [$box getDX]]}]
                }
            }
        }
        verdict [expr {$layer_ok && $strap >= 90.0}] "$name pins are full-height TopMetal1 straps, about 100 um" [format "%.0f um" $strap]
    } else {
        set shares {}
        foreach pin $pins {
            set box [lindex [$pin getBoxes] 0]
            if {[$box yMax] >= [$die yMax] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend shares [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
            }
        }
        set shares [lsort -real $shares]
        set ok [expr {[llength $shares] == 5}]
        foreach share $shares planned {0.1 0.3 0.5 0.7 0.9} {
            if {$share eq "" || abs($share - $planned) > 0.02} {
                set ok 0
            }
        }
        verdict $ok "$name taps on TopMetal2 at the north edge near 1/10 to 9/10" [lmap share $shares {format %.3f $share}]
    }
}

# Outline: the top is a strip of about 4.5 to 1
if {$level eq "rrf_core"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {abs($aspect - 4.5) <= 0.1}] "strip of 4.4 to 4.6 to 1" [format "%.2f to 1 (%.2f by %.2f um)" $aspect [microns [$die dx]] [microns [$die dy]]] aspect
}

# Utilization: cells and SRAMs over the core that the partitions leave
set cell_area 0.0
set sram_area 0.0
set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "rrf_partition"} {
        set free [expr {$free - $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free}]
verdict [expr {abs($utilization - 62.0) <= 5.0}] "utilization near 62%" [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2)" $utilization $cell_area $sram_area] utilization

# Partitions: side by side, channels of at most 30 um, margins of about 15 um
if {[llength $parts]} {
    set boxes [lsort -real -index 0 [lmap part $parts {box_um [$part getBBox]}]]
    set names [lmap part $parts {$part getName}]
    verdict [expr {$names eq [lsort $names] && [llength $parts] == 4}] "partitions west to east" $names
    set ordered 1
    foreach part $parts box $boxes {
        if {[box_um [$part getBBox]] ne $box} {
            set ordered 0
        }
    }
    verdict $ordered "partition order by name from the west"
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 2]}]
        verdict [expr {$gap > 0 && $gap <= 30.0}] "channel [expr {$index - 1}]-$index at most 30 um" [format "%.2f um" $gap]
    }
    set west [lindex $boxes 0 0]
    set east [expr {$die_width - [lindex $boxes end 2]}]
    set south [lindex $boxes 0 1]
    verdict [expr {abs($west - 15) <= 5 && abs($east - 15) <= 5 && abs($south - 15) <= 5}] "margins about 15 um" \
        [format "west %.1f east %.1f south %.1f" $west $east $south]
}

# SRAMs: pins facing the logic, rows with channels of 40 um, keep-outs free of cells
set halo_required 10.0
foreach sram $srams {
    set faces [pins_face $sram]
    set wanted [expr {$level eq "rrf_partition" ? "north" : "south"}]
    verdict [expr {$faces eq $wanted}] "[$sram getName] pins face $wanted" "[$sram getOrient], pins on its $faces edge"
}
if {$level eq "rrf_partition"} {
    set south_row [lmap sram $srams {expr {[microns [[$sram getBBox] yMin]] - [microns [$core yMin]]}}]
    verdict [expr {[tcl::mathfunc::min {*}$south_row] < 1.0}] "SRAM rows start at the south edge"
    set narrowest 1e9
    foreach a $srams {
        foreach b $srams {
            lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
            lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
            if {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
                set narrowest [expr {min($narrowest, $by1 - $ay2)}]
            }
        }
    }
    verdict [expr {$narrowest >= 40.0}] "channels between SRAM rows at least 40 um" [format "%.2f um" $narrowest]
    set rows [lsort -unique -real [lmap sram $srams {microns [[$sram getBBox] yMin]}]]
    verdict [expr {[llength $srams] == 3 * [llength $rows] && [llength $rows] == 2}] "two rows of three SRAMs" \
        "[llength $srams] in [llength $rows] rows"
} else {
    foreach sram $srams part $parts {
        lassign [box_um [$sram getBBox]] sx1 sy1 sx2 sy2
        lassign [box_um [$part getBBox]] px1 py1 px2 py2
        set centre [expr {($sx1 + $sx2) / 2}]
        verdict [expr {$centre > $px1 && $centre < $px2 && $sy1 >= $py2}] "[$sram getName] above [$part getName]"
    }
}
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach sram $srams {
        set box [$sram getBBox]
        set halo [dbu [expr {$halo_required - 0.01}]]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
                && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr inside
        }
    }
}
verdict [expr {$macro_halo >= $halo_required && $inside == 0}] "SRAM keep-outs of $halo_required um" "halo $macro_halo um, $inside cells inside"

# Pins on the planned sides
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] >= [$die yMax]} {
        return [list north [expr {$x / [$die dx]}] $layer]
    } elseif {[$box yMin] <= [$die yMin]} {
        return [list south [expr {$x / [$die dx]}] $layer]
    } elseif {[$box xMin] <= [$die xMin]} {
        return [list west [expr {$y / [$die dy]}] $layer]
    }
    return [list east [expr {$y / [$die dy]}] $layer]
}
if {$level eq "rrf_partition"} {
    set plan {{* north 0 1 {Metal2 Metal4}}}
} else {
    set plan {
        {hit_* north 0.35 0.65 {}}
        {ahb_* north 0.5 1 {}}
        {clk north 0 1 {}}
        {rst_n north 0 1 {}}
        {ring_* south 0.4 0.6 {}}
        {t* west 0 1 {}}
        {scan_* west 0 1 {}}
    }
}
foreach rule $plan {
    lassign $rule pattern side from to layers
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        lassign [pin_side $bterm] at share layer
        if {$at ne $side || $share < $from || $share > $to || ([llength $layers] && $layer ni $layers)} {
            lappend wrong "[$bterm getName] ($at [format %.2f $share] $layer)"
        }
    }
    set where "$side edge [format %.2f $from]-[format %.2f $to]"
    if {[llength $layers]} {
        append where " on [join $layers {, }]"
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] "pins $pattern on the $where" "$count pins [lrange $wrong 0 4]"
}

# Scan chains: count, balance, ends, and an enable that no register drives
set enable [scan_enable_net]
lassign [source_of $enable] root net
set root_kind [expr {$root eq "NULL" ? "port" : [[[$root getInst] getMaster] getName]}]
verdict [expr {$root eq "NULL" || ![is_register [$root getInst]]}] "no register drives the scan enable" "root $root_kind"
set scan_total 0
set stray 0
foreach inst [insts_of sg13g2_sdf*] {
    incr scan_total
    if {[inversions_from [[$inst findITerm SCE] getNet] $enable] != 0} {
        incr stray
    }
}
verdict [expr {$stray == 0}] "every scan cell on the buffered scan enable, same polarity" "$scan_total cells, $stray elsewhere"

# The scan cell whose SCD a net reaches, through buffers and inverters
proc next_scan_cell {net} {
    set front [list $net]
    while {[llength $front]} {
        set more {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend more [$out getNet]
                        }
                    }
                }
            }
        }
        set front $more
    }
    return ""
}

set lengths {}
set ends_ok 1
set seen 0
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set length 0
    set last ""
    while 1 {
        set next [next_scan_cell $net]
        if {$next eq ""} {
            break
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set out [port_net "scan_out\[$chain\]"]
    lassign [source_of $out] driver through
    set reaches [expr {$driver ne "NULL" && $last ne "" && [$driver getInst] eq $last}]
    if {!$reaches || [string match $sync_first_stage [$last getName]]} {
        set ends_ok 0
    }
    lappend lengths $length
    incr seen $length
}
verdict [expr {[llength $lengths] == 4}] "four chains at this level" $lengths
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "chains balanced within 10%" "$shortest to $longest"
verdict [expr {$seen == $scan_total}] "every scan cell on a chain" "$seen of $scan_total"
verdict $ends_ok "each chain ends at its scan_out, not on a synchronizer's first stage"
set partition_chains $::env(PARTITION_VIEWS)/../scan_chains.txt
if {$level eq "rrf_core" && [file exists $partition_chains]} {
    set all $lengths
    set stream [open $partition_chains]
    foreach line [split [read $stream] \n] {
        if {[regexp {length (\d+)} $line -> length]} {
            foreach copy {0 1 2 3} {
                lappend all $length
            }
        }
    }
    close $stream
    set longest [tcl::mathfunc::max {*}$all]
    set shortest [tcl::mathfunc::min {*}$all]
    verdict [expr {[llength $all] == 20 && ($longest - $shortest) <= 0.1 * $longest}] \
        "all 20 chains balanced within 10%" "[llength $all] chains, $shortest to $longest"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses on $level"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $level ($listed listed)"
