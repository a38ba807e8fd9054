{
  "top": "wsq",
  "files": [
    "rtl/wsq_pkg.sv",
    "rtl/wsq_clk_gate.sv",
    "rtl/wsq_clk_mux.sv",
    "rtl/wsq_scan_out.sv",
    "rtl/wsq_rst_sync.sv",
    "rtl/wsq_sync_bit.sv",
    "rtl/wsq_sram_2048x39.sv",
    "rtl/wsq_sram_64x28.sv",
    "rtl/wsq_secded_enc.sv",
    "rtl/wsq_secded_dec.sv",
    "rtl/wsq_fill_if.sv",
    "rtl/wsq_fill_xfer.sv",
    "rtl/wsq_chan_fifo.sv",
    "rtl/wsq_stat_fifo.sv",
    "rtl/wsq_slot_alloc.sv",
    "rtl/wsq_page_bank.sv",
    "rtl/wsq_desc_table.sv",
    "rtl/wsq_die_engine.sv",
    "rtl/wsq_die_pair.sv",
    "rtl/wsq_pass_select.sv",
    "rtl/wsq_reload.sv",
    "rtl/wsq_release.sv",
    "rtl/wsq_reg_if.sv",
    "rtl/wsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "fab_clk",
      "period_ns": 1.8018,
      "target_ns": 1.8018
    },
    {
      "port": "chan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_chan_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wsq_tb",
    "files": [
      "tb/wsq_tb_pkg.sv",
      "tb/wsq_tb_bridge.sv",
      "tb/wsq_tb_chan.sv",
      "tb/wsq_tb_host.sv",
      "tb/wsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=geometry",
      "+test=strings4",
      "+test=scan",
      "+test=failure",
      "+test=halts",
      "+test=registers",
      "+test=reset_chan",
      "+test=reset_fill",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=collide",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wsq_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reload_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
