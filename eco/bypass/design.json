{
  "top": "remosaic",
  "files": [
    "build/bypass/src/rtl/remosaic.v",
    "build/bypass/src/rtl/rmx_aggregate.v",
    "build/bypass/src/rtl/rmx_axis_in.v",
    "build/bypass/src/rtl/rmx_axis_out.v",
    "build/bypass/src/rtl/rmx_candidates.v",
    "build/bypass/src/rtl/rmx_clock_gate.v",
    "build/bypass/src/rtl/rmx_clock_mux.v",
    "build/bypass/src/rtl/rmx_config.v",
    "build/bypass/src/rtl/rmx_feat_slot.v",
    "build/bypass/src/rtl/rmx_feature.v",
    "build/bypass/src/rtl/rmx_frame_ctrl.v",
    "build/bypass/src/rtl/rmx_max_select.v",
    "build/bypass/src/rtl/rmx_raw_slot.v",
    "build/bypass/src/rtl/rmx_similarity.v",
    "build/bypass/src/rtl/rmx_softmax.v",
    "build/bypass/src/rtl/rmx_sram_feat.v",
    "build/bypass/src/rtl/rmx_sram_raw.v",
    "build/bypass/src/rtl/rmx_sync.v",
    "build/bypass/src/rtl/rmx_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "remosaic_tb",
    "files": [
      "build/bypass/src/tb/remosaic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +figures",
      "+test=config_sweep +scan_clock",
      "+test=malformed_frames",
      "+test=reset_mid +reset_stall=8",
      "+test=random +gap=20 +stall=20 +seed=7",
      "+test=stall +stall_after=500 +stall_cycles=80 +stall_every=400",
      "+test=bypass_full",
      "+test=bypass_small_w +stall=30 +seed=5",
      "+test=bypass_stall +stall_after=500 +stall_cycles=80 +stall_every=400",
      "+test=bypass_malformed +stall_after=1179 +stall_cycles=500",
      "+test=bypass_modes +gap=20 +stall=20 +seed=11",
      "+test=bypass_reset +reset_stall=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/remosaic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
