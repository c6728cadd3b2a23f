{
  "top": "pspg",
  "files": [
    "rtl/pspg_clock_gate.sv",
    "rtl/pspg_reset_stage.sv",
    "rtl/pspg_sram_64x256.sv",
    "rtl/pspg_regfile_128x64.sv",
    "rtl/pspg_sram_256x128.sv",
    "rtl/pspg_lane_axis.sv",
    "rtl/pspg_lane_divider.sv",
    "rtl/pspg_lane.sv",
    "rtl/pspg_aem.sv",
    "rtl/pspg_strip.sv",
    "rtl/pspg_merge.sv",
    "rtl/pspg_format.sv",
    "rtl/pspg_ingest.sv",
    "rtl/pspg_regs.sv",
    "rtl/pspg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_axi",
      "period_ns": 1.882352,
      "target_ns": 1.882352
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
    "top": "pspg_tb",
    "files": [
      "tb/pspg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=stalls +seed=3",
      "+test=geometry,topology",
      "+test=long_records,bursts",
      "+test=capacity",
      "+test=capacity_stalls +seed=4",
      "+test=workload",
      "+test=reset_core +seed=5",
      "+test=reset_axi +seed=6",
      "+test=reset_both +seed=7",
      "+test=registers",
      "+test=done_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pspg_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pspg/setup.tcl",
    "sdc": [
      "constraints/pspg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
