# Pin placement

source [file dirname [info script]]/common.tcl
load_stage 2_2_macros

place_ports

save_stage 2_3_pins
