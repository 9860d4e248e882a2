{
  "top": "numazu_fse",
  "files": [
    "rtl/fse_pkg.sv",
    "rtl/fse_sync.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_sram_sp.sv",
    "rtl/fse_sram_1r1w.sv",
    "rtl/fse_ingress.sv",
    "rtl/fse_key_pipe.sv",
    "rtl/fse_tree_stage.sv",
    "rtl/fse_verifier.sv",
    "rtl/fse_counters.sv",
    "rtl/fse_policers.sv",
    "rtl/fse_egress.sv",
    "rtl/fse_regs.sv",
    "rtl/fse_cmd_cdc.sv",
    "rtl/numazu_fse.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "numazu_fse_tb",
    "files": [
      "tb/numazu_fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=power_virus",
      "+test=random_a",
      "+test=random_b",
      "+test=back_to_back",
      "+test=tables",
      "+test=root_swap",
      "+test=directed",
      "+test=idle_refill",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
