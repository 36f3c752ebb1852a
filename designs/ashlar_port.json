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
  "bench": null,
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
