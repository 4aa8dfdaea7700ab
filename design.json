{
  "top": "edenton_trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_clock_delay.sv",
    "rtl/trg_clock_root.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_reset_tree.sv",
    "rtl/trg_timestamp.sv",
    "rtl/trg_handshake_source.sv",
    "rtl/trg_handshake_target.sv",
    "rtl/trg_ahb_slave.sv",
    "rtl/trg_sram_256x64.sv",
    "rtl/trg_sram_64x256.sv",
    "rtl/trg_sram_2clk_128x64.sv",
    "rtl/trg_capture.sv",
    "rtl/trg_nco.sv",
    "rtl/trg_interp.sv",
    "rtl/trg_ffe.sv",
    "rtl/trg_slicer.sv",
    "rtl/trg_mm_detector.sv",
    "rtl/trg_loop_filter.sv",
    "rtl/trg_descrambler.sv",
    "rtl/trg_pcs_4b3b.sv",
    "rtl/trg_pcs_80b81b.sv",
    "rtl/trg_frame_match.sv",
    "rtl/trg_fcs.sv",
    "rtl/trg_history.sv",
    "rtl/trg_record_builder.sv",
    "rtl/trg_record_fifo.sv",
    "rtl/trg_channel_regs.sv",
    "rtl/trg_channel_control.sv",
    "rtl/trg_channel.sv",
    "rtl/edenton_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_acq",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "edenton_trg_tb",
    "files": [
      "tb/edenton_trg_tb_pkg.sv",
      "tb/edenton_trg_tb_stream.sv",
      "tb/edenton_trg_tb_trigger.sv",
      "tb/edenton_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=t1_100",
      "+test=w960",
      "+test=lengths",
      "+test=tables",
      "+test=smp_reset",
      "+test=acq_reset",
      "+test=hclk_reset",
      "+test=restart",
      "+test=phase_step",
      "+test=stopped_clock",
      "+test=lock_adapt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/expected.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_rate_mbd",
    "claimed": 750.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
