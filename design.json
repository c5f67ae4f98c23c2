{
  "top": "npd",
  "files": [
    "rtl/npd_pkg.sv",
    "rtl/npd_clock_gate.sv",
    "rtl/npd_reset_sync.sv",
    "rtl/npd_sram_sp.sv",
    "rtl/npd_sram_tp.sv",
    "rtl/npd_replay_in.sv",
    "rtl/npd_combiner.sv",
    "rtl/npd_beam_transform.sv",
    "rtl/npd_corner_turn.sv",
    "rtl/npd_sequencer.sv",
    "rtl/npd_hop_gen.sv",
    "rtl/npd_lane.sv",
    "rtl/npd_timing_search.sv",
    "rtl/npd_report.sv",
    "rtl/npd_regs.sv",
    "rtl/npd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.7, "target_ns": 8.7},
    {"port": "clk_cfg", "period_ns": 17.4, "target_ns": 17.4}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "spec": "doc/plan.rst",
  "model": "model/npd_model.py",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/npd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []},
  "bench": {
    "top": "npd_tb",
    "files": ["tb/npd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=gaps +seed=2",
      "+test=reps",
      "+test=saturation",
      "+test=threshold",
      "+test=ties",
      "+test=framing +seed=3",
      "+test=resets +seed=4",
      "+test=axi +seed=5"
    ]
  }
}
