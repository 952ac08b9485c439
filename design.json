{
  "top": "giant_pip",
  "files": [
    "rtl/pip_sync.v",
    "rtl/pip_clock_gate.v",
    "rtl/pip_sram_key.v",
    "rtl/pip_sram_page.v",
    "rtl/pip_token_fifo.v",
    "rtl/pip_term_eval.v",
    "rtl/pip_lane.v",
    "rtl/pip_merge_node.v",
    "rtl/pip_skip_writer.v",
    "rtl/pip_reg_port.v",
    "rtl/pip_counter.v",
    "rtl/pip_config.v",
    "rtl/pip_loader.v",
    "rtl/giant_pip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "giant_pip_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/giant_pip_tb_pkg.sv",
      "tb/giant_pip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_column",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=registers",
      "+test=rewrite",
      "+test=resets",
      "+test=wake",
      "+test=tree",
      "+test=cases +count=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pip_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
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
    "figure": "prune_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
