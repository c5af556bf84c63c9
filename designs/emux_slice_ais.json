{
  "top": "emux_slice",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_sp_256x128.sv",
    "build/eco/src/rtl/slice_feed.sv",
    "build/eco/src/rtl/slice_fifo.sv",
    "build/eco/src/rtl/slice_gmp.sv",
    "build/eco/src/rtl/slice_fetch.sv",
    "build/eco/src/rtl/slice_scatter.sv",
    "build/eco/src/rtl/slice_stage.sv",
    "build/eco/src/rtl/slice_out.sv",
    "build/eco/src/rtl/slice_regs.sv",
    "build/eco/src/rtl/emux_slice.sv"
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
      "build/eco/src/rtl/sync_bit.sv",
      "build/eco/src/rtl/sram_2p_128x64.sv",
      "build/eco/src/rtl/ingest_rx.sv",
      "build/eco/src/rtl/ingest_crc.sv",
      "build/eco/src/rtl/ingest_lookup.sv",
      "build/eco/src/rtl/ingest_queue.sv",
      "build/eco/src/rtl/ingest_steer.sv",
      "build/eco/src/rtl/ingest_regs.sv",
      "build/eco/src/rtl/emux_ingest.sv",
      "build/eco/src/rtl/emux_rstgen.sv",
      "build/eco/src/rtl/emux_timing.sv",
      "build/eco/src/rtl/emux_apb.sv",
      "build/eco/src/rtl/emux_cfgx.sv",
      "build/eco/src/rtl/emux_cfg_station.sv",
      "build/eco/src/rtl/emux_station.sv",
      "build/eco/src/rtl/emux_retime.sv",
      "build/eco/src/rtl/emux.sv",
      "build/eco/src/tb/emux_tb_pkg.sv",
      "build/eco/src/tb/emux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
  "model": "build/eco/src/model/emux_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emux_slice_ais/config.mk",
    "sdc": [
      "constraints/emux_slice.sdc"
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
