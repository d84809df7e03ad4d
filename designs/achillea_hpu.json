{
  "top": "achillea_hpu",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpu_tb",
    "files": [
      "tb/hpu_tb_pkg.sv",
      "tb/hpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash_vectors.hex",
      "tests/cases/chain_cases.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=2",
      "+test=highfill +seed=3",
      "+test=reuse +seed=4",
      "+test=registers +seed=5",
      "+test=passthrough +seed=6",
      "+test=core_reset +seed=7",
      "+test=mgmt_reset +seed=8",
      "+test=block_reset +seed=9",
      "+test=stalls +seed=10",
      "+test=resets_min +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpu_model.py",
  "macros": [
    "probe_lane",
    "insert_engine",
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/achillea_hpu/config.mk",
    "sdc": [
      "constraints/achillea_hpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_probe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
