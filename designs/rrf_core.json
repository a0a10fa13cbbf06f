{
  "top": "rrf_core",
  "files": [
    "rtl/rrf_pkg.sv",
    "rtl/rrf_clock_gate.sv",
    "rtl/rrf_sync.sv",
    "rtl/rrf_mbist.sv",
    "rtl/rrf_sram_1p_256x32.sv",
    "rtl/rrf_sram_2p_256x16.sv",
    "rtl/rrf_hit_loader.sv",
    "rtl/rrf_comparator_column.sv",
    "rtl/rrf_neighbor_builder.sv",
    "rtl/rrf_ca_lane.sv",
    "rtl/rrf_ca_control.sv",
    "rtl/rrf_owner_table.sv",
    "rtl/rrf_chain_extractor.sv",
    "rtl/rrf_partition.sv",
    "rtl/rrf_reset_sync.sv",
    "rtl/rrf_pitch_delay.sv",
    "rtl/rrf_chain_channel.sv",
    "rtl/rrf_test_control.sv",
    "rtl/rrf_tap.sv",
    "rtl/rrf_bist_control.sv",
    "rtl/rrf_ahb_regs.sv",
    "rtl/rrf_event_buffer.sv",
    "rtl/rrf_fit_multiplier.sv",
    "rtl/rrf_fit_moment.sv",
    "rtl/rrf_fit_accumulator.sv",
    "rtl/rrf_fit_divider.sv",
    "rtl/rrf_fit_solver.sv",
    "rtl/rrf_ring_output.sv",
    "rtl/rrf_fitter.sv",
    "rtl/rrf_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrf_tb",
    "files": [
      "tb/rrf_tb_hits.sv",
      "tb/rrf_tb_rings.sv",
      "tb/rrf_tb_ahb.sv",
      "tb/rrf_tb_tap.sv",
      "tb/rrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=cycles",
      "+test=caps",
      "+test=claims",
      "+test=order",
      "+test=backtoback",
      "+test=spread",
      "+test=reconfig",
      "+test=ahb",
      "+test=bist",
      "+test=resets",
      "+test=teststart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rrf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "rrf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rrf_core.tcl",
    "sdc": [
      "constraints/rrf_core.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}