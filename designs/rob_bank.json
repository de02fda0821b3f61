{
  "top": "rob_bank",
  "files": [
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_32x46.sv",
    "rtl/rob_bank_dependency.sv",
    "rtl/rob_bank_entries.sv",
    "rtl/rob_bank_picker.sv",
    "rtl/rob_bank_queue.sv",
    "rtl/rob_bank_storage.sv",
    "rtl/rob_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_top_tb",
    "files": [
      "rtl/rob_sync.sv",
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
      "rtl/rob_top.sv",
      "tb/rob_reference_model.sv",
      "tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=same_line",
      "+test=acquire_order",
      "+test=contention",
      "+test=core_reset",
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
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_bank/config.mk",
    "sdc": [
      "constraints/rob_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_to_return_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
