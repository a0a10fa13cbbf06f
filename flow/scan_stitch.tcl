# Scan chains stitched by place, and pins placed again by their cells

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
load_stage 3_1_place_first

# Positions along the chains: across the pin edge (a), and away from it (b)
proc axes {cell} {
    global scan_pin_edge
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$scan_pin_edge eq "north"} {
        return [list $x [expr {-$y}]]
    }
    return [list $y $x]
}

# One run out from the pin edge and back, in bands of scan_band um
proc route_group {cells} {
    global scan_band
    set band [dbu $scan_band]
    set keyed {}
    foreach cell $cells {
        lappend keyed [list {*}[axes $cell] $cell]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set order {}
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {out back} {
        set bands [dict create]
        foreach item $part {
            dict lappend bands [expr {[lindex $item 1] / $band}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "back"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            foreach item $row {
                lappend order [lindex $item 2]
            }
        }
    }
    return $order
}

set cells [scan_cells]
set keyed {}
foreach cell $cells {
    lappend keyed [list [lindex [axes $cell] 0] $cell]
}
set keyed [lsort -integer -index 0 $keyed]
set total [llength $keyed]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from [expr {$chain * $total / $scan_chains}]
    set to [expr {($chain + 1) * $total / $scan_chains - 1}]
    set group [lmap item [lrange $keyed $from $to] {lindex $item 1}]
    lappend chains [guard_chain_end [route_group $group]]
}
stitch $chains $scan_first_chain
write_chain_report $out/scan_chains.txt $chains $scan_first_chain
puts "stitched [llength $cells] scan cells into [llength $chains] chains"

place_ports

save_stage 3_2_scan_stitch
