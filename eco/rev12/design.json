{
  "top": "skien_srr",
  "files": [
    "build/rev12/src/rtl/srr_pkg.sv",
    "build/rev12/src/rtl/srr_sync.sv",
    "build/rev12/src/rtl/srr_reset_sync.sv",
    "build/rev12/src/rtl/srr_clock_gate.sv",
    "build/rev12/src/rtl/srr_sram_256x128.sv",
    "build/rev12/src/rtl/srr_sram_256x32.sv",
    "build/rev12/src/rtl/srr_regfile_64x64.sv",
    "build/rev12/src/rtl/srr_intake.sv",
    "build/rev12/src/rtl/srr_resolver.sv",
    "build/rev12/src/rtl/srr_splitter.sv",
    "build/rev12/src/rtl/srr_scoreboard.sv",
    "build/rev12/src/rtl/srr_regfile.sv",
    "build/rev12/src/rtl/srr_bist.sv",
    "build/rev12/src/rtl/srr_tap.sv",
    "build/rev12/src/rtl/skien_srr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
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
    "top": "srr_tb",
    "files": [
      "build/rev12/src/tb/srr_ref_model.sv",
      "build/rev12/src/tb/srr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=bist_apb",
      "+test=bist_tap",
      "+test=resets +part=apb",
      "+test=resets +part=tap",
      "+test=cases",
      "+test=irq"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/srr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_command_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
