{
  "top": "emp_top",
  "files": [
    "rtl/emp_pkg.sv",
    "rtl/emp_sram_256x128.sv",
    "rtl/emp_rf_32x46.sv",
    "rtl/emp_clock_gate.sv",
    "rtl/emp_sync.sv",
    "rtl/emp_reset_sync.sv",
    "rtl/emp_ecc_encode.sv",
    "rtl/emp_ecc_decode.sv",
    "rtl/emp_lane_fifo.sv",
    "rtl/emp_bank_arbiter.sv",
    "rtl/emp_bank.sv",
    "rtl/emp_slice_result.sv",
    "rtl/emp_slice.sv",
    "rtl/emp_interleave.sv",
    "rtl/emp_input_buffer.sv",
    "rtl/emp_output_buffer.sv",
    "rtl/emp_reorder.sv",
    "rtl/emp_port.sv",
    "rtl/emp_lane_middle.sv",
    "rtl/emp_mgmt.sv",
    "rtl/emp_core_ctl.sv",
    "rtl/emp_reset_ctl.sv",
    "rtl/emp_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emp_tb",
    "files": [
      "tb/emp_tb_pkg.sv",
      "tb/emp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sharing",
      "+test=ecc",
      "+test=update",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset_control",
      "+test=mgmt_reset",
      "+test=clock_ratio",
      "+test=withdrawn",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/emp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "emp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emp_top/config.mk",
    "sdc": [
      "constraints/emp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
