# Parasitics of a level at each extraction corner, from the final DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_OUT)

# Read the views and the level's DEF
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef -library $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef [string trim $::env(HANDOFF_LEFS)] {
    read_lef -library $lef
}
read_def $::env(HANDOFF_DEF)

# Via resistance a cut, in ohms, as in the layout stages (flow/common.tcl)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once with the kit's nominal rules.
# The slow and fast corners take the capacitance 12% above and below nominal, as the
# sign-off's extraction corners do; adjust_rc scales the values of the extraction itself.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner scale} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $handoff/${level}_$corner.spef
    puts "handoff: wrote $handoff/${level}_$corner.spef, capacitance at $scale of nominal"
}
