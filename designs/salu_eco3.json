{
  "top": "salu",
  "files": [
    "build/eco3/tree/rtl/salu_pkg.sv",
    "build/eco3/tree/rtl/salu_unit.sv",
    "build/eco3/tree/rtl/salu_unit_adder.sv",
    "build/eco3/tree/rtl/salu_unit_alu.sv",
    "build/eco3/tree/rtl/salu_unit_array.sv",
    "build/eco3/tree/rtl/salu_unit_compare.sv",
    "build/eco3/tree/rtl/salu_unit_decode.sv",
    "build/eco3/tree/rtl/salu_unit_port.sv",
    "build/eco3/tree/rtl/salu_unit_read.sv",
    "build/eco3/tree/rtl/salu_unit_store.sv",
    "build/eco3/tree/rtl/salu_unit_update.sv",
    "build/eco3/tree/rtl/salu_regfile.sv",
    "build/eco3/tree/rtl/salu_clock_gate.sv",
    "build/eco3/tree/rtl/salu.sv",
    "build/eco3/tree/rtl/salu_action.sv",
    "build/eco3/tree/rtl/salu_apb.sv",
    "build/eco3/tree/rtl/salu_control.sv",
    "build/eco3/tree/rtl/salu_hash.sv",
    "build/eco3/tree/rtl/salu_input.sv",
    "build/eco3/tree/rtl/salu_lane.sv",
    "build/eco3/tree/rtl/salu_output.sv",
    "build/eco3/tree/rtl/salu_ram.sv",
    "build/eco3/tree/rtl/salu_reset.sv",
    "build/eco3/tree/rtl/salu_slot_table.sv",
    "build/eco3/tree/rtl/salu_sync.sv"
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
      "build/eco3/tree/tb/salu_model.sv",
      "build/eco3/tree/tb/salu_tb.sv"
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
      "+test=saturate,snapshot_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/tree/tb/salu_model.sv",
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
