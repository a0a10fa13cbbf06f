# Macro placement, keep-outs and row cuts

source [file dirname [info script]]/common.tcl
load_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc place_at {inst x y orient} {
    global core_left core_bottom
    set x [expr {$core_left + [snap [expr {$x - $core_left}] 0.48]}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / 3.78 + 1e-6) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

set srams [concat [insts_of RM_IHPSG13_1P_*] [insts_of RM_IHPSG13_2P_*]]

if {$level eq "rrf_partition"} {
    # Rows from the settings, by instance name, north row first
    set rows {}
    foreach patterns $macro_rows {
        set row {}
        foreach pattern $patterns {
            set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
            if {[llength $found] != 1} {
                error "macro row pattern $pattern matches [llength $found] SRAMs"
            }
            lappend row [$block findInst [lindex $found 0]]
        }
        lappend rows $row
    }
    if {[llength [concat {*}$rows]] != [llength $srams]} {
        error "the macro rows hold [llength [concat {*}$rows]] of [llength $srams] SRAMs"
    }
    set rows [lreverse $rows]

    # Stack the rows from the south edge, each row centred
    set y $core_bottom
    set channels {}
    set gaps {}
    set left $core_right
    set right $core_left
    foreach row $rows {
        set row_width [expr {($macro_gap) * ([llength $row] - 1)}]
        set row_height 0.0
        foreach inst $row {
            lassign [size_of $inst] width height
            set row_width [expr {$row_width + $width}]
            set row_height [expr {max($row_height, $height)}]
        }
        set x [expr {($core_left + $core_right - $row_width) / 2}]
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x + $row_width)}]
        foreach inst $row {
            lassign [size_of $inst] width height
            place_at $inst $x $y $macro_orient
            set x [expr {$x + $width + $macro_gap}]
        }
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            lappend gaps [list [microns [[$west getBBox] xMax]] [microns [[$east getBBox] xMin]]]
        }
        set top [expr {$y + $row_height}]
        set y [expr {$core_bottom + [snap_up [expr {$top + $macro_channel - $core_bottom}] 3.78]}]
        lappend channels [list $top $y]
    }
    set spans {}
    foreach channel $channels {
        lappend spans [list $left [lindex $channel 0] $right [lindex $channel 1]]
    }
    set channels [lrange $spans 0 end-1]

    # Keep the gaps between the macros of a row free of cells: they are the way north for the
    # south row's pin wires. The blockages are soft, so that repair can still put buffers there.
    foreach column [lsort -unique -real -index 0 $gaps] {
        lassign $column x1 x2
        create_blockage -soft -region [list [expr {min($x1, $x2)}] $core_bottom [expr {max($x1, $x2)}] $top]
        puts "soft blockage over the macro gap at x [format %.2f $x1] to [format %.2f $x2] um"
    }
} else {
    # Partitions side by side from the west, in name order
    # Keep them on the site grid, so that no channel grows past its limit
    set parts [insts_of rrf_partition]
    set x [expr {ceil($side_margin / 0.48) * 0.48}]
    set channel [expr {floor($part_channel / 0.48) * 0.48}]
    foreach part $parts {
        lassign [size_of $part] width height
        place_macro -macro_name [$part getName] -location [list $x $south_margin] -orientation R0
        puts "placed [$part getName] at $x $south_margin R0"
        set x [expr {$x + $width + $channel}]
    }

    # Slot macro k above partition k, flush with the north edge, pins facing south
    foreach sram $srams part $parts {
        if {$sram eq "" || $part eq ""} {
            continue
        }
        lassign [size_of $sram] width height
        set box [$part getBBox]
        # The outer slots go to the core's ends: the strip beside them is too narrow for the grid's
        # Metal1 channel repair. The east one stands a site inside, since the placer moves a macro
        # up to 0.42 um east to put its pins on the tracks.
        switch [lindex $slot_sides [lsearch $parts $part]] {
            west {set x [expr {$part eq [lindex $parts 0] ? $core_left : [microns [$box xMin]]}]}
            east {set x [expr {$part eq [lindex $parts end] ? $core_right - $width - 0.48 : [microns [$box xMax]] - $width}]}
            default {set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2}]}
        }
        place_at $sram $x [expr {$core_top - $height}] $slot_orient
    }
    set channels {}
}

# Fix the macros and keep cells off them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# Leave the outer margins beside and below the partitions free of rows
set parts [insts_of rrf_partition]
if {[llength $parts]} {
    set west [[[lindex $parts 0] getBBox] xMin]
    set east [[[lindex $parts end] getBBox] xMax]
    set south [[[lindex $parts 0] getBBox] yMin]
    set north [[[lindex $parts 0] getBBox] yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $north && ([$box xMax] <= $west || [$box xMin] >= $east || [$box yMax] <= $south)} {
            odb::dbRow_destroy $row
        }
    }

    # Leave the channels between partitions free of rows too. The ring bus runs down one of them, and
    # the rails' vias to the straps would take a third of its vertical tracks.
    foreach left [lrange $parts 0 end-1] right [lrange $parts 1 end] {
        set x1 [[$left getBBox] xMax]
        set x2 [[$right getBBox] xMin]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $north && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
                odb::dbRow_destroy $row
            }
        }
    }
}

# Keep-outs round the SRAMs
foreach inst $srams {
    set box [$inst getBBox]
    set x1 [expr {max([microns [$box xMin]] - $macro_halo, $core_left)}]
    set y1 [expr {max([microns [$box yMin]] - $macro_halo, $core_bottom)}]
    set x2 [expr {min([microns [$box xMax]] + $macro_halo, $core_right)}]
    set y2 [expr {min([microns [$box yMax]] + $macro_halo, $core_top)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Thin out the channels between rows, so that the pins there keep room for wires
foreach channel [expr {$channel_density < 100 ? $channels : {}}] {
    create_blockage -region $channel -max_density $channel_density
}

save_stage 2_2_macros
