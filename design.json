{
  "top": "ive",
  "files": [
    "rtl/ive_sync.sv",
    "rtl/ive_reset_sync.sv",
    "rtl/ive_reset_stage.sv",
    "rtl/ive_clock_gate.sv",
    "rtl/ive_sram_data.sv",
    "rtl/ive_sram_tag.sv",
    "rtl/ive_mac_cmp.sv",
    "rtl/ive_fwd.sv",
    "rtl/ive_rsp.sv",
    "rtl/ive_mdc_slice.sv",
    "rtl/ive_mdc.sv",
    "rtl/ive_fetch.sv",
    "rtl/ive_ptrack.sv",
    "rtl/ive_vq.sv",
    "rtl/ive_regs.sv",
    "rtl/ive_mbist.sv",
    "rtl/ive_tap.sv",
    "rtl/ive.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ive_tb",
    "files": ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x34.v", "tb/ive_ref.sv", "tb/ive_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=commit +seed=4",
      "+test=invalidate +seed=5",
      "+test=regs +seed=6",
      "+test=mbist +seed=7 +sram_stuck=u_data_w1_2:c3:77:1 +sram_couple=u_data_w0_1:35:9a:100:0:1",
      "+test=tap +seed=8 +sram_stuck=u_tag_w0:5e:21:0 +sram_couple=u_tag_w1:12:e7:9:0:1",
      "+test=resets +seed=9",
      "+test=storm +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ive_ref.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_forward_gbyte_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
