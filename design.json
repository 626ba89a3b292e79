{
  "top": "loess_h2s",
  "files": [
    "rtl/loess_pkg.sv",
    "rtl/anc_formatter.sv",
    "rtl/cdc_snapshot.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/hdmi_input.sv",
    "rtl/input_fifo.sv",
    "rtl/line_buffer.sv",
    "rtl/link_framer.sv",
    "rtl/output_fifo.sv",
    "rtl/pass_through.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/reset_sync.sv",
    "rtl/splitter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/loess_h2s.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_hdmi",
      "period_ns": 1.683502,
      "target_ns": 1.683502
    },
    {
      "port": "clk_sdi",
      "period_ns": 3.367003,
      "target_ns": 3.367003
    },
    {
      "port": "clk_pass",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_hdmi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sdi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loess_h2s_tb",
    "files": [
      "tb/loess_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/hdmi_source.sv",
      "tb/sdi_link_monitor.sv",
      "tb/loess_h2s_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/expected"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=axi_reset",
      "+test=raster",
      "+test=reset_hdmi",
      "+test=reset_core",
      "+test=reset_sdi",
      "+test=reset_all",
      "+test=drops_underflow",
      "+test=anc",
      "+test=pass",
      "+test=realign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/loess_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
