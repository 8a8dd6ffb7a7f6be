{
  "top": "cyllene_des",
  "files": [
    "rtl/cyl_pkg.sv",
    "rtl/cyl_gf_pkg.sv",
    "rtl/cyl_sync.sv",
    "rtl/cyl_rst_sync.sv",
    "rtl/cyl_clkgate.sv",
    "rtl/cyl_sram_sp64x64.sv",
    "rtl/cyl_sram_dp512x32.sv",
    "rtl/cyl_cfg_capture.sv",
    "rtl/cyl_cnt_capture.sv",
    "rtl/cyl_event_sync.sv",
    "rtl/cyl_rx_front.sv",
    "rtl/cyl_rs_syndrome.sv",
    "rtl/cyl_rs_solver.sv",
    "rtl/cyl_rs_chien.sv",
    "rtl/cyl_rs_buffer.sv",
    "rtl/cyl_rs_decoder.sv",
    "rtl/cyl_descrambler.sv",
    "rtl/cyl_fwd_pipe.sv",
    "rtl/cyl_pkt_parser.sv",
    "rtl/cyl_vc_router.sv",
    "rtl/cyl_packer.sv",
    "rtl/cyl_unpacker.sv",
    "rtl/cyl_panel_timing.sv",
    "rtl/cyl_stream_out.sv",
    "rtl/cyl_clk_track.sv",
    "rtl/cyl_ahb_regs.sv",
    "rtl/cyllene_des.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "link_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pix_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cyllene_des_tb",
    "files": [
      "tb/ahb_checker.sv",
      "tb/panel_checker.sv",
      "tb/tracking_checker.sv",
      "tb/pll_model.sv",
      "tb/cyllene_des_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=fec_single",
      "+test=fec_multi",
      "+test=framing",
      "+test=packets",
      "+test=overflow",
      "+test=config",
      "+test=ahb",
      "+test=track_open",
      "+test=track_closed",
      "+test=startup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cyllene_model/__init__.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_link_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
