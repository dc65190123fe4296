{
  "top": "qeshm_ubd",
  "files": [
    "rtl/ubd_pkg.sv",
    "rtl/qeshm_ubd.sv",
    "rtl/ubd_async_fifo.sv",
    "rtl/ubd_clock_gate.sv",
    "rtl/ubd_concatenator.sv",
    "rtl/ubd_config_engine.sv",
    "rtl/ubd_config_port.sv",
    "rtl/ubd_config_registers.sv",
    "rtl/ubd_context_engine.sv",
    "rtl/ubd_context_ram.sv",
    "rtl/ubd_core.sv",
    "rtl/ubd_egress.sv",
    "rtl/ubd_grant_ram.sv",
    "rtl/ubd_grant_resolver.sv",
    "rtl/ubd_header_checker.sv",
    "rtl/ubd_ingress.sv",
    "rtl/ubd_leftover_cache.sv",
    "rtl/ubd_leftover_ram.sv",
    "rtl/ubd_misfit_counter.sv",
    "rtl/ubd_reset_sync.sv",
    "rtl/ubd_sequence_ram.sv",
    "rtl/ubd_slot_allocator.sv",
    "rtl/ubd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sched",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sched_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qeshm_ubd_tb",
    "files": [
      "tb/qeshm_ubd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=interleave +seed=3",
      "+test=misfit +seed=4",
      "+test=header +seed=5",
      "+test=backpressure +seed=6",
      "+test=mapload +seed=7",
      "+test=review +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_sched +seed=10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ubd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/qeshm_ubd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
