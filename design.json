{
  "top": "gambrel_jf",
  "files": [
    "rtl/background_regs.v",
    "rtl/cfg_bridge.v",
    "rtl/cfg_regs.v",
    "rtl/clock_gate.v",
    "rtl/exclusion_mask.v",
    "rtl/fit_accumulator.v",
    "rtl/flow_solver.v",
    "rtl/gambrel_jf.v",
    "rtl/input_stage.v",
    "rtl/jet_output.v",
    "rtl/jet_sorter.v",
    "rtl/jet_window.v",
    "rtl/line_buffer.v",
    "rtl/raw_store.v",
    "rtl/refit_accumulator.v",
    "rtl/reset_sync.v",
    "rtl/seed_finder.v",
    "rtl/sequencer.v",
    "rtl/sram_2port.v",
    "rtl/sub_lane.v",
    "rtl/sync_2ff.v",
    "rtl/trig_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7127,
      "target_ns": 0.7127
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gambrel_jf_tb",
    "files": [
      "build/src/tb/gambrel_jf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=seam",
      "+test=edges",
      "+test=extremes",
      "+test=settings",
      "+test=spacing",
      "+test=broken",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=jet_enable",
      "+test=sample_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gambrel_model.c",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": 140
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
