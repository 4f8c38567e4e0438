{
  "top": "icm_quadrant",
  "files": [
    "rtl/icm_reset_pipe.sv",
    "rtl/icm_clock_gate.sv",
    "rtl/icm_pool_ram.sv",
    "rtl/icm_ecc_encode.sv",
    "rtl/icm_ecc_correct.sv",
    "rtl/icm_shadow_table.sv",
    "rtl/icm_return_queue.sv",
    "rtl/icm_shared_pool.sv",
    "rtl/icm_bank_check.sv",
    "rtl/icm_bank.sv",
    "rtl/icm_intake.sv",
    "rtl/icm_port.sv",
    "rtl/icm_slice.sv",
    "rtl/icm_skid_buffer.sv",
    "rtl/icm_round_robin_arbiter.sv",
    "rtl/icm_return_aggregator.sv",
    "rtl/icm_saturating_counter.sv",
    "rtl/icm_error_counters.sv",
    "rtl/icm_config_master.sv",
    "rtl/icm_init_sequencer.sv",
    "rtl/icm_ahb_slave.sv",
    "rtl/icm_register_block.sv",
    "rtl/icm_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "icm_quadrant_tb",
    "files": [
      "tb/icm_tb_pkg.sv",
      "tb/icm_quadrant_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_bank",
      "+test=ecc",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=forward",
      "+test=limits",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/icm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "icm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/icm_quadrant.sdc"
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
