{
  "top": "westerly_trs",
  "files": [
    "build/eco/rtl/trs_sync.sv",
    "build/eco/rtl/trs_clkgate.sv",
    "build/eco/rtl/trs_sram_1p512x64.sv",
    "build/eco/rtl/trs_sram_2p512x32.sv",
    "build/eco/rtl/trs_clkrst.sv",
    "build/eco/rtl/trs_event_flag.sv",
    "build/eco/rtl/trs_axil_regs.sv",
    "build/eco/rtl/trs_frame_in.sv",
    "build/eco/rtl/trs_map_dma.sv",
    "build/eco/rtl/trs_map_seq.sv",
    "build/eco/rtl/trs_lane.sv",
    "build/eco/rtl/trs_acc_pair.sv",
    "build/eco/rtl/trs_overflow_stage.sv",
    "build/eco/rtl/trs_readout.sv",
    "build/eco/rtl/westerly_trs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "axil_clk", "period_ns": 16.666, "target_ns": 16.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "westerly_trs_tb",
    "files": ["build/eco/tb/westerly_trs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_min +seed=2",
      "+test=rows",
      "+test=window",
      "+test=wrap",
      "+test=status",
      "+test=drain",
      "+test=regs",
      "+test=scroll"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trs_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/westerly_trs.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 2048},
  "lineage": {"kind": "own", "documents": []}
}
