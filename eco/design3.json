{
  "top": "mazzano",
  "files": [
    "build/eco3/rtl/mazzano_pkg.sv",
    "build/eco3/rtl/sync2.sv",
    "build/eco3/rtl/clk_gate.sv",
    "build/eco3/rtl/clk_mux.sv",
    "build/eco3/rtl/sram_ring.sv",
    "build/eco3/rtl/sram_bank.sv",
    "build/eco3/rtl/clk_rst.sv",
    "build/eco3/rtl/smp_rx.sv",
    "build/eco3/rtl/chan_det.sv",
    "build/eco3/rtl/chan.sv",
    "build/eco3/rtl/sched.sv",
    "build/eco3/rtl/eng_table.sv",
    "build/eco3/rtl/eng_chirp.sv",
    "build/eco3/rtl/eng_cmul.sv",
    "build/eco3/rtl/eng_addr.sv",
    "build/eco3/rtl/eng_bfly.sv",
    "build/eco3/rtl/eng_logmag.sv",
    "build/eco3/rtl/eng_acc.sv",
    "build/eco3/rtl/eng_top.sv",
    "build/eco3/rtl/evq.sv",
    "build/eco3/rtl/res_tx.sv",
    "build/eco3/rtl/spi_slave.sv",
    "build/eco3/rtl/regs.sv",
    "build/eco3/rtl/tap.sv",
    "build/eco3/rtl/mbist.sv",
    "build/eco3/rtl/mazzano_core.sv",
    "build/eco3/rtl/mazzano.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "smp_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mazzano_tb",
    "files": [
      "build/eco3/tb/spi_host.sv",
      "build/eco3/tb/jtag_host.sv",
      "build/eco3/tb/sample_source.sv",
      "build/eco3/tb/result_monitor.sv",
      "build/eco3/tb/mazzano_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench",
      "tests/cases/table"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=regs",
      "+test=detect_low",
      "+test=detect_high",
      "+test=overflow",
      "+test=result",
      "+test=resets",
      "+test=mbist",
      "+test=timeout",
      "+test=deferred",
      "+test=wake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sf12_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Processor architectures and organisation for efficient application parallelism (K. Manolopoulos, Athens 2013)"
    ]
  }
}
