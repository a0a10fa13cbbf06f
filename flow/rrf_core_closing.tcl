# Top settings from the clock tree on

# Clock tree: leaves within the fanout limit of 8. SRAMs are clocked at least 0.1 ns
# ahead of the registers that take their read data.
set cts_cluster_size 8
set sram_clock_lead 0.1

# Repair after the tree: setup at the slow corner, hold at the fast one.
# The hold margin covers the SRAMs' inputs, whose hold the router's wires still move.
set setup_margin 0.1
set hold_margin 0.1

# Setup repair leaves the repeaters that placement put on the scan outputs' wires. Taking them
# out, it drove the partitions' scan outputs over 4 mm with two inverters (slew 2.7 ns).
set keep_repeaters_to {scan_out[*]}

# The TAP reset keeps the buffer between its pin and the logic. Setup repair at the tree moved
# the two falling-edge TDO flops onto the pin's own net, which the sign-off's port check fails.
set held_input_nets {trst_n}

# Repair on the routes with slew (55%) and load (20%) in hand: the extracted loads of the strip's
# long buses and scan wires read up to a fifth above the router's estimate. The flow's extraction
# gives a 2.4 mm scan wire along the strip a third of the sign-off's resistance, so its slew read
# 1.24 ns in the flow and 2.57 ns at sign-off, over the slow corner's limit of 2.51 ns.
set repair_margins {55 20}

# Repair again on the extracted routes, with hold in hand at the fast corner in func and shift.
# The flow times func alone before, where the scan inputs' paths are blocked.
# The setup margin covers the sign-off's 5% OCV and 12% more capacitance on the fitter's longest
# paths: with 0.3 ns in hand, a 5.8 ns path from the solver's running flag to the divider met by
# 0.24 ns here and missed by 0.07 ns at sign-off.
set eco_hold_margin 0.05
# A second round repairs what the first round's new routes broke
set eco_rounds 2
set eco_setup_margin 0.45

# Global routing: capacity kept back on Metal2 for pin access, and diodes sized to 30% under
# the antenna limits. The strip has Metal3 and Metal5 alone for its buses along the die, so
# those keep back little; the detailed router closed them without violations.
set grt_adjustments {Metal2 0.5 Metal3 0.1 Metal4-TopMetal1 0.05}
set antenna_margin 30

# Fill after routing: fill cells only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
