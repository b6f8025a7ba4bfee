{
  "top": "doradito_cps",
  "files": [
    "rtl/cps_pkg.sv",
    "rtl/cps_axi.sv",
    "rtl/cps_axi_registers.sv",
    "rtl/cps_axi_slave.sv",
    "rtl/cps_bank.sv",
    "rtl/cps_clock_gate.sv",
    "rtl/cps_cmd.sv",
    "rtl/cps_datapath.sv",
    "rtl/cps_dep.sv",
    "rtl/cps_first_set.sv",
    "rtl/cps_handle_fifo.sv",
    "rtl/cps_hbm.sv",
    "rtl/cps_issue.sv",
    "rtl/cps_lane.sv",
    "rtl/cps_map.sv",
    "rtl/cps_reset_sync.sv",
    "rtl/cps_return.sv",
    "rtl/cps_sched.sv",
    "rtl/cps_sram_128x64.sv",
    "rtl/cps_sram_256x256.sv",
    "rtl/cps_sram_256x64.sv",
    "rtl/cps_xbar.sv",
    "rtl/doradito_cps.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cps_tb",
    "files": [
      "tb/cps_bench_pkg.sv",
      "tb/cps_tb.sv",
      "tb/cps_tb_axi.sv",
      "tb/cps_tb_cluster.sv",
      "tb/cps_tb_command.sv",
      "tb/cps_tb_hbm.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/cps_table.hex",
      "tb/cps_counts.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=arith8",
      "+test=arith32",
      "+test=slots",
      "+test=hbm",
      "+test=evict_hold",
      "+test=partner"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cps_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/doradito_cps_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
