{
  "top": "gambrel_jf",
  "files": [
    "build/eco1/src/rtl/background_regs.v",
    "build/eco1/src/rtl/cfg_bridge.v",
    "build/eco1/src/rtl/cfg_regs.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/exclusion_mask.v",
    "build/eco1/src/rtl/fit_accumulator.v",
    "build/eco1/src/rtl/flow_solver.v",
    "build/eco1/src/rtl/gambrel_jf.v",
    "build/eco1/src/rtl/input_stage.v",
    "build/eco1/src/rtl/jet_output.v",
    "build/eco1/src/rtl/jet_sorter.v",
    "build/eco1/src/rtl/jet_window.v",
    "build/eco1/src/rtl/line_buffer.v",
    "build/eco1/src/rtl/raw_store.v",
    "build/eco1/src/rtl/refit_accumulator.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/seed_finder.v",
    "build/eco1/src/rtl/sequencer.v",
    "build/eco1/src/rtl/sram_2port.v",
    "build/eco1/src/rtl/sub_lane.v",
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/trig_table.v"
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
      "build/eco1/src/tb/gambrel_jf_tb.sv"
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
