{
  "top": "dve_lane",
  "files": [
    "rtl/dve_lane*.v",
    "rtl/dve_lz4_*.v",
    "rtl/dve_ram_256x128.v",
    "rtl/dve_icg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dve_tb",
    "files": [
      "rtl/dve.v",
      "rtl/dve_ack_in.v",
      "rtl/dve_cdc_snap.v",
      "rtl/dve_cnt.v",
      "rtl/dve_fpt.v",
      "rtl/dve_fpt_way.v",
      "rtl/dve_ntc_q.v",
      "rtl/dve_omux.v",
      "rtl/dve_ord.v",
      "rtl/dve_pass.v",
      "rtl/dve_ram_64x256.v",
      "rtl/dve_ram_64x28.v",
      "rtl/dve_rdchain.v",
      "rtl/dve_regs.v",
      "rtl/dve_rst_sync.v",
      "rtl/dve_steer.v",
      "rtl/dve_sync2.v",
      "tb/sram/fakeram7_64x256.v",
      "tb/sram/fakeram7_64x28.v",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=waiters",
      "+test=mismatch",
      "+test=raw",
      "+test=copy_errors",
      "+test=backpressure",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=registers",
      "+test=random +seed=1",
      "+test=stale_ack"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dve_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dve_lane/setup.tcl",
    "sdc": [
      "constraints/dve_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
