{
  "top": "rosefinch_ha",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_reset_tree.sv",
    "rtl/ha_dir_ram.sv",
    "rtl/ha_buf_ram.sv",
    "rtl/ha_ace_port.sv",
    "rtl/ha_intake.sv",
    "rtl/ha_tracker.sv",
    "rtl/ha_dir_bank.sv",
    "rtl/ha_snoop.sv",
    "rtl/ha_databuf.sv",
    "rtl/ha_mem_if.sv",
    "rtl/ha_csr.sv",
    "rtl/rosefinch_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mem_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rosefinch_ha_tb",
    "files": [
      "tb/ha_tb_fault_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ha_tb_pkg.sv",
      "tb/ha_ref_model.sv",
      "tb/ha_tb_ace_agent.sv",
      "tb/ha_tb_mem_model.sv",
      "tb/rosefinch_ha_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=same_set",
      "+test=races",
      "+test=evict",
      "+test=parity",
      "+test=resets",
      "+test=core_reset",
      "+test=latency",
      "+test=csr_slverr"
    ],
    "seconds": 10
  },
  "spec": "doc/specification.rst",
  "model": "tb/ha_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rosefinch_ha.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
