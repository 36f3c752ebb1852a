{
  "top": "ashlar_ipt",
  "files": [
    "rtl/common/ashlar_async_fifo.sv",
    "rtl/common/ashlar_hash.sv",
    "rtl/common/ashlar_icg.sv",
    "rtl/common/ashlar_sync.sv",
    "rtl/port/ashlar_egress.sv",
    "rtl/port/ashlar_lookup.sv",
    "rtl/port/ashlar_port.sv",
    "rtl/port/ashlar_tracker.sv",
    "rtl/port/ashlar_victim_cache.sv",
    "rtl/core/ashlar_core_pkg.sv",
    "rtl/core/ashlar_anchor_bank.sv",
    "rtl/core/ashlar_core.sv",
    "rtl/core/ashlar_credit_pool.sv",
    "rtl/core/ashlar_crossbar.sv",
    "rtl/core/ashlar_epoch_tracker.sv",
    "rtl/core/ashlar_event_counters.sv",
    "rtl/core/ashlar_input_queue.sv",
    "rtl/core/ashlar_inverted_bank.sv",
    "rtl/core/ashlar_request_router.sv",
    "rtl/core/ashlar_response_network.sv",
    "rtl/core/ashlar_round_robin.sv",
    "rtl/core/ashlar_skid_queue.sv",
    "rtl/core/ashlar_sram_anchor.sv",
    "rtl/core/ashlar_sram_entry.sv",
    "rtl/core/ashlar_update_engine.sv",
    "rtl/top/ashlar_ahb_slave.sv",
    "rtl/top/ashlar_clock_mux.sv",
    "rtl/top/ashlar_command_sync.sv",
    "rtl/top/ashlar_ipt.sv",
    "rtl/top/ashlar_pass_stage.sv",
    "rtl/top/ashlar_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "host0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ashlar_tb",
    "files": [
      "tests/models/fakeram_256x64.sv",
      "tests/models/fakeram7_2048x39.sv",
      "tb/ashlar_tb_pkg.sv",
      "tb/ashlar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=chain_limits",
      "+test=latency",
      "+test=one_bank",
      "+test=reset_mclk",
      "+test=reset_host",
      "+test=reset_ahb",
      "+test=delete_in_flight"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ashlar_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39",
    "ashlar_port"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_sustained_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
