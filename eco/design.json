{
  "top": "edenton_trg",
  "files": [
    "build/eco1/src/rtl/trg_pkg.sv",
    "build/eco1/src/rtl/trg_clock_mux.sv",
    "build/eco1/src/rtl/trg_clock_gate.sv",
    "build/eco1/src/rtl/trg_clock_delay.sv",
    "build/eco1/src/rtl/trg_clock_root.sv",
    "build/eco1/src/rtl/trg_sync.sv",
    "build/eco1/src/rtl/trg_reset_sync.sv",
    "build/eco1/src/rtl/trg_reset_tree.sv",
    "build/eco1/src/rtl/trg_timestamp.sv",
    "build/eco1/src/rtl/trg_handshake_source.sv",
    "build/eco1/src/rtl/trg_handshake_target.sv",
    "build/eco1/src/rtl/trg_ahb_slave.sv",
    "build/eco1/src/rtl/trg_sram_256x64.sv",
    "build/eco1/src/rtl/trg_sram_64x256.sv",
    "build/eco1/src/rtl/trg_sram_2clk_128x64.sv",
    "build/eco1/src/rtl/trg_capture.sv",
    "build/eco1/src/rtl/trg_nco.sv",
    "build/eco1/src/rtl/trg_interp.sv",
    "build/eco1/src/rtl/trg_ffe.sv",
    "build/eco1/src/rtl/trg_slicer.sv",
    "build/eco1/src/rtl/trg_mm_detector.sv",
    "build/eco1/src/rtl/trg_loop_filter.sv",
    "build/eco1/src/rtl/trg_descrambler.sv",
    "build/eco1/src/rtl/trg_pcs_4b3b.sv",
    "build/eco1/src/rtl/trg_pcs_80b81b.sv",
    "build/eco1/src/rtl/trg_frame_match.sv",
    "build/eco1/src/rtl/trg_fcs.sv",
    "build/eco1/src/rtl/trg_history.sv",
    "build/eco1/src/rtl/trg_record_builder.sv",
    "build/eco1/src/rtl/trg_record_fifo.sv",
    "build/eco1/src/rtl/trg_channel_regs.sv",
    "build/eco1/src/rtl/trg_channel_control.sv",
    "build/eco1/src/rtl/trg_channel.sv",
    "build/eco1/src/rtl/edenton_trg.sv"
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
      "build/eco1/src/tb/edenton_trg_tb_pkg.sv",
      "build/eco1/src/tb/edenton_trg_tb_stream.sv",
      "build/eco1/src/tb/edenton_trg_tb_trigger.sv",
      "build/eco1/src/tb/edenton_trg_tb.sv"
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
  "model": "build/eco1/src/model/expected.py",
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
