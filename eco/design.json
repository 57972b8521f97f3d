{
  "top": "amv",
  "files": [
    "build/eco2/src/rtl/amv_pkg.sv",
    "build/eco2/src/rtl/amv_reset_sync.sv",
    "build/eco2/src/rtl/amv_clock_gate.sv",
    "build/eco2/src/rtl/amv_sram_256x128.sv",
    "build/eco2/src/rtl/amv_sram_256x64.sv",
    "build/eco2/src/rtl/amv_sram_256x32.sv",
    "build/eco2/src/rtl/amv_sram_64x256.sv",
    "build/eco2/src/rtl/amv_bypass.sv",
    "build/eco2/src/rtl/amv_axi_regs.sv",
    "build/eco2/src/rtl/amv_core_status.sv",
    "build/eco2/src/rtl/amv_intake.sv",
    "build/eco2/src/rtl/amv_fetch.sv",
    "build/eco2/src/rtl/amv_gradient.sv",
    "build/eco2/src/rtl/amv_inherit.sv",
    "build/eco2/src/rtl/amv_construct.sv",
    "build/eco2/src/rtl/amv_prune.sv",
    "build/eco2/src/rtl/amv_setup.sv",
    "build/eco2/src/rtl/amv_builder.sv",
    "build/eco2/src/rtl/amv_lane.sv",
    "build/eco2/src/rtl/amv_field.sv",
    "build/eco2/src/rtl/amv_row_copy.sv",
    "build/eco2/src/rtl/amv_writeback.sv",
    "build/eco2/src/rtl/amv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "byp_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "byp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amv_tb",
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "files": [
      "build/eco2/src/model/amv_model_pkg.sv",
      "build/eco2/src/tb/amv_tb_pkg.sv",
      "build/eco2/src/tb/amv_scoreboard_pkg.sv",
      "build/eco2/src/tb/amv_directed_pkg.sv",
      "build/eco2/src/tb/amv_tb_if.sv",
      "build/eco2/src/tb/amv_agents_pkg.sv",
      "build/eco2/src/tb/amv_tests_pkg.sv",
      "build/eco2/src/tb/amv_reset_watch.sv",
      "build/eco2/src/tb/amv_axi_master.sv",
      "build/eco2/src/tb/amv_intake_driver.sv",
      "build/eco2/src/tb/amv_field_monitor.sv",
      "build/eco2/src/tb/amv_bypass_checker.sv",
      "build/eco2/src/tb/amv_tb.sv"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=axi",
      "+test=resets",
      "+test=bypass",
      "+test=outside",
      "+test=outside_control",
      "+test=outside_random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/amv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/amv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_pairs_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
