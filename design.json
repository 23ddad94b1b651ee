{
  "top": "glaslyn_prf",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_sync.sv",
    "rtl/prf_ram_64x64.sv",
    "rtl/prf_bank.sv",
    "rtl/prf_arbiter.sv",
    "rtl/prf_read_xbar.sv",
    "rtl/prf_bypass.sv",
    "rtl/prf_replay.sv",
    "rtl/prf_predictor.sv",
    "rtl/prf_handshake.sv",
    "rtl/prf_event_counters.sv",
    "rtl/prf_ahb_slave.sv",
    "rtl/prf_control.sv",
    "rtl/glaslyn_prf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0713,
      "target_ns": 1.0713
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "glaslyn_prf_tb",
    "files": [
      "tb/prf_tb_pkg.sv",
      "tb/prf_tb_traffic.sv",
      "tb/glaslyn_prf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/conflicts.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/producer_two_ahead.hex",
      "tests/cases/random.hex",
      "tests/cases/reissue_bypass_miss.hex",
      "tests/cases/replayed_producer.hex",
      "tests/cases/training.hex",
      "tests/cases/workload.hex",
      "tests/cases/wrong_bank.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=replay",
      "+test=edges",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ahb",
      "+test=replayed_result,short_reset_counters",
      "+test=fab_reset_read,timed_out_read,cmd_stopped_clock",
      "+test=cases +cases=tests/cases/conflicts.hex,tests/cases/core_reset.hex,tests/cases/producer_two_ahead.hex,tests/cases/random.hex,tests/cases/reissue_bypass_miss.hex,tests/cases/replayed_producer.hex,tests/cases/training.hex,tests/cases/workload.hex,tests/cases/wrong_bank.hex"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prf_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/glaslyn_prf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sirsi and Aggarwal, Exploring the Limits of Port Reduction in Centralized Register Files, 22nd International Conference on VLSI Design, 2009"
    ]
  }
}
