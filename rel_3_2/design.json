{
  "top": "cymbal_rcb",
  "files": [
    "build/rel_3_2/src/rtl/rcb_pkg.sv",
    "build/rel_3_2/src/rtl/rcb_ctl_pkg.sv",
    "build/rel_3_2/src/rtl/rcb_sync.sv",
    "build/rel_3_2/src/rtl/rcb_reset_sync.sv",
    "build/rel_3_2/src/rtl/rcb_clock_gate.sv",
    "build/rel_3_2/src/rtl/rcb_clock_mux.sv",
    "build/rel_3_2/src/rtl/rcb_pclk_mux.sv",
    "build/rel_3_2/src/rtl/rcb_handshake_src.sv",
    "build/rel_3_2/src/rtl/rcb_handshake_dst.sv",
    "build/rel_3_2/src/rtl/rcb_ram_256x128.sv",
    "build/rel_3_2/src/rtl/rcb_ram_256x64.sv",
    "build/rel_3_2/src/rtl/rcb_ram_2p64x64.sv",
    "build/rel_3_2/src/rtl/rcb_delay_line.sv",
    "build/rel_3_2/src/rtl/rcb_sign_stage.sv",
    "build/rel_3_2/src/rtl/rcb_branch.sv",
    "build/rel_3_2/src/rtl/rcb_detector.sv",
    "build/rel_3_2/src/rtl/rcb_datapath.sv",
    "build/rel_3_2/src/rtl/rcb_sequencer.sv",
    "build/rel_3_2/src/rtl/rcb_apb_read.sv",
    "build/rel_3_2/src/rtl/rcb_apb_write.sv",
    "build/rel_3_2/src/rtl/rcb_regs.sv",
    "build/rel_3_2/src/rtl/rcb_rate_switch.sv",
    "build/rel_3_2/src/rtl/rcb_core.sv",
    "build/rel_3_2/src/rtl/cymbal_rcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hs",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ls",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
    "top": "cymbal_rcb_tb",
    "files": [
      "build/rel_3_2/bench/tb/rcb_model_pkg.sv",
      "build/rel_3_2/bench/tb/cymbal_rcb_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rate_ls +seed=2",
      "+test=switch +seed=3",
      "+test=reset_alone +seed=4",
      "+test=reset_cross +seed=5",
      "+test=apb +seed=6",
      "+test=sequence +seed=7",
      "+test=detector +seed=8",
      "+test=delay +seed=9",
      "+test=swap_wrap +seed=10",
      "+test=lost_clock +seed=11",
      "+test=core_stopped +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rel_3_2/bench/tb/rcb_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_hs_1100mhz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Capitolo 3 - Progettazione di un'interfaccia SPI per bus AMBA APB"
    ]
  }
}
