{
  "top": "royston_ser",
  "files": [
    "rtl/royston_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/timebase.sv",
    "rtl/clk_rst.sv",
    "rtl/align_fifo_ram.sv",
    "rtl/grp_in.sv",
    "rtl/aligner.sv",
    "rtl/frame_builder.sv",
    "rtl/word_fifo.sv",
    "rtl/encoder_feed.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_encoder_pair.sv",
    "rtl/train_seq.sv",
    "rtl/lane_tx.sv",
    "rtl/gearbox.sv",
    "rtl/csr_read_port.sv",
    "rtl/csr_apb.sv",
    "rtl/royston_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_lane", "period_ns": 0.83334, "target_ns": 0.83334},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "royston_ser_tb",
    "files": [
      "tb/royston_tb_pkg.sv",
      "tb/royston_tb_clocks.sv",
      "tb/royston_tb_apb.sv",
      "tb/royston_tb_digitizer.sv",
      "tb/royston_tb_lane_checker.sv",
      "tb/royston_ser_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=skew +skew=40",
      "+test=groups",
      "+test=resets",
      "+test=resets_paused",
      "+test=realign",
      "+test=pause +seed=3",
      "+test=pause +seed=7",
      "+test=training",
      "+test=apb",
      "+test=discards +watchdog_us=300"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/royston_ser/setup.tcl", "sdc": ["constraints/royston_ser_func.sdc"]},
  "goal": {"figure": "bench_frame_interval_smp", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
