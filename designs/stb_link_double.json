{
  "top": "stb_link",
  "files": [
    "build/double/source/rtl/lib/stb_clock_gate.v",
    "build/double/source/rtl/lib/stb_sync.v",
    "build/double/source/rtl/lib/stb_ram_group.v",
    "build/double/source/rtl/link/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stb_top_tb",
    "files": [
      "build/double/source/rtl/lib/stb_reset_bypass.v",
      "build/double/source/rtl/lib/stb_revision_ties.v",
      "build/double/source/rtl/lib/stb_ram_row.v",
      "build/double/source/rtl/lib/stb_ram_store.v",
      "build/double/source/rtl/shard/*.v",
      "build/double/source/rtl/top/*.v",
      "build/double/source/tb/stb_ref_model.sv",
      "build/double/source/tb/stb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_link",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=oco +seed=2",
      "+test=full +seed=3",
      "+test=cancel +seed=4",
      "+test=sides+double +seed=5",
      "+test=seq +seed=6",
      "+test=rate +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_bus +seed=9",
      "+test=reset_both +seed=10",
      "+test=regs +seed=11",
      "+test=latency +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/double/source/tb/stb_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stb_link.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
