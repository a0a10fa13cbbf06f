# Route check of a routed level

source flow/common.tcl
set database [expr {[info exists ::env(ROUTED_DATABASE)] ? $::env(ROUTED_DATABASE) : "$out/6_final.odb"}]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set misses 0
set listed 0

# Read the open items of the pending list, by key
set pending {}
set stream [open $pending_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key text]} {
        dict set pending $key $text
    }
}
close $stream

# Print a verdict. A miss whose LEVEL.ITEM key is on the pending list is printed as listed and does not fail.
proc verdict {item ok what {detail ""}} {
    global misses listed pending level
    if {$ok} {
        puts "ok     $what $detail"
        return
    }
    dict for {key text} $pending {
        if {[string match $key $level.$item]} {
            puts "listed $what $detail"
            puts "       $key: $text"
            incr listed
            return
        }
    }
    puts "MISS   $what $detail"
    incr misses
}

# Join the first few names of a list
proc first_of {names {count 5}} {
    set shown [lrange $names 0 [expr {$count - 1}]]
    if {[llength $names] > $count} {
        lappend shown "..."
    }
    join $shown ", "
}

# Name the libraries read for a corner
proc corner_libraries {corner} {
    lmap library [get_libs *_${corner}*] {get_name $library}
}

# Load the design at both corners
set ::clock_tree_built 1
read_views {slow fast}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
puts "checking $level: $database, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the route's parasitics, or extract them again where they are missing or older than the route
set last [expr {[file exists $out/5_4_eco_func.spef] ? "5_4_eco_func" : "5_2_route"}]
set spef $out/$last.spef
set routed $out/$last.odb
if {![file exists $spef] || ([file exists $routed] && [file mtime $spef] < [file mtime $routed])} {
    set spef $out/route_check.spef
    puts "extracting parasitics into $spef"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
read_spef -name routed $spef
puts "parasitics from $spef"

# Check the macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend faults "$name [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$grid > 0 && $edge % $grid} {
            lappend faults "$name off the [microns $grid] um grid"
            break
        }
    }
}
foreach a $macros {
    foreach b [lrange $macros [expr {[lsearch -exact $macros $a] + 1}] end] {
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        if {min([$boxa xMax], [$boxb xMax]) > max([$boxa xMin], [$boxb xMin])
                && min([$boxa yMax], [$boxb yMax]) > max([$boxa yMin], [$boxb yMin])} {
            lappend faults "[$a getName] overlaps [$b getName]"
        }
    }
}
verdict macro_placement [expr {[llength $macros] && ![llength $faults]}] "macros placed, fixed, inside the core, on grid, apart" \
    "[llength $macros] macros [first_of $faults]"

# Check the placement of every cell
set legal [expr {![catch {check_placement} message]}]
verdict cell_placement $legal "placement legal (check_placement)" [expr {$legal ? "" : $message}]

# Check that every supply pin is on VDD or VSS
set supply_names {VDD VSS VDD! VSS! VDDARRAY!}
set open {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        set name [[$iterm getMTerm] getName]
        if {$type ni {POWER GROUND} && $name ni $supply_names} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "GROUND" || [string match VSS* $name] ? "VSS" : "VDD"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply [expr {$pins && ![llength $open]}] "supply pins on VDD and VSS" "$pins pins, [llength $open] open [first_of $open]"

# Check that each supply net's wires are in one piece
foreach name {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $name} message]}]
    verdict supply $joined "$name wires connected (check_power_grid)" [expr {$joined ? "" : $message}]
}

# Check that every signal net of two or more pins has wires
set unrouted {}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict unrouted [expr {$nets && ![llength $unrouted]}] "signal nets routed" "$nets nets, [llength $unrouted] without wires [first_of $unrouted]"

# Count the markers that the router left
set report $out/route_drc.rpt
if {[file exists $report]} {
    set stream [open $report]
    set markers [regexp -all {violation type:} [read $stream]]
    close $stream
    verdict route_drc [expr {$markers == 0}] "router DRC violations" "$markers in $report"
} else {
    verdict route_drc 0 "router DRC violations" "no report $report"
}

# Time the modes one after the other, each with a slow and a fast scene. The first mode takes over
# the scenes of the two corners, and a later one needs scenes of its own.
foreach mode {func shift} {
    set_mode $mode
    if {$mode eq "func"} {
        set slow slow
        set fast fast
    } else {
        set slow ${mode}_slow
        set fast ${mode}_fast
        define_scene $slow -mode $mode -liberty [corner_libraries slow] -spef routed
        define_scene $fast -mode $mode -liberty [corner_libraries fast] -spef routed
    }

    # Read the constraints and keep what the reader says
    set ::env(SIGNOFF_MODE) $mode
    set failed [catch {with_output_to_variable messages {read_sdc $sdc_file}} error]
    puts -nonewline $messages
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }

    # Find constraints that match nothing
    set unmatched {}
    set others 0
    foreach line [split $messages \n] {
        if {[regexp {(WARNING|ERROR) STA-} $line]} {
            if {[regexp {not found|does nothing|no such|matches nothing|is empty} $line]} {
                lappend unmatched [string trim $line]
            } else {
                incr others
            }
        }
    }
    if {$failed} {
        lappend unmatched "read failed: $error"
    }
    verdict unmatched_sdc [expr {![llength $unmatched]}] "$mode: every constraint matches" \
        "[llength $unmatched] unmatched, $others other warnings [first_of $unmatched 3]"

    # Find unconstrained endpoints
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    puts -nonewline $report
    set count 0
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count
    # Count an endpoint that a set_max_delay bounds as constrained. The timer lists it, since no
    # clock reaches it, but it is how the constraints bound an input that has no clock budget.
    # An input port that nothing reads is no path's endpoint; the sign-off's structure check judges it.
    set endpoints {}
    set bounded 0
    set unread {}
    foreach line [split $report \n] {
        if {![string match "  *" $line]} {
            continue
        }
        set name [string trim $line]
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            lappend unread $name
            incr bounded
            continue
        }
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max -scenes $slow]]} {
            incr bounded
        } else {
            lappend endpoints $name
        }
    }
    set detail "[expr {$count - $bounded}] [first_of $endpoints]"
    if {$bounded > [llength $unread]} {
        append detail " (and [expr {$bounded - [llength $unread]}] bounded by set_max_delay alone)"
    }
    if {[llength $unread]} {
        append detail " (and [llength $unread] unread input ports: [first_of $unread])"
    }
    verdict unconstrained [expr {$count == $bounded}] "$mode: no unconstrained endpoints" $detail

    # Check setup at the slow corner and hold at the fast one
    foreach {delay scene check} [list max $slow setup min $fast hold] {
        set worst [worst_slack -$delay -scene $scene]
        set where ""
        if {$worst < 0} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
            set where "at [get_full_name [[$path path] pin]]"
        }
        verdict slack [expr {$worst >= 0}] "$mode: $check slack at the [lindex [split $scene _] end] corner" \
            [format "WNS %.3f ns %s" $worst $where]
    }
}

if {$misses} {
    puts "ROUTE CHECK FAILED: $misses misses on $level"
    exit 1
}
puts "ROUTE CHECK PASSED: $level ($listed listed)"
