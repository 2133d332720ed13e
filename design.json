{
  "top": "remosaic",
  "files": [
    "rtl/remosaic.v",
    "rtl/rmx_aggregate.v",
    "rtl/rmx_axis_in.v",
    "rtl/rmx_axis_out.v",
    "rtl/rmx_candidates.v",
    "rtl/rmx_clock_gate.v",
    "rtl/rmx_clock_mux.v",
    "rtl/rmx_config.v",
    "rtl/rmx_feat_slot.v",
    "rtl/rmx_feature.v",
    "rtl/rmx_frame_ctrl.v",
    "rtl/rmx_max_select.v",
    "rtl/rmx_raw_slot.v",
    "rtl/rmx_similarity.v",
    "rtl/rmx_softmax.v",
    "rtl/rmx_sram_feat.v",
    "rtl/rmx_sram_raw.v",
    "rtl/rmx_sync.v",
    "rtl/rmx_window.v"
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
      "tb/remosaic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +figures",
      "+test=config +scan_clock",
      "+test=status_wait +stall_after=1563 +stall_cycles=2000 +stall_every=1554",
      "+test=stall +stall_after=1000 +stall_cycles=10 +stall_every=700",
      "+test=malformed_lines",
      "+test=malformed_frames",
      "+test=reset_mid +reset_stall=8",
      "+test=edges",
      "+test=pause",
      "+test=random +gap=20 +stall=20 +seed=7",
      "+test=small_w +stall=30 +seed=3",
      "+test=stall +stall_after=500 +stall_cycles=80 +stall_every=400"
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
