{
  "top": "irc_slice",
  "files": [
    "build/dual-age/src/rtl/common/irc_pkg.sv",
    "build/dual-age/src/rtl/common/irc_clock_gate.sv",
    "build/dual-age/src/rtl/common/irc_sram_128x64.sv",
    "build/dual-age/src/rtl/slice/irc_ldl_sched_pkg.sv",
    "build/dual-age/src/rtl/slice/irc_aligner.sv",
    "build/dual-age/src/rtl/slice/irc_cmul.sv",
    "build/dual-age/src/rtl/slice/irc_formatter.sv",
    "build/dual-age/src/rtl/slice/irc_joint_load.sv",
    "build/dual-age/src/rtl/slice/irc_ldl_engine.sv",
    "build/dual-age/src/rtl/slice/irc_matrix_store.sv",
    "build/dual-age/src/rtl/slice/irc_pair_reader.sv",
    "build/dual-age/src/rtl/slice/irc_pivot_recip.sv",
    "build/dual-age/src/rtl/slice/irc_site_buffer.sv",
    "build/dual-age/src/rtl/slice/irc_slice.sv",
    "build/dual-age/src/rtl/slice/irc_xcov_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.162574,
      "target_ns": 1.162574
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "irc_tb",
    "files": [
      "build/dual-age/src/rtl/common/irc_reset_sync.sv",
      "build/dual-age/src/rtl/common/irc_sync_2ff.sv",
      "build/dual-age/src/rtl/top/irc_bcast_stage.sv",
      "build/dual-age/src/rtl/top/irc_collector_stage.sv",
      "build/dual-age/src/rtl/top/irc_config_stage.sv",
      "build/dual-age/src/rtl/top/irc_credit_stage.sv",
      "build/dual-age/src/rtl/top/irc_egress_arbiter.sv",
      "build/dual-age/src/rtl/top/irc_egress_fifo.sv",
      "build/dual-age/src/rtl/top/irc_egress_out.sv",
      "build/dual-age/src/rtl/top/irc_event_counters.sv",
      "build/dual-age/src/rtl/top/irc_header_decode.sv",
      "build/dual-age/src/rtl/top/irc_ingress_fifo.sv",
      "build/dual-age/src/rtl/top/irc_regfile.sv",
      "build/dual-age/src/rtl/top/irc_reset_ctrl.sv",
      "build/dual-age/src/rtl/top/irc_result_path.sv",
      "build/dual-age/src/rtl/top/irc_skid_buffer.sv",
      "build/dual-age/src/rtl/top/irc_top.sv",
      "build/dual-age/src/tb/irc_tb_pkg.sv",
      "build/dual-age/src/tb/irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=egress +seed=4",
      "+test=skew +seed=5",
      "+test=drops +seed=6",
      "+test=remap +seed=7",
      "+test=events +seed=8",
      "+test=backpressure +seed=9",
      "+test=config +seed=10",
      "+test=stall_counters +seed=11",
      "+test=two_carriers +seed=12"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irc_slice/config.mk",
    "sdc": [
      "constraints/irc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rb_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
