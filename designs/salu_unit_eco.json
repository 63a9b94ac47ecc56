{
  "top": "salu_unit",
  "files": [
    "build/eco2/tree/rtl/salu_pkg.sv",
    "build/eco2/tree/rtl/salu_unit.sv",
    "build/eco2/tree/rtl/salu_unit_adder.sv",
    "build/eco2/tree/rtl/salu_unit_alu.sv",
    "build/eco2/tree/rtl/salu_unit_array.sv",
    "build/eco2/tree/rtl/salu_unit_compare.sv",
    "build/eco2/tree/rtl/salu_unit_decode.sv",
    "build/eco2/tree/rtl/salu_unit_port.sv",
    "build/eco2/tree/rtl/salu_unit_read.sv",
    "build/eco2/tree/rtl/salu_unit_store.sv",
    "build/eco2/tree/rtl/salu_unit_update.sv",
    "build/eco2/tree/rtl/salu_regfile.sv",
    "build/eco2/tree/rtl/salu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "salu_tb",
    "files": [
      "build/eco2/tree/rtl/salu.sv",
      "build/eco2/tree/rtl/salu_action.sv",
      "build/eco2/tree/rtl/salu_apb.sv",
      "build/eco2/tree/rtl/salu_control.sv",
      "build/eco2/tree/rtl/salu_hash.sv",
      "build/eco2/tree/rtl/salu_input.sv",
      "build/eco2/tree/rtl/salu_lane.sv",
      "build/eco2/tree/rtl/salu_output.sv",
      "build/eco2/tree/rtl/salu_ram.sv",
      "build/eco2/tree/rtl/salu_reset.sv",
      "build/eco2/tree/rtl/salu_slot_table.sv",
      "build/eco2/tree/rtl/salu_sync.sv",
      "build/eco2/tree/tb/salu_model.sv",
      "build/eco2/tree/tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_unit0",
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
  "model": "build/eco2/tree/tb/salu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/salu_unit/config.mk",
    "sdc": [
      "constraints/salu_unit.func.sdc"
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
