{
  "top": "rob_top",
  "files": [
    "rtl/rob_sync.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_32x46.sv",
    "rtl/rob_bank_dependency.sv",
    "rtl/rob_bank_entries.sv",
    "rtl/rob_bank_picker.sv",
    "rtl/rob_bank_queue.sv",
    "rtl/rob_bank_storage.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_acquire_tracker.sv",
    "rtl/rob_alloc_stage.sv",
    "rtl/rob_apb_port.sv",
    "rtl/rob_core_registers.sv",
    "rtl/rob_fill_crossbar.sv",
    "rtl/rob_miss_buffer.sv",
    "rtl/rob_release_monitor.sv",
    "rtl/rob_reset_control.sv",
    "rtl/rob_return_arbiter.sv",
    "rtl/rob_return_crossbar.sv",
    "rtl/rob_skid_buffer.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "rob_top_tb",
    "files": [
      "tb/rob_reference_model.sv",
      "tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=same_line",
      "+test=acquire_order",
      "+test=contention",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=apb",
      "+test=errors",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_reference_model.sv",
  "macros": [
    "rob_bank",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top/config.mk",
    "sdc": [
      "constraints/rob_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
