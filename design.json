{
  "top": "prudhoe_map",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/rst_sync.v",
    "rtl/clk_gate.v",
    "rtl/core_clk_mux.v",
    "rtl/clk_test_mux.v",
    "rtl/ram_sp_256x128.v",
    "rtl/ram_sp_2048x39.v",
    "rtl/ram_sp_256x32.v",
    "rtl/ram_tp_64x64.v",
    "rtl/ing_link.v",
    "rtl/ing_fifo.v",
    "rtl/gfp_encap.v",
    "rtl/client_buf.v",
    "rtl/cal_sched.v",
    "rtl/just_eng.v",
    "rtl/egr_asm.v",
    "rtl/egr_fifo.v",
    "rtl/egr_link.v",
    "rtl/cred_fifo.v",
    "rtl/ahb_regs.v",
    "rtl/core_ctrl.v",
    "rtl/prudhoe_map.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_b",
      "period_ns": 1.60751,
      "target_ns": 1.60751
    },
    {
      "port": "pkt_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "odu_clk",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "odu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prudhoe_map_tb",
    "files": [
      "tb/prudhoe_map_bench_pkg.sv",
      "tb/prudhoe_map_tb_switch.sv",
      "tb/prudhoe_map_tb_framer.sv",
      "tb/prudhoe_map_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/gfp_single_packets.hex",
      "tests/cases/justify_known_answer.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload_o1 +seed=1",
      "+test=workload_o0 +seed=2",
      "+test=known_answer +seed=3",
      "+test=resets +seed=4",
      "+test=reset_min +seed=5",
      "+test=mode_swap +seed=6",
      "+test=clients +seed=7",
      "+test=overhead +seed=8",
      "+test=window +seed=9",
      "+test=interleave +seed=10",
      "+test=registers +seed=11",
      "+test=all_clients +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prudhoe_map_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/o1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_core_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}