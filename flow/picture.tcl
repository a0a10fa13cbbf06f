# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# read the views and the level's DEF
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef -library $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef [split [string trim [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]]] {
  read_lef -library $lef
}
read_def $::env(PICTURE_DEF)

# draw the whole die
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
