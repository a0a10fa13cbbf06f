# Partition settings

set sdc_file constraints/rrf_partition.sdc
set block_views {}

# Floorplan
# The width is the pitch of the top strip: (5360 - 2 x 15 margin - 3 x 30 channel) / 4 = 1310 um.
# The height is (cells at their scan twins' size x repair growth + 305,000 um2 of SRAMs) / 62% / core width;
# the first real netlist (40,300 cells, 675,000 um2 so) gave 1,217 um of core.
set die_width 1310.0
# The outline was frozen at RTL freeze at 1,309.92 by 1,024.38 um. The second candidate lane added
# 4,643 cells, which at 62% would make the partition 1,103.76 um high, so the height is held.
set die_height 1024.38
set core_margin 5.0
set target_utilization 0.62
# Repair buffers and resizing added 3% to the cell area of the first placed partition
set repair_growth 1.03
set routing_layers Metal2-Metal5

# Macros: rows of two along the south edge, pins flipped north toward the logic
set macro_rows 3
set macro_channel 40.0
# The gap between the two macros of a row is the way north for the lower rows' pin wires.
# At 20 um the router led those wires round the west column, up to 1 mm out of their way.
set macro_gap 60.0
set macro_halo 10.0
set block_halo 2.0
set macro_orient MX
set channel_density 100

# Pins: all on the north edge
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_sides {{* top * *}}

# Power grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 straps over the SRAMs.
# 100 um of TopMetal1 per rail: ten 10 um straps a rail at a 130 um pitch.
set grid_pin_layers TopMetal1
set strap_width 10.0
set strap_pitch 130.0
set strap_offset 20.0
set macro_strap_width 4.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.65
set read_band 24.0

# Scan: four chains through scan_in[3:0] and scan_out[3:0], run from the north edge
set scan_chains 4
set scan_first_chain 0
set scan_pin_edge north
set scan_band 20.0
set scan_exclude {}
set sync_first_stage *stage1_q*
