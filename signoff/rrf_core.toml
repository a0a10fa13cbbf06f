# Ring-finding core, top level
include = "signoff/rrf_core.limits.toml"
design = "designs/rrf_core.json"
patience = 3

[files]
synth = "build/flow/rrf_core/synth/rrf_core.v"
def = "build/flow/rrf_core/6_final.def"
gds = "build/flow/rrf_core/rrf_core.gds"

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
report = "build/signoff/full_rrf_partition/report.json"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "hit_data[28]", "hit_data[29]", "hit_data[30]"]
reason = "htrans bit 1 alone tells a transfer from IDLE or BUSY; every writable field lies in the low 16 bits of its register; hit bits 30:28 are spare and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# Peak workload: all four partitions in generations while the fitter works on earlier events' chains
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# Feed points: the five taps a net on the north edge, where the chip's TopMetal2 trunks end
sources.VDD = [["TopMetal2", 571.87, 1263.86], ["TopMetal2", 1715.615, 1263.86], ["TopMetal2", 2859.36, 1263.86], ["TopMetal2", 4003.105, 1263.86], ["TopMetal2", 5146.85, 1263.86]]
sources.VSS = [["TopMetal2", 639.87, 1263.86], ["TopMetal2", 1810.115, 1263.86], ["TopMetal2", 2914.86, 1263.86], ["TopMetal2", 4085.105, 1263.86], ["TopMetal2", 5189.85, 1263.86]]

# Clock-domain crossings between tck and clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_report_q", "u_bist.ack_q", "u_bist.echo_q", "u_tap.test_mode_q"]
reason = "BIST done, the signature copy acknowledge and the echo of the start line enter tck, and the test-mode bit enters clk, through two-stage synchronizers; the echo changes at least one clk cycle after done, so tck never sees the echo of a start before the done that the start drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_line_q", "u_tap.request_q"]
reason = "the BIST start line and the signature request toggle enter clk through a two-stage synchronizer; the start line changes only after clk has echoed its last level, so clk sees every level it takes"

[[crossing]]
scheme = "qualified"
from = ["u_tap.copy_select_q"]
to = ["u_bist.col_q", "u_bist.sel_q", "u_bist.slot_q", "u_bist.valid_q"]
reason = "the copy selection changes only at the tck edge that changes the request toggle (rst_n clears both together), and the TAP changes the toggle only after the previous request is acknowledged, so clk loads the selection on the synchronized toggle at least two clk cycles after it settled"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_q", "u_bist.holding_q"]
to = ["u_tap.dr_q"]
reason = "the TAP captures pass/fail only with the synchronized done bit and the holding register only with the ready bit, which needs the synchronized acknowledge of the latest request; fail settles a clk cycle before the reported done rises, a new start drops the reported done before clk clears fail and the TAP holds done at 0 from the start until clk echoes it, and a copy never runs beside a BIST, so both are static while their bit reads 1; rst_n clears them on clk cycles after the TAP's own reset has dropped done and ready, when a changing fail is captured only beside a done of 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_bist.u_tck_reset.stage1_q", "u_bist.u_tck_reset.stage2_q"]
modes = ["func"]
stages = 2
reason = "the core reset clears a two-stage reset synchronizer on tck asynchronously and is released through it; its output clears the TAP's copy request at once and masks done and ready, and at its release the done and acknowledge stages already show the values that rst_n cleared on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "the core reset clears the two-stage reset synchronizer asynchronously and is released through it; a settling register without a clear takes the synchronizer's output alone, so the reset registers behind it never sample a changing input"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the settling register takes scan data through its scan mux; the test program holds rst_n inactive during a scan test"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset is asynchronous as IEEE 1149.1 requires; it clears the controller, the instruction and the test bits on tck directly, and the test program holds tck still while trst_n is released"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data: in func the scan enable is held at 0, so the partitions' scan inputs are not read"

