{
  "top": "stb_shard",
  "files": [
    "rtl/lib/stb_clock_gate.v",
    "rtl/lib/stb_sync.v",
    "rtl/lib/stb_ram_row.v",
    "rtl/lib/stb_ram_store.v",
    "rtl/shard/*.v"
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
      "rtl/lib/stb_reset_bypass.v",
      "rtl/lib/stb_revision_ties.v",
      "rtl/lib/stb_ram_group.v",
      "rtl/link/*.v",
      "rtl/top/*.v",
      "tb/stb_ref_model.sv",
      "tb/stb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=oco +seed=2",
      "+test=full +seed=3",
      "+test=cancel +seed=4",
      "+test=sides +seed=5",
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
  "model": "tb/stb_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stb_shard.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
