# Filler cells and supply connections

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/${level}_closing.tcl
set ::clock_tree_built 1
load_stage 5_5_eco_extracted

# Fill cells alone: decap cells here would break Metal1 spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement

# Every filler on the supplies
set open 0
foreach inst [insts_of sg13g2_fill_*] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
puts "fillers: [llength [insts_of sg13g2_fill_*]], supply pins left open: $open"
if {$open} {
    error "$open filler supply pins are on no net"
}

report_design_area
save_stage 6_final
