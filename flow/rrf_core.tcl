# Top settings

set sdc_file constraints/rrf_core.sdc
set block_views [list $::env(PARTITION_VIEWS)/rrf_partition]

# Floorplan
# Partitions west to east below a strip along the north edge. The width is 4 partitions, 3 channels and
# 2 margins. The strip makes the free area (die less partitions) hold the cells and slot SRAMs at 62%:
# strip = ((cells + SRAMs) / 0.62 + 4 x partition area) / width - partition height - south margin.
# The strip is at least 240 um. At 62% it is 196 um, and global routing overflowed on Metal3 and
# Metal5, the only horizontal signal layers, beside the slot SRAMs, which block Metal3 over 119 um
# of the strip's height: 21,691 tracks at 196 um, 1,450 at 235 um (stopped), 1,030 at 240 um, which
# the detailed router closed with no violation.
set side_margin 15.0
set south_margin 15.0
set part_channel 30.0
set strip_least 240.0
set core_margin 2.0
set target_utilization 0.62
# Repair buffers, repeaters and resizing added 13.5% to the cell area by placement (run signoff-5)
set repair_growth 1.135
set routing_layers Metal2-TopMetal1

# Macros: slot k above partition k, pins facing south. The inner two sit at the outer ends of their
# partitions, so that the fitter has the strip's full height between them.
set macro_halo 10.0
set block_halo 2.0
set slot_orient R0
set slot_sides {west west east east}
set channel_density 100

# Pins: shares of each edge
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set pin_sides {
    {hit_* top 0.45 0.52}
    {clk top 0.52 0.53}
    {rst_n top 0.53 0.54}
    {ahb_* top 0.55 0.66}
    {ring_* bottom 0.491 0.509}
    {t* strip 0.55 0.95}
    {scan_* strip 0.05 0.55}
}

# Power grid: Metal1 rails and TopMetal1 straps in the strip and channels, TopMetal2 straps east to west
# over everything, joined to the partitions' TopMetal1 pins. Five taps a net on the north edge.
set grid_pin_layers {}
set strap_width 5.0
set strap_pitch 65.0
set strap_offset 20.0
set trunk_width 20.0
set trunk_pitch 60.0
set trunk_offset 10.0
# The slot SRAMs' Metal5 straps are 2 um wide. Only Metal5 runs east-west over a slot SRAM, and the
# strip's buses pass the inner two over and under it: with 4 um straps, the netlist of release 1.4
# stopped global routing with 17 gcell edges short of tracks at slot SRAM 2. The 2 um straps give
# Metal5 3% more tracks there and still cross each supply pin of the macro at least twice.
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set taps {0.1 0.3 0.5 0.7 0.9}
set tap_width 20.0
set tap_spacing 5.0
# The partitions' TopMetal1 supply pins run up into the strip, across its first TopMetal2 straps
set pin_stub_length 95.0

# Placement. At a target density of 0.65 the solver's divider and its wide carry-save buses
# gathered beside and below slot SRAM 1, where the strip has Metal5 alone over the SRAM, and
# global routing overflowed by 13,862 tracks there (up to 277% of the capacity). At 0.60 the
# strip's cells, 55% of its free area, spread evenly enough to route until the taps' bridges
# changed the placer's routing estimate at the north edge; global routing then stopped beside
# slot SRAM 2 (211% of the capacity at its tightest), and at 0.59 it passes.
set place_density 0.59

# The first placement starts from the registers' places in the release layout, which the generated
# seed file holds (make seed-rrf_core writes it anew). Placed from scratch, the netlist of a change
# to a few flops in u_bist put the accumulator west of slot SRAM 2 and the solver across it, and 957
# nets had to cross the strip at that SRAM's west edge, where the router counts 721 tracks.
set place_seed [file dirname [info script]]/rrf_core_seed.txt

# Output ports drive the neighbours' pins across the channels and margins, which have no rows:
# the ring bus runs 1 mm down a channel from its buffers in the strip. Long wires in the strip
# get repeaters at placement, since the extracted loads of the scan and test wires along the
# strip read a fifth above the router's estimate.
set output_port_buffer sg13g2_buf_8
set max_wire_length 800
# scan_en is held at 0 in func, the mode that the layout reads, so the port buffers leave it out;
# it switches in shift and gets its buffer by name
set held_input_ports {scan_en}
set held_input_buffer sg13g2_buf_4

# Pitch stages: registers, and the partition above which they sit (1.5: over the channel between
# partitions 1 and 2, where the chain-return channels end in the fitter's entry registers). The chain, statistics and
# slot-state channels of the outer partitions have two stages, one over each partition on the way
# to the centre; their flat register bits give the stage. Each partition's stages share a band of
# the strip's height at its middle.
set pitch_band 120.0
set pitch_stages {
    {u_config_west.* 0}
    {u_config_east.* 3}
    {u_evbuf.u_west2.* 0}
    {u_evbuf.u_west1.* 1}
    {u_evbuf.u_east1.* 2}
    {u_evbuf.u_east2.* 3}
    {u_chan0.g_stage?0?.* 0}
    {u_chan0.g_stage?1?.* 1}
    {u_chan1.g_stage?0?.* 1}
    {u_chan2.g_stage?0?.* 2}
    {u_chan3.g_stage?0?.* 3}
    {u_chan3.g_stage?1?.* 2}
    {g_stats?0?.u_stage.* 0 0 33}
    {g_stats?0?.u_stage.* 1 34 67}
    {g_stats?1?.u_stage.* 1}
    {g_stats?2?.u_stage.* 2}
    {g_stats?3?.u_stage.* 3 0 33}
    {g_stats?3?.u_stage.* 2 34 67}
    {g_column_stage?1?.u_stage.* 1}
    {g_column_stage?2?.u_stage.* 2}
    {g_column_stage?3?.u_stage.* 3}
    {u_evbuf.g_slot?0?.u_return.* 0 0 1}
    {u_evbuf.g_slot?0?.u_return.* 1 2 3}
    {u_evbuf.g_slot?1?.u_return.* 1}
    {u_evbuf.g_slot?2?.u_return.* 2}
    {u_evbuf.g_slot?3?.u_return.* 3 0 1}
    {u_evbuf.g_slot?3?.u_return.* 2 2 3}
    {u_fitter.u_accumulator.entry_* 1.5}
}
set read_band 24.0

# The register block is kept in a span west of slot SRAM 2, between its AHB pins and the statistics
# stages of partitions 2 and 3. Left free, it spread across that SRAM in release 1.4, and its read
# data and the accumulator's job bus, which passes the SRAM too, left the detailed router with 518
# violations over it.
set unit_order {u_regs.*}
set unit_start 3000.0
set unit_density 0.55

# Scan: chains 0 to 3 of the top, run from the west edge
set scan_chains 4
set scan_first_chain 0
set scan_pin_edge west
set scan_band 20.0
set scan_exclude {}
set sync_first_stage *stage1_q*
