{
  "top": "bru",
  "files": [
    "rtl/bru_pkg.sv",
    "rtl/bru.sv",
    "rtl/bru_address_gen.sv",
    "rtl/bru_align.sv",
    "rtl/bru_clock_gate.sv",
    "rtl/bru_datapath.sv",
    "rtl/bru_decompose.sv",
    "rtl/bru_read_crossbar.sv",
    "rtl/bru_reg_cfg.sv",
    "rtl/bru_reg_clk.sv",
    "rtl/bru_registers.sv",
    "rtl/bru_reset_sync.sv",
    "rtl/bru_rotate_subtract.sv",
    "rtl/bru_scheduler.sv",
    "rtl/bru_slot_control.sv",
    "rtl/bru_sram.sv",
    "rtl/bru_store.sv",
    "rtl/bru_stream_in.sv",
    "rtl/bru_stream_out.sv",
    "rtl/bru_sync.sv",
    "rtl/bru_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bru_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/bru_tb_pkg.sv",
      "tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/steps.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=amounts +seed=1",
      "+test=cases +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_clk +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=registers +seed=1",
      "+test=overwrite +seed=1",
      "+test=scenarios +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bru_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/bru_func.sdc"
    ]
  },
  "goal": {
    "figure": "step_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
