{
  "top": "ashlar_port",
  "files": [
    "rtl/common/ashlar_async_fifo.sv",
    "rtl/common/ashlar_hash.sv",
    "rtl/common/ashlar_icg.sv",
    "rtl/common/ashlar_sync.sv",
    "rtl/port/ashlar_egress.sv",
    "rtl/port/ashlar_lookup.sv",
    "rtl/port/ashlar_port.sv",
    "rtl/port/ashlar_tracker.sv",
    "rtl/port/ashlar_victim_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ashlar_tb",
    "files": [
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
      "rtl/top/ashlar_reset_sync.sv",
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
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
