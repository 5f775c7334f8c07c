{
  "top": "pinafore_chip",
  "files": [
    "build/pinafore6/src/rtl/acq_core.sv",
    "build/pinafore6/src/rtl/capture.sv",
    "build/pinafore6/src/rtl/cdc_fifo.sv",
    "build/pinafore6/src/rtl/clock_gate.sv",
    "build/pinafore6/src/rtl/clock_mux.sv",
    "build/pinafore6/src/rtl/combine.sv",
    "build/pinafore6/src/rtl/fe_sideband.sv",
    "build/pinafore6/src/rtl/macro_observe.sv",
    "build/pinafore6/src/rtl/mbist_collar.sv",
    "build/pinafore6/src/rtl/mbist_ctrl.sv",
    "build/pinafore6/src/rtl/pinafore_chip.sv",
    "build/pinafore6/src/rtl/regfile.sv",
    "build/pinafore6/src/rtl/reset_sync.sv",
    "build/pinafore6/src/rtl/scan_gate.sv",
    "build/pinafore6/src/rtl/sequencer.sv",
    "build/pinafore6/src/rtl/spi_slave.sv",
    "build/pinafore6/src/rtl/sram_1p_1024x32.sv",
    "build/pinafore6/src/rtl/sram_1p_1024x64.sv",
    "build/pinafore6/src/rtl/sram_2p_1024x32.sv",
    "build/pinafore6/src/rtl/sync_2ff.sv",
    "build/pinafore6/src/rtl/tap_ctrl.sv",
    "build/pinafore6/src/rtl/tie_cell.sv",
    "build/pinafore6/src/rtl/twiddle_rom.sv",
    "build/pinafore6/src/rtl/xform_path.sv"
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
      "build/pinafore6/src/tb/spi_host.sv",
      "build/pinafore6/src/tb/tap_host.sv",
      "build/pinafore6/src/tb/pinafore_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pinafore6/src/tests/cases"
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
  "model": "build/pinafore6/src/model/pinafore_model.py",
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
