# Ring-finding core, top level
include = "signoff/rrf_core.limits.toml"
design = "designs/rrf_core.json"
patience = 3

[files]
synth = "build/flow/rrf_core/synth/rrf_core.v"
def = "build/flow/rrf_core/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rrf_core.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rrf_core.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "rrf_partition"
lef = "build/flow/rrf_partition/views/rrf_partition.lef"
gds = "build/flow/rrf_partition/rrf_partition.gds"
lib = { slow = "build/flow/rrf_partition/views/rrf_partition_slow.lib", typical = "build/flow/rrf_partition/views/rrf_partition_typ.lib", fast = "build/flow/rrf_partition/views/rrf_partition_fast.lib" }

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
