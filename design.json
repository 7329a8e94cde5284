{
  "top": "pontoon_cie",
  "files": [
    "rtl/cie_clock_gate.sv",
    "rtl/cie_clock_mux.sv",
    "rtl/cie_sync.sv",
    "rtl/cie_reset_sync.sv",
    "rtl/cie_reset_stage.sv",
    "rtl/cie_bank_ram.sv",
    "rtl/cie_queue_ram.sv",
    "rtl/cie_clock_unit.sv",
    "rtl/cie_lite_regs.sv",
    "rtl/cie_core_status.sv",
    "rtl/cie_mbist.sv",
    "rtl/cie_tap.sv",
    "rtl/cie_pixel_writer.sv",
    "rtl/cie_row_buffer.sv",
    "rtl/cie_record_input.sv",
    "rtl/cie_record_queue.sv",
    "rtl/cie_registration.sv",
    "rtl/cie_issue.sv",
    "rtl/cie_gather.sv",
    "rtl/cie_crosstalk.sv",
    "rtl/cie_phasing.sv",
    "rtl/cie_base_call.sv",
    "rtl/cie_result_output.sv",
    "rtl/pontoon_cie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pontoon_cie_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeregfile_128x64.sv",
      "tb/cie_model_pkg.sv",
      "tb/cie_tb_pkg.sv",
      "tb/pontoon_cie_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_lite +seed=4",
      "+test=reset_both +seed=5",
      "+test=edges +seed=6",
      "+test=tiles +seed=7",
      "+test=lag +seed=8",
      "+test=burst +seed=9",
      "+test=fullscale +seed=10",
      "+test=tap +seed=11",
      "+test=bist +seed=12 +mem_fault=u_bank_s2_p1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cie_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_cluster",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
