{
  "top": "dabke_vcm",
  "files": [
    "rtl/vcm_pkg.sv",
    "rtl/vcm_sync.sv",
    "rtl/vcm_reset_sync.sv",
    "rtl/vcm_clock_gate.sv",
    "rtl/vcm_sram_2p.sv",
    "rtl/vcm_sram_1p.sv",
    "rtl/vcm_ingress.sv",
    "rtl/vcm_end_fifo.sv",
    "rtl/vcm_vc_buffer.sv",
    "rtl/vcm_scheduler.sv",
    "rtl/vcm_frame_out.sv",
    "rtl/vcm_segmenter.sv",
    "rtl/vcm_header.sv",
    "rtl/vcm_fecf.sv",
    "rtl/vcm_retransmit.sv",
    "rtl/vcm_reg_port.sv",
    "rtl/vcm_regs.sv",
    "rtl/dabke_vcm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.421, "target_ns": 8.421},
    {"port": "clk_ingress", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ingress_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_dabke_vcm",
    "files": ["tb/ref_model.sv", "tb/tb_dabke_vcm.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=strobes", "+test=packets", "+test=fill", "+test=clcw", "+test=replay", "+test=frame_mix", "+test=reset_core", "+test=reset_ingress", "+test=reset_reg", "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7 +seed=7"]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
