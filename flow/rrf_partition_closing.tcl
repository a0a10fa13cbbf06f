# Partition settings from the clock tree on

# Clock tree: leaves within the fanout limit of 8. SRAMs are clocked at least 0.1 ns
# ahead of the registers that take their read data.
set cts_cluster_size 8
set sram_clock_lead 0.1

# Repair after the tree: setup at the slow corner, hold at the fast one.
# The hold margin covers the SRAMs' inputs, whose hold the router's wires still move.
set setup_margin 0.1
set hold_margin 0.1

# Repair on the extracted routes, as at the top: the sign-off reads 12% more capacitance at the
# slow corner than this extraction, which took up to 0.37 ns from the routed partition beyond its OCV.
set repair_margins {50 20}
set eco_hold_margin 0.05
# A second round repairs what the first round's new routes broke
set eco_rounds 2
set eco_setup_margin 0.45

# Global routing: capacity kept back on Metal2 and Metal3 for pin access, and diodes
# sized to 30% under the antenna limits. Metal2 and Metal3 keep back less than on a flat
# block, since the columns beside the macros and the channels along their pins need them.
set grt_adjustments {Metal2 0.5 Metal3 0.4 Metal4-Metal5 0.15}
set antenna_margin 30

# Fill after routing: fill cells only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
