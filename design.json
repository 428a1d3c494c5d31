{
  "top": "ldpc_dec",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/xbar/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8824,
      "target_ns": 1.8824
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=truncate",
      "+test=offset",
      "+test=code_params",
      "+test=low_snr",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=4",
      "+test=core_reset +seed=2",
      "+test=axi_reset +seed=3",
      "+test=directed",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "ldpc_slice_ns",
    "ldpc_slice_we",
    "ldpc_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_dec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/microarchitecture.rst",
      "doc/constraints.rst"
    ]
  }
}
