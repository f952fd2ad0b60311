{
  "top": "gdm_core",
  "files": [
    "rtl/gdm_pkg.sv",
    "rtl/gdm_sync.sv",
    "rtl/gdm_reset_sync.sv",
    "rtl/gdm_clock_gate.sv",
    "rtl/gdm_change_gate.sv",
    "rtl/gdm_sram_512x64.sv",
    "rtl/gdm_sram_256x64.sv",
    "rtl/gdm_mbist.sv",
    "rtl/gdm_bin_in.sv",
    "rtl/gdm_ref_store.sv",
    "rtl/gdm_cmul.sv",
    "rtl/gdm_cordic.sv",
    "rtl/gdm_unwrap_fit.sv",
    "rtl/gdm_tracker.sv",
    "rtl/gdm_core_regs.sv",
    "rtl/gdm_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ebro_gdm_tb",
    "files": [
      "rtl/gdm_sweep_tag.sv",
      "rtl/gdm_bin_port.sv",
      "rtl/gdm_align.sv",
      "rtl/gdm_bend.sv",
      "rtl/gdm_frame_buffer.sv",
      "rtl/gdm_stream_out.sv",
      "rtl/gdm_reg_port.sv",
      "rtl/gdm_regs.sv",
      "rtl/gdm_test_ctrl.sv",
      "rtl/ebro_gdm.sv",
      "tb/gdm_datapath_pkg.sv",
      "tb/gdm_scoreboard_pkg.sv",
      "tb/gdm_stimulus_pkg.sv",
      "tb/gdm_bin_source.sv",
      "tb/gdm_frame_sink.sv",
      "tb/gdm_reg_host.sv",
      "tb/ebro_gdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "instance": "dut.u_core0",
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=2",
      "+test=framing +seed=3",
      "+test=resets +seed=4",
      "+test=history +seed=6",
      "+test=bist +seed=7",
      "+test=slots +seed=9",
      "+test=drops +seed=9",
      "+test=output +seed=10",
      "+test=regresets +seed=11",
      "+test=handover +seed=12",
      "+test=faults +seed=8 +sram_fault0=u_core0.u_ref0.u_macro:coupling:33:0:rise:1:0:0 +sram_fault1=u_core1.u_ref1.u_macro:stuck:300:45:1 +sram_fault2=u_core2.u_ref0.u_macro:coupling:257:0:rise:1:0:0 +sram_fault3=u_core2.u_hist.u_macro:stuck:77:40:0 +sram_fault4=u_core3.u_hist.u_macro:coupling:200:13:rise:9:50:0 +sram_fault5=u_frame0.u_macro:coupling:131:2:rise:128:7:0 +sram_fault6=u_frame1.u_macro:stuck:255:63:1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
