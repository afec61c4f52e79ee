{
  "top": "src_top",
  "files": [
    "rtl/src_pkg.sv",
    "rtl/src_top.sv",
    "rtl/src_request_port.sv",
    "rtl/src_sequencer.sv",
    "rtl/src_allocator.sv",
    "rtl/src_merge_queue.sv",
    "rtl/src_return_crossbar.sv",
    "rtl/src_result_buffer.sv",
    "rtl/src_result_ram.sv",
    "rtl/src_apb.sv",
    "rtl/src_reset_ctrl.sv",
    "rtl/src_reset_sync.sv",
    "rtl/src_sync.sv",
    "rtl/src_slice.sv",
    "rtl/src_bank_queue.sv",
    "rtl/src_lane.sv",
    "rtl/src_writeback.sv",
    "rtl/src_descriptor_table.sv",
    "rtl/src_result_queue.sv",
    "rtl/src_meter_refresh.sv",
    "rtl/src_bank_ram.sv",
    "rtl/src_clock_gate.sv"
  ],
  "inc": [],
  "defines": [
    "SRC_GRADE_1G"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "src_top_tb",
    "files": [
      "tb/src_ref_model.sv",
      "tb/src_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hot +seed=2",
      "+test=latency +seed=3",
      "+test=idle +seed=4",
      "+test=ordering +seed=5",
      "+test=limits +seed=6",
      "+test=descriptors +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=apb_errors +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/src_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "src_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/src_top_1g.func.sdc"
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
