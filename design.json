{
  "top": "mazzano",
  "files": [
    "rtl/mazzano_pkg.sv",
    "rtl/sync2.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_ring.sv",
    "rtl/sram_bank.sv",
    "rtl/clk_rst.sv",
    "rtl/smp_rx.sv",
    "rtl/chan_det.sv",
    "rtl/chan.sv",
    "rtl/sched.sv",
    "rtl/eng_table.sv",
    "rtl/eng_chirp.sv",
    "rtl/eng_cmul.sv",
    "rtl/eng_addr.sv",
    "rtl/eng_bfly.sv",
    "rtl/eng_logmag.sv",
    "rtl/eng_acc.sv",
    "rtl/eng_top.sv",
    "rtl/evq.sv",
    "rtl/res_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/mazzano_core.sv",
    "rtl/mazzano.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "smp_clk", "period_ns": 31.25, "target_ns": 31.25},
    {"port": "spi_sclk", "period_ns": 100, "target_ns": 100},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mazzano_tb",
    "files": ["tb/spi_host.sv", "tb/jtag_host.sv", "tb/sample_source.sv", "tb/result_monitor.sv", "tb/mazzano_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=regs", "+test=detect_low", "+test=detect_high", "+test=overflow", "+test=result", "+test=resets", "+test=mbist", "+test=timeout", "+test=deferred", "+test=wake"]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sf12_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Processor architectures and organisation for efficient application parallelism (K. Manolopoulos, Athens 2013)"]}
}
