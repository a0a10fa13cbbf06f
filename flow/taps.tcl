# Supply taps on the north edge, at shares of the width

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set width [[$block getDieArea] dx]
set north [[$block getDieArea] yMax]
set half [dbu [expr {$tap_width / 2}]]
set spacing [dbu $tap_spacing]

# The northmost TopMetal2 strap of each net
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
                lappend straps [list [$box yMax] $name $swire $box]
            }
        }
    }
}
set straps [lsort -integer -decreasing -index 0 $straps]
lassign [lindex $straps 0] - outer outer_swire outer_box
foreach strap $straps {
    if {[lindex $strap 1] ne $outer} {
        lassign $strap - inner inner_swire inner_box
        break
    }
}

set y1 [$outer_box yMin]
set y2 [$outer_box yMax]
set x1 [$outer_box xMin]
set x2 [$outer_box xMax]

# Bridge each gap on TopMetal1 under the stub, with vias up to the strap on both sides. An outer-net
# TopMetal1 strap under a stub has lost its vias to the strap, and the north rows' rails beside it
# then carry the difference between its stacks and their neighbours'. A gap with an inner-net
# TopMetal1 shape under it stays open.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set clearance [dbu 2.0]
set reach [dbu 15.0]

# The grid's narrowest via from TopMetal1 to the outer strap
set join NULL
foreach candidate [$block getVias] {
    set box [$candidate getBBox]
    if {[[$candidate getBottomLayer] getName] eq "TopMetal1" && [[$candidate getTopLayer] getName] eq [$layer getName]
        && [$box getDY] == $y2 - $y1 && ($join eq "NULL" || [$box getDX] < [[$join getBBox] getDX])} {
        set join $candidate
    }
}
if {$join eq "NULL"} {
    error "no via from a TopMetal1 strap to the outer TopMetal2 strap in the grid"
}
set join_half [expr {[[$join getBBox] getDX] / 2}]
set join_pitch [expr {2 * $join_half + [dbu 1.0]}]

# Inner-net TopMetal1 shapes across the strap
set inner_shapes {}
foreach swire [[$block findNet $inner] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal1
            && [$box yMax] > $y1 - $clearance && [$box yMin] < $y2 + $clearance} {
            lappend inner_shapes [list [$box xMin] [$box xMax]]
        }
    }
}

# Room for the bridge's landings on each side of a gap, up to the reach
proc landing_room {left right} {
    global inner_shapes clearance reach
    set west [expr {$left - $reach}]
    set east [expr {$right + $reach}]
    foreach shape $inner_shapes {
        lassign $shape shape_x1 shape_x2
        if {$shape_x2 > $left - $clearance && $shape_x1 < $right + $clearance} {
            return 0
        } elseif {$shape_x2 <= $left} {
            set west [expr {max($west, $shape_x2 + $clearance)}]
        } else {
            set east [expr {min($east, $shape_x1 - $clearance)}]
        }
    }
    expr {min($left - $west, $east - $right)}
}

# Tap centres: the outer net at each share, the inner net at least two tap widths east of it.
# Move each inner tap east, by up to one TopMetal1 strap pitch, to where the gap that its stub
# cuts in the outer strap has the most room for a bridge: a gap over an inner-net TopMetal1
# strap cannot be bridged, and the cells beside it then feed on their Metal1 rails alone.
# Centres stay on the manufacturing grid, or the stubs' edges fall off it.
set grid [[ord::get_db_tech] getManufacturingGrid]
set step [dbu 0.5]
set centres [dict create]
foreach share $taps {
    set x [expr {round($share * $width / $grid) * $grid}]
    dict lappend centres $outer $x
    set best [expr {$x + 4 * $half}]
    set best_room -1
    for {set centre $best} {$centre <= $x + 4 * $half + [dbu $strap_pitch]} {incr centre $step} {
        set room [landing_room [expr {$centre - $half - $spacing}] [expr {$centre + $half + $spacing}]]
        if {$room > $best_room} {
            set best $centre
            set best_room $room
        }
    }
    dict lappend centres $inner $best
}

# Open the outer strap where the inner net's stubs cross it, with the vias there
set gaps [lmap x [dict get $centres $inner] {list [expr {$x - $half - $spacing}] [expr {$x + $half + $spacing}]}]
foreach box [$outer_swire getWires] {
    if {![$box isVia] || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
    }

    # Keep the stacks from the rails to TopMetal1, which pass under the strap
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    if {[[$via getTopLayer] getName] ne [$layer getName]} {
        continue
    }
    foreach gap $gaps {
        if {[$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1]} {
            odb::dbSBox_destroy $box
            break
        }
    }
}
odb::dbSBox_destroy $outer_box
set from $x1
foreach gap [lsort -integer -index 0 $gaps] {
    odb::dbSBox_create $outer_swire $layer $from $y1 [lindex $gap 0] $y2 STRIPE
    set from [lindex $gap 1]
}
odb::dbSBox_create $outer_swire $layer $from $y1 $x2 $y2 STRIPE

foreach gap $gaps {
    lassign $gap left right
    set west [expr {$left - $reach}]
    set east [expr {$right + $reach}]
    set blocked 0
    foreach shape $inner_shapes {
        lassign $shape shape_x1 shape_x2
        if {$shape_x2 > $left - $clearance && $shape_x1 < $right + $clearance} {
            set blocked 1
        } elseif {$shape_x2 <= $left} {
            set west [expr {max($west, $shape_x2 + $clearance)}]
        } else {
            set east [expr {min($east, $shape_x1 - $clearance)}]
        }
    }
    if {$blocked || $left - $west < 2 * $join_half || $east - $right < 2 * $join_half} {
        puts "$outer strap left open at x [microns $left] to [microns $right] um"
        continue
    }

    # Bridge, and vias on both landings
    odb::dbSBox_create $outer_swire $top_metal1 $west $y1 $east $y2 STRIPE
    set joins 0
    for {set x [expr {$left - $join_half}]} {$x - $join_half >= $west} {set x [expr {$x - $join_pitch}]} {
        odb::dbSBox_create $outer_swire $join $x [expr {($y1 + $y2) / 2}] STRIPE
        incr joins
    }
    for {set x [expr {$right + $join_half}]} {$x + $join_half <= $east} {set x [expr {$x + $join_pitch}]} {
        odb::dbSBox_create $outer_swire $join $x [expr {($y1 + $y2) / 2}] STRIPE
        incr joins
    }
    puts "$outer strap bridged on TopMetal1 at x [microns $west] to [microns $east] um, $joins vias"
}

# Stubs from the straps to the edge, and a pin at the end of each
foreach name [list $outer $inner] swire [list $outer_swire $inner_swire] box [list $outer_box $inner_box] bottom [list $y1 [$inner_box yMin]] {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach x [dict get $centres $name] {
        odb::dbSBox_create $swire $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $north STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$north - 2 * $half}] [expr {$x + $half}] $north
        $pin setPlacementStatus FIRM
    }
    puts "$name taps at x [lmap x [dict get $centres $name] {microns $x}] um on the north edge"
}
