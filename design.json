{
  "top": "cft",
  "files": [
    "rtl/cft.v",
    "rtl/cft_clock_gate.v",
    "rtl/cft_context.v",
    "rtl/cft_context_ram.v",
    "rtl/cft_crc.v",
    "rtl/cft_crc_rewind.v",
    "rtl/cft_egress.v",
    "rtl/cft_find_first.v",
    "rtl/cft_header.v",
    "rtl/cft_in_buffer.v",
    "rtl/cft_map_ram.v",
    "rtl/cft_reg_port.v",
    "rtl/cft_reset_sync.v",
    "rtl/cft_row_pool.v",
    "rtl/cft_scheduler.v",
    "rtl/cft_staging.v",
    "rtl/cft_staging_ram.v",
    "rtl/cft_sync.v",
    "rtl/cft_write_rotator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cft_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "model/cft_model.sv",
      "tb/cft_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adversarial",
      "+test=latency",
      "+test=errors",
      "+test=backpressure",
      "+test=flush",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_register",
      "+test=slots +seeds=2",
      "+test=registers",
      "+test=review",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cft_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cft_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_accepted_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
