{
  "top": "salu",
  "files": [
    "rtl/salu_pkg.sv",
    "rtl/salu_unit.sv",
    "rtl/salu_unit_adder.sv",
    "rtl/salu_unit_alu.sv",
    "rtl/salu_unit_array.sv",
    "rtl/salu_unit_compare.sv",
    "rtl/salu_unit_decode.sv",
    "rtl/salu_unit_port.sv",
    "rtl/salu_unit_read.sv",
    "rtl/salu_unit_store.sv",
    "rtl/salu_unit_update.sv",
    "rtl/salu_regfile.sv",
    "rtl/salu_clock_gate.sv",
    "rtl/salu.sv",
    "rtl/salu_action.sv",
    "rtl/salu_apb.sv",
    "rtl/salu_control.sv",
    "rtl/salu_hash.sv",
    "rtl/salu_input.sv",
    "rtl/salu_lane.sv",
    "rtl/salu_output.sv",
    "rtl/salu_ram.sv",
    "rtl/salu_reset.sv",
    "rtl/salu_slot_table.sv",
    "rtl/salu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salu_tb",
    "files": [
      "tb/salu_model.sv",
      "tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4 +cycles=40000",
      "+test=hazards",
      "+test=hazards +seed=2",
      "+test=control",
      "+test=resets",
      "+test=configuration",
      "+test=xprop",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/salu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "salu_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/salu/config.mk",
    "sdc": [
      "constraints/salu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
