# Flat drop run of the top with its partitions

set work $::env(FLAT_DROP_WORK)
foreach lef $::env(FLAT_DROP_LEFS) {
    read_lef $lef
}
read_def $work/flat.def
set block [ord::get_db_block]
puts "flat-drop: [llength [$block getInsts]] instances read"

# Join every supply pin, the SRAMs' array and periphery pins too
add_global_connection -net VDD -pin_pattern {^VDD!?$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

set_pdnsim_net_voltage -net VDD -voltage $::env(FLAT_DROP_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Set each instance's power, already scaled; names are tab-separated, so no Tcl list parsing
set count 0
set file [open $work/powers.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    set_pdnsim_inst_power -inst [lindex $fields 0] -power [lindex $fields 1]
    incr count
}
close $file
puts "flat-drop: power set on $count instances"

# Feed each net at its pins, which stand at the five taps, and keep each segment's current
foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -voltage_file $work/$net.voltage.csv -enable_em -em_outfile $work/$net.current.csv
}
puts "flat-drop: analysis finished"
