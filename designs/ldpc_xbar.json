{
  "top": "ldpc_xbar",
  "files": [
    "rtl/xbar/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": null,
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "rtl/common/*.sv",
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "tb/tb_pkg.sv",
      "tb/tb_axil_master.sv",
      "tb/tb_dec_monitor.sv",
      "tb/tb_rx_driver.sv",
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_xbar",
    "plusargs": [
      "+test=workload",
      "+test=early_term",
      "+test=hazard",
      "+test=truncate",
      "+test=offset",
      "+test=code_params",
      "+test=low_snr",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=4",
      "+test=core_reset +seed=2",
      "+test=axi_reset +seed=3",
      "+test=registers"
    ]
  },
  "spec": "doc/microarchitecture.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_xbar.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/microarchitecture.rst",
      "doc/constraints.rst"
    ]
  }
}
