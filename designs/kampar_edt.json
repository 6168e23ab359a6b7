{
  "top": "kampar_edt",
  "files": [
    "rtl/kampar_pkg.sv",
    "rtl/kampar_axi_regs.sv",
    "rtl/kampar_bank_arbiter.sv",
    "rtl/kampar_bist_port.sv",
    "rtl/kampar_clock_gate.sv",
    "rtl/kampar_edt.sv",
    "rtl/kampar_ingest.sv",
    "rtl/kampar_keep_buffer.sv",
    "rtl/kampar_output_packer.sv",
    "rtl/kampar_request_queue.sv",
    "rtl/kampar_reset_sync.sv",
    "rtl/kampar_sequencer.sv",
    "rtl/kampar_sram_256x32.sv",
    "rtl/kampar_sram_512x64.sv",
    "rtl/kampar_tile_buffer.sv",
    "rtl/kampar_engine.sv",
    "rtl/kampar_engine_bist.sv",
    "rtl/kampar_engine_build.sv",
    "rtl/kampar_engine_divider.sv",
    "rtl/kampar_engine_fill.sv",
    "rtl/kampar_engine_pack.sv",
    "rtl/kampar_engine_read_fifo.sv",
    "rtl/kampar_engine_unpack.sv",
    "rtl/kampar_engine_write_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "axi_clk",
      "period_ns": 16.94,
      "target_ns": 16.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kampar_edt_tb",
    "files": [
      "tb/kampar_edt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases",
      "+test=axi",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kampar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "kampar_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kampar_edt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}