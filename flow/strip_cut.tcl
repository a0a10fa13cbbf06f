# Strip cut: the nets that cross each x of the top's strip, by the unit that owns them

source [file dirname [info script]]/common.tcl
set stage $::env(CUT_STAGE)
load_stage $stage
set block [ord::get_db_block]
set report $out/strip_cut_$stage.txt
set bin_um 100.0

# Units by register and macro name, most specific first
set units {
    u_fitter.u_accumulator accumulator
    u_fitter.u_solver.u_multiplier multiplier
    u_fitter.u_solver.u_divider divider
    u_fitter.u_solver solver
    u_fitter.u_ring_output output
    u_fitter fitter
    u_evbuf slots
    u_chan channels
    g_stats statistics
    u_config config
    g_column_stage config
    u_regs registers
    u_bist bist
    u_tap tap
}
proc unit_of {name} {
    foreach {prefix unit} $::units {
        if {[string first $prefix $name] == 0} {
            return $unit
        }
    }
    return other
}

# Name every register and macro, then each gate by the first register its inputs lead back from
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set owner [$inst getName] [unit_of [$inst getName]]
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set gate [$driver getInst]
                set master [$gate getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $owner [$gate getName]]} {
                    continue
                }
                dict set owner [$gate getName] $unit
                lappend next $gate
            }
        }
    }
    set queue $next
}

# Area and span of each unit
set area [dict create]
set spans [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rrf_partition" || ![dict exists $owner [$inst getName]]} {
        continue
    }
    set unit [dict get $owner [$inst getName]]
    dict incr area $unit [expr {round([microns [$master getWidth]] * [microns [$master getHeight]])}]
    dict lappend spans $unit [microns [[$inst getBBox] xMin]]
}

# Nets across each bin, inside one unit or between units
set bins [expr {int(ceil([microns [[$block getDieArea] dx]] / $bin_um))}]
for {set bin 0} {$bin < $bins} {incr bin} {
    set inner($bin) 0
    set between($bin) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} {
        continue
    }
    set xs {}
    set owners {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        }
        lappend xs [microns $x]
        if {[dict exists $owner [$inst getName]]} {
            lappend owners [dict get $owner [$inst getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            lappend xs [microns [[$pin getBBox] xMin]]
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set kind [expr {[llength [lsort -unique $owners]] <= 1 ? "inner" : "between"}]
    set first [expr {int([tcl::mathfunc::min {*}$xs] / $bin_um)}]
    set last [expr {int([tcl::mathfunc::max {*}$xs] / $bin_um)}]
    for {set bin $first} {$bin < $last} {incr bin} {
        incr ${kind}($bin)
    }
}

# Write the report
set file [open $report w]
puts $file "# strip cut of $stage: unit, cell area um2, x span of its cells um (10th to 90th percentile)"
foreach unit [lsort [dict keys $area]] {
    set xs [lsort -real [dict get $spans $unit]]
    set low [lindex $xs [expr {int(0.1 * [llength $xs])}]]
    set high [lindex $xs [expr {int(0.9 * [llength $xs])}]]
    puts $file [format "unit %-12s %8d  %7.0f to %7.0f" $unit [dict get $area $unit] $low $high]
}
puts $file "# nets crossing x, inside one unit and between units, per $bin_um um"
for {set bin 0} {$bin < $bins} {incr bin} {
    puts $file [format "x %6.0f  inner %5d  between %5d  total %5d" [expr {($bin + 1) * $bin_um}] \
        $inner($bin) $between($bin) [expr {$inner($bin) + $between($bin)}]]
}
close $file
puts "strip cut written to $report"
