# Common set-up of the layout stages

set level $::env(LEVEL)
set out $::env(FLOW_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file dirname [info script]]/$level.tcl
}

# Cell views as the sign-off reads them, SRAMs from the kit; Liberty of one corner or several
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_views {{names slow}} {
    global kit platform srams block_views corners
    if {[llength $names] > 1} {
        define_corners {*}$names
    }
    read_lef -tech $platform/lef/sg13g2_tech.lef
    read_lef -library $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef -library $kit/sg13g2_sram/lef/$sram.lef
    }
    foreach block $block_views {
        read_lef -library $block.lef
    }
    foreach corner $names {
        lassign [dict get $corners $corner] cells macros
        set scope [expr {[llength $names] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scope $platform/lib/$cells.lib
        foreach sram $srams {
            read_liberty {*}$scope $kit/sg13g2_sram/lib/${sram}_$macros.lib
        }
        foreach block $block_views {
            read_liberty {*}$scope ${block}_$corner.lib
        }
    }
}

# Constraints of the main mode, or of the mode a stage names, and wire values
# Via resistance a cut, in ohms, as the sign-off's extraction counts it: ten times the platform's
# values on Via1 to Via4. With the platform's, a 3 mm net through 80 vias read 1.5 kohm here and
# 5.4 kohm at sign-off, and the top lost 0.8 ns between the two. The extracted stages take these
# values; placement and the tree keep the platform's, since the higher via resistance there
# added repeaters that the strip could not route.
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_via_resistance {} {
    global via_ohms
    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_ohms {
        [$tech findLayer $layer] setResistance $ohms
        if {$layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
}

proc read_constraints {} {
    global sdc_file platform
    set ::env(SIGNOFF_MODE) [expr {[info exists ::constraint_mode] ? $::constraint_mode : "func"}]
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
}

proc load_stage {name {names slow}} {
    global out
    read_views $names
    read_db $out/$name.odb
    read_constraints
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances by master
proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Timing summary for a stage report: setup at the slow corner, hold at the fast one where it is
# loaded, and the worst endpoints
proc report_stage_timing {file title} {
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set late [expr {"slow" in $scenes ? {-scene slow} : {}}]
    set early [expr {"fast" in $scenes ? {-scene fast} : {}}]
    set wns [worst_slack -max {*}$late]
    set tns [total_negative_slack -max {*}$late]
    set hold_wns [worst_slack -min {*}$early]
    set hold_tns [total_negative_slack -min {*}$early]
    set stream [open $file a]
    puts $stream "== $title"
    puts $stream [format "wns_ns %.3f" [expr {min(0.0, $wns)}]]
    puts $stream [format "tns_ns %.3f" $tns]
    puts $stream [format "hold_wns_ns %.3f" [expr {min(0.0, $hold_wns)}]]
    puts $stream [format "hold_tns_ns %.3f" $hold_tns]
    puts $stream [format "%8s  %-60s  %s" slack startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
        puts $stream [format "%8.3f  %-60s  %s" [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
    }
    puts $stream "hold"
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5 -sort_by_slack] {
        puts $stream [format "%8.3f  %-60s  %s" [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
    }
    close $stream
    puts "$title: [format {WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f} $wns $tns $hold_wns $hold_tns]"
}

# Pin sides from the settings: pattern, edge and the span along it as shares of the edge.
# The edge "strip" is the west edge above the partitions.
proc place_ports {} {
    global pin_sides pin_layers_vertical pin_layers_horizontal
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set strip_bottom 0.0
    foreach part [insts_of rrf_partition] {
        set strip_bottom [expr {max($strip_bottom, [microns [[$part getBBox] yMax]])}]
    }
    clear_io_pin_constraints
    set taken {}
    foreach side $pin_sides {
        lassign $side pattern edge from to
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} {
                continue
            }
            if {[string match $pattern $name]} {
                lappend names $name
                dict set taken $name 1
            }
        }
        if {![llength $names]} {
            error "no port matches $pattern"
        }
        if {$edge eq "strip"} {
            set span [expr {$height - $strip_bottom}]
            set region "left:[expr {$strip_bottom + $from * $span}]-[expr {$strip_bottom + $to * $span}]"
        } elseif {$from eq "*"} {
            set region "$edge:*"
        } elseif {$edge in {top bottom}} {
            set region "$edge:[expr {$from * $width}]-[expr {$to * $width}]"
        } else {
            set region "$edge:[expr {$from * $height}]-[expr {$to * $height}]"
        }
        puts "pins $pattern ([llength $names]) on $region"
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

# The edge of a macro that holds its read-data pins
proc pins_face {macro} {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal]} {
            set y [lindex [$iterm getAvgXY] 2]
            return [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? "north" : "south"}]
        }
    }
    return none
}
