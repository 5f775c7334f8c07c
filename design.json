{
  "top": "pinafore_chip",
  "files": [
    "rtl/acq_core.sv",
    "rtl/capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/combine.sv",
    "rtl/fe_sideband.sv",
    "rtl/macro_observe.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pinafore_chip.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_gate.sv",
    "rtl/sequencer.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_ctrl.sv",
    "rtl/tie_cell.sv",
    "rtl/twiddle_rom.sv",
    "rtl/xform_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "smp_clk",
      "period_ns": 48.875,
      "target_ns": 48.875
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "pinafore_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/tap_host.sv",
      "tb/pinafore_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=resets",
      "+test=stride4",
      "+test=ties",
      "+test=noise",
      "+test=frontend",
      "+test=bist",
      "+test=mbist",
      "+test=grid_sum",
      "+test=stop_at_end",
      "+test=start_vs_mbist,status_end,block_numbering,mbist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pinafore_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
