{
  "top": "emux_ingest",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/ingest_rx.sv",
    "rtl/ingest_crc.sv",
    "rtl/ingest_lookup.sv",
    "rtl/ingest_queue.sv",
    "rtl/ingest_steer.sv",
    "rtl/ingest_regs.sv",
    "rtl/emux_ingest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "emux_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/sram_sp_256x128.sv",
      "rtl/slice_feed.sv",
      "rtl/slice_fifo.sv",
      "rtl/slice_gmp.sv",
      "rtl/slice_fetch.sv",
      "rtl/slice_scatter.sv",
      "rtl/slice_stage.sv",
      "rtl/slice_out.sv",
      "rtl/slice_regs.sv",
      "rtl/emux_slice.sv",
      "rtl/emux_rstgen.sv",
      "rtl/emux_timing.sv",
      "rtl/emux_apb.sv",
      "rtl/emux_cfgx.sv",
      "rtl/emux_cfg_station.sv",
      "rtl/emux_station.sv",
      "rtl/emux_retime.sv",
      "rtl/emux.sv",
      "tb/emux_tb_pkg.sv",
      "tb/emux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_ingest",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=errors",
      "+test=equal_rates",
      "+test=core_reset",
      "+test=flow_config",
      "+test=frame_pulse",
      "+test=apb_reset",
      "+test=reconfig",
      "+test=ais",
      "+test=ais_reset",
      "+test=chase_all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/emux_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emux_ingest/config.mk",
    "sdc": [
      "constraints/emux_ingest.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_valid_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.709/Y.1331, Interfaces for the optical transport network",
      "AMBA 3 APB Protocol Specification"
    ]
  }
}
