# Ring-finder partition, hardened once and placed four times
include = "signoff/rrf_partition.limits.toml"
design = "designs/rrf_partition.json"

[files]
synth = "build/flow/rrf_partition/synth/rrf_partition.v"
def = "build/flow/rrf_partition/6_final.def"
gds = "build/flow/rrf_partition/rrf_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrf_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rrf_partition.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Port budgets of the specification's partition section: every functional
# pin is registered on both sides, and each level takes 35% of the period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["disp_data[28]", "disp_data[29]"]
reason = "spare bits of the hit word; the top uses bit 30 of the dispatch word to carry the event's overflow, bit 31 marks a word without a hit, and bits 29:28 carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# Peak workload: all four partitions in generations, then the fitter busy
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# Feed points: the north ends of the TopMetal1 straps, where the top's TopMetal2 straps join them
sources.VDD = [["TopMetal1", 90.28, 1012.5], ["TopMetal1", 220.28, 1012.5], ["TopMetal1", 350.28, 1012.5], ["TopMetal1", 480.28, 1012.5], ["TopMetal1", 610.28, 1012.5], ["TopMetal1", 740.28, 1012.5], ["TopMetal1", 870.28, 1012.5], ["TopMetal1", 1000.28, 1012.5], ["TopMetal1", 1130.28, 1012.5], ["TopMetal1", 1260.28, 1012.5], ["TopMetal1", 1390.28, 1012.5]]
sources.VSS = [["TopMetal1", 25.28, 1012.5], ["TopMetal1", 155.28, 1012.5], ["TopMetal1", 285.28, 1012.5], ["TopMetal1", 415.28, 1012.5], ["TopMetal1", 545.28, 1012.5], ["TopMetal1", 675.28, 1012.5], ["TopMetal1", 805.28, 1012.5], ["TopMetal1", 935.28, 1012.5], ["TopMetal1", 1065.28, 1012.5], ["TopMetal1", 1195.28, 1012.5], ["TopMetal1", 1325.28, 1012.5]]

