{
  "top": "xte",
  "files": [
    "rtl/xte_pkg.sv",
    "rtl/xte_tables_pkg.sv",
    "rtl/xte_sync.sv",
    "rtl/xte_reset_sync.sv",
    "rtl/xte_clock_gate.sv",
    "rtl/xte_sram_256x48.sv",
    "rtl/xte_sram_64x64.sv",
    "rtl/xte_sram_256x64.sv",
    "rtl/xte_axi_slave.sv",
    "rtl/xte_regfile.sv",
    "rtl/xte_sequencer.sv",
    "rtl/xte_ingest.sv",
    "rtl/xte_bank_port.sv",
    "rtl/xte_search_lane.sv",
    "rtl/xte_search.sv",
    "rtl/xte_result_port.sv",
    "rtl/xte_interp.sv",
    "rtl/xte_rotator.sv",
    "rtl/xte_outstage.sv",
    "rtl/xte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "axi_clk",
      "period_ns": 14.54,
      "target_ns": 14.54
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xte_tb",
    "files": [
      "tb/xte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=sustained",
      "+test=backpressure +seed=1",
      "+test=backtoback",
      "+test=ties",
      "+test=window",
      "+test=commands +seed=2",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers +seed=3",
      "+test=reconfig",
      "+test=hazards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xte_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xte.sdc"
    ]
  },
  "goal": {
    "figure": "bench_path_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
