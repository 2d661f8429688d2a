{
  "top": "ring_stop",
  "files": [
    "rtl/majorca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/stop_datapath.sv",
    "rtl/credit_tracker.sv",
    "rtl/starvation_monitor.sv",
    "rtl/inject_queue.sv",
    "rtl/inject_arbiter.sv",
    "rtl/address_eject.sv",
    "rtl/data_eject.sv",
    "rtl/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "spec": "doc/plan.rst",
  "model": "model/majorca_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "quadrant_tb",
    "files": [
      "rtl/sram_1r1w_128x64.sv",
      "rtl/reset_sync.sv",
      "rtl/register_block.sv",
      "rtl/bridge_egress.sv",
      "rtl/bridge_ingress.sv",
      "rtl/bridge_link.sv",
      "rtl/bridge_stop.sv",
      "rtl/quadrant.sv",
      "tb/quadrant_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_stop0",
    "plusargs": [
      "+test=workload",
      "+test=tile_stall +base=12",
      "+test=far_address",
      "+test=near_streams",
      "+test=starvation +ring=1 +base=0",
      "+test=illegal_dest",
      "+test=cross_stall +base=0",
      "+test=quadrant_reset",
      "+test=bridge_reset",
      "+test=registers +ring=1 +base=18",
      "+test=random +seed=1 +ring=1 +base=18",
      "+test=random +seed=2 +base=12"
    ]
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/ring_stop/config.mk",
    "sdc": [
      "constraints/ring_stop_func.sdc"
    ]
  }
}
