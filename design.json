{
  "top": "sccc_dec",
  "files": [
    "rtl/sccc_pkg.sv",
    "rtl/sccc_acs.sv",
    "rtl/sccc_clock_gate.sv",
    "rtl/sccc_config_capture.sv",
    "rtl/sccc_dec.sv",
    "rtl/sccc_decision_out.sv",
    "rtl/sccc_engine_boundary_store.sv",
    "rtl/sccc_engine_scale.sv",
    "rtl/sccc_engine_schedule.sv",
    "rtl/sccc_engine_subwindow_store.sv",
    "rtl/sccc_inner_channel.sv",
    "rtl/sccc_inner_derotate.sv",
    "rtl/sccc_inner_engine.sv",
    "rtl/sccc_inner_phase_sums.sv",
    "rtl/sccc_inner_projection.sv",
    "rtl/sccc_outer_engine.sv",
    "rtl/sccc_permute.sv",
    "rtl/sccc_phase_update.sv",
    "rtl/sccc_qpp_address.sv",
    "rtl/sccc_reset_sync.sv",
    "rtl/sccc_ring_node.sv",
    "rtl/sccc_sequencer.sv",
    "rtl/sccc_sram_128x64.sv",
    "rtl/sccc_sram_256x128.sv",
    "rtl/sccc_sram_256x32.sv",
    "rtl/sccc_status_counters.sv",
    "rtl/sccc_symbol_fetch.sv",
    "rtl/sccc_symbol_loader.sv",
    "rtl/sccc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sccc_dec_tb",
    "files": [
      "tb/symbol_source.sv",
      "tb/decision_sink.sv",
      "tb/ring_master.sv",
      "tb/sccc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=twice",
      "+test=saturated",
      "+test=phase",
      "+test=config",
      "+test=ring",
      "+test=malformed",
      "+test=core_reset +seed=1",
      "+test=ring_reset",
      "+test=both_resets +seed=2",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sccc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sccc_dec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
