{
  "top": "ldpc_slice_ns",
  "files": [
    "rtl/slice/*.sv",
    "rtl/common/ldpc_sram_256x64.sv",
    "rtl/common/ldpc_sram_256x32.sv",
    "rtl/common/ldpc_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "rtl/common/ldpc_sram_128x64.sv",
      "rtl/xbar/*.sv",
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
    "instance": "dut.g_slice[0].g_ns.u_slice",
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
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_slice.func.sdc"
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
