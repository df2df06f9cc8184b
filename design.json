{
  "top": "tcf_chip",
  "files": [
    "rtl/tcf_sync.v",
    "rtl/tcf_reset_sync.v",
    "rtl/tcf_clock_gate.v",
    "rtl/tcf_sram.v",
    "rtl/tcf_async_fifo.v",
    "rtl/tcf_capture.v",
    "rtl/tcf_deskew_channel.v",
    "rtl/tcf_deskew.v",
    "rtl/tcf_glitch_channel.v",
    "rtl/tcf_glitch.v",
    "rtl/tcf_compressor.v",
    "rtl/tcf_record_buffer.v",
    "rtl/tcf_mbist.v",
    "rtl/tcf_drain.v",
    "rtl/tcf_spi.v",
    "rtl/tcf_regs.v",
    "rtl/tcf_core.v",
    "rtl/tcf_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "samp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "io_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcf_tb",
    "files": [
      "tb/tcf_model.sv",
      "tb/tcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=smoke",
      "+test=deskew",
      "+test=glitch",
      "+test=overrun",
      "+test=drain_order",
      "+test=spi",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_io",
      "+test=reset_all",
      "+test=virus",
      "+test=virus_data"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcf_chip.mk",
    "sdc": [
      "constraints/tcf_chip_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
