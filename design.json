{
  "top": "hurley_ssbi",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/clock_gate.sv",
    "rtl/activity_hold.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_handshake.sv",
    "rtl/register_bank.sv",
    "rtl/sample_ingress.sv",
    "rtl/pass_scheduler.sv",
    "rtl/bank_addressing.sv",
    "rtl/bank_ram.sv",
    "rtl/working_memory.sv",
    "rtl/round_saturate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/twiddle_rom.sv",
    "rtl/radix4_butterfly.sv",
    "rtl/transform_datapath.sv",
    "rtl/squarer.sv",
    "rtl/qam_slicer.sv",
    "rtl/coefficient_ram.sv",
    "rtl/canceller.sv",
    "rtl/decision_egress.sv",
    "rtl/hurley_ssbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hurley_ssbi_tb",
    "files": [
      "tb/hurley_ssbi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=loading",
      "+test=rewrite",
      "+test=decision_stall",
      "+test=malformed",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=core_reset_sweep",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hurley_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/design.tcl",
    "sdc": [
      "constraints/hurley_ssbi.func.sdc",
      "constraints/hurley_ssbi.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
