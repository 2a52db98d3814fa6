{
  "top": "scampi_lsc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/compaction_buffer.sv",
    "rtl/compaction_planner.sv",
    "rtl/issue_port.sv",
    "rtl/lane_map_store.sv",
    "rtl/launch_port.sv",
    "rtl/phase_table.sv",
    "rtl/ray_bank.sv",
    "rtl/ray_crossbar.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/retire_port.sv",
    "rtl/return_port.sv",
    "rtl/scampi_lsc.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/warp_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scampi_lsc_tb",
    "files": [
      "model/scampi_lsc_model.sv",
      "tb/scampi_lsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=4",
      "+test=config +seed=5",
      "+test=permute +seed=6",
      "+test=sparse +seed=7",
      "+test=contention +seed=8",
      "+test=stall +seed=9",
      "+test=late +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scampi_lsc_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rays_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
