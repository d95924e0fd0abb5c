{
  "top": "cyllene_pcon",
  "files": [
    "rtl/gf1024_pkg.sv",
    "rtl/gf256_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/flush_leader.sv",
    "rtl/flush_follower.sv",
    "rtl/lane_ram.sv",
    "rtl/interleave_ram.sv",
    "rtl/chunk_ram.sv",
    "rtl/clock_control_sync_fall.sv",
    "rtl/clock_control_reset_flag.sv",
    "rtl/clock_control.sv",
    "rtl/ahb_regs_snapshot.sv",
    "rtl/revision_strap.sv",
    "rtl/ahb_regs_apply.sv",
    "rtl/ahb_regs.sv",
    "rtl/frl_rx_align.sv",
    "rtl/frl_rx_deskew.sv",
    "rtl/frl_rx_pack.sv",
    "rtl/frl_rx.sv",
    "rtl/lane_buffer_write.sv",
    "rtl/lane_buffer_read.sv",
    "rtl/lane_buffer.sv",
    "rtl/rs_decoder_input.sv",
    "rtl/rs_decoder_syndrome.sv",
    "rtl/rs_decoder_ribm.sv",
    "rtl/rs_decoder_chien.sv",
    "rtl/rs_decoder_inverse.sv",
    "rtl/rs_decoder_forney.sv",
    "rtl/rs_decoder_results.sv",
    "rtl/rs_decoder_delay_line.sv",
    "rtl/rs_decoder_output.sv",
    "rtl/rs_decoder.sv",
    "rtl/dp_tx_rs_encoder.sv",
    "rtl/dp_tx_scrambler.sv",
    "rtl/dp_tx_lane.sv",
    "rtl/dp_tx_read.sv",
    "rtl/dp_tx_write.sv",
    "rtl/dp_tx.sv",
    "rtl/bypass_pipe.sv",
    "rtl/chunk_extractor_header.sv",
    "rtl/chunk_extractor.sv",
    "rtl/chunk_fifo.sv",
    "rtl/fill_control.sv",
    "rtl/mtp_packer.sv",
    "rtl/cyllene_pcon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "frl_rx_clk",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "dp_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pix_clk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frl_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dp_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cyllene_pcon_tb",
    "files": [
      "tb/ahb_lite_master.sv",
      "tb/bypass_monitor.sv",
      "tb/chunk_scoreboard.sv",
      "tb/dp_monitor.sv",
      "tb/frl_source.sv",
      "tb/cyllene_pcon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_b",
      "+test=errors",
      "+test=core_reset",
      "+test=frl_reset",
      "+test=dp_reset",
      "+test=hclk_reset",
      "+test=registers",
      "+test=stopped_clock",
      "+test=bank_conflict",
      "+test=flush_core_resets +starter=none +trigger=start +offset=24.718 +width1=1.475 +gap=12.453 +width2=0.426 +lead=227.756",
      "+test=flush_core_resets_dp +starter=none +trigger=start +offset=11.210 +width1=25.209 +gap=20.005 +width2=2.383 +lead=385.591"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cyllene_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/1125/func_A.sdc"
    ]
  },
  "goal": {
    "figure": "rs_capacity_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
