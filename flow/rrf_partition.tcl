# Partition settings

set sdc_file constraints/rrf_partition.sdc
set block_views {}

# Floorplan
# The width makes the top about 4.5 to 1: four partitions, three 30 um channels and two 15 um
# margins give 4 x 1400 + 120 = 5720 um. At 62% the partition would be 1,043 um high, but the top's
# strip must be 240 um high to route (it overflowed at 235 um), and the top's die-area goal of
# 7,300,000 um2 then leaves 1,276 um of height: 15 um south margin, partition, strip. So the
# partition takes the rest, 1,016.82 um, and its cells and SRAMs fill about 63.5% of its core.
set die_width 1400.0
set die_height 1016.82
set core_margin 5.0
set target_utilization 0.62
# Repair buffers, the tree and resizing added 4.4% to the cell area by placement (run signoff-5:
# 883,223 um2 of cells and SRAMs placed against 578,204 um2 of netlist cells at their scan size)
set repair_growth 1.044
set routing_layers Metal2-Metal5

# Macros: two rows of three along the south edge, pins flipped north toward the logic. Each row is
# listed west to east, the north row first. The owner macro goes in the middle of the south row: its
# table's compare and select sit in the channel beside it, so only the lanes' claims cross the north
# row. The coordinate macro, which the loader, builder and extractor share, sits above it.
set macro_rows {
    {u_bank0.* u_coord.* u_bank1.*}
    {u_bank2.* u_owner_table.* u_bank3.*}
}
# The channel between the rows holds the south row's read registers and BIST engines. At 40 um its
# wires to the gaps left 772 tracks of overflow at global route, at 60 um 216.
set macro_channel 60.0
# The gaps between the macros of a row are the way north for the south row's pin wires.
# At 20 um the router led those wires round the outer macros, up to 1 mm out of their way, so the
# gaps take what the rows leave of the core width.
set macro_gap 66.0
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
