{
  "top": "echo_canceller",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/search_csa_tree.sv",
    "rtl/apb_regs.sv",
    "rtl/core_regs.sv",
    "rtl/window_ctrl.sv",
    "rtl/frac_interp.sv",
    "rtl/delay_tracker.sv",
    "rtl/tap_cluster.sv",
    "rtl/tap_read_mux.sv",
    "rtl/residual_combiner.sv",
    "rtl/power_est.sv",
    "rtl/correlator.sv",
    "rtl/search_ctrl.sv",
    "rtl/map_ctrl.sv",
    "rtl/cluster_placer.sv",
    "rtl/echo_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.042,
      "target_ns": 9.042
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_canceller_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/echo_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=drift",
      "+test=search",
      "+test=restart",
      "+test=level",
      "+test=misc",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/echo_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
