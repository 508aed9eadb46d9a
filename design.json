{
  "top": "tianguis_ndp",
  "files": [
    "rtl/ndp_clk_mux.sv",
    "rtl/ndp_clk_gate.sv",
    "rtl/ndp_sync.sv",
    "rtl/ndp_rst_sync.sv",
    "rtl/ndp_secded_dec.sv",
    "rtl/ndp_rdlane_fifo.sv",
    "rtl/ndp_rdlane.sv",
    "rtl/ndp_desc_ram.sv",
    "rtl/ndp_metal_rev.sv",
    "rtl/ndp_regs.sv",
    "rtl/ndp_snoop.sv",
    "rtl/ndp_bank_table.sv",
    "rtl/ndp_slot_pred.sv",
    "rtl/ndp_opq.sv",
    "rtl/ndp_issue.sv",
    "rtl/ndp_rdbuf.sv",
    "rtl/ndp_merge.sv",
    "rtl/ndp_fadd.sv",
    "rtl/ndp_reduce.sv",
    "rtl/ndp_psum_ram.sv",
    "rtl/ndp_psum.sv",
    "rtl/ndp_result.sv",
    "rtl/tianguis_ndp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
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
      "port": "rrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tianguis_ndp_tb",
    "files": [
      "tb/ndp_tb_pkg.sv",
      "tb/ndp_tb_regport.sv",
      "tb/ndp_tb_host.sv",
      "tb/ndp_tb_ddr_check.sv",
      "tb/ndp_tb_dram.sv",
      "tb/ndp_tb_result.sv",
      "tb/tianguis_ndp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=host1n,cancel +seed=1",
      "+test=late,ownership +seed=3",
      "+test=results,ecc +seed=5",
      "+test=core_reset,lane_reset +seed=7",
      "+test=random +seed=9",
      "+test=random,random,random,random +seed=11",
      "+test=timing +seed=10",
      "+test=timing +seed=1",
      "+test=refresh_guard +seed=15",
      "+test=refresh_skip +seed=16",
      "+test=released,late_banks,late_group,predictor,held_half,capture_mode,guarded_writes,abort_waiting,host_act_waiting,reset_released,released_last_act,refresh_bursts,late_rrd_history +seed=17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ndp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ndp_rdlane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tianguis_ndp.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
