{
  "top": "current_fw",
  "files": [
    "rtl/fw_pkg.sv",
    "rtl/current_fw.sv",
    "rtl/fw_backend.sv",
    "rtl/fw_bus.sv",
    "rtl/fw_clk_mux.sv",
    "rtl/fw_egress.sv",
    "rtl/fw_flow_ctx.sv",
    "rtl/fw_frontend.sv",
    "rtl/fw_header.sv",
    "rtl/fw_icg.sv",
    "rtl/fw_ingress.sv",
    "rtl/fw_lookup.sv",
    "rtl/fw_mbist.sv",
    "rtl/fw_mgmt.sv",
    "rtl/fw_parser.sv",
    "rtl/fw_pending.sv",
    "rtl/fw_policy.sv",
    "rtl/fw_rst_sync.sv",
    "rtl/fw_session.sv",
    "rtl/fw_sram.sv",
    "rtl/fw_stats.sv",
    "rtl/fw_sync.sv",
    "rtl/fw_tap.sv",
    "rtl/fw_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fw",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_bus",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_fw_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bus_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "current_fw_tb",
    "files": [
      "model/fw_model_pkg.sv",
      "tb/fw_frame_pkg.sv",
      "tb/fw_if.sv",
      "tb/fw_bench_pkg.sv",
      "tb/current_fw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak",
      "+test=msgrate",
      "+test=mbist",
      "+test=reset_fw",
      "+test=reset_bus",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=tcp",
      "+test=session",
      "+test=udp",
      "+test=mgmt",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fw_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/current_fw_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
