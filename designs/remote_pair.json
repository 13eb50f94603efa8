{
  "top": "remote_pair",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_1p_512x16.sv",
    "rtl/common/sram_2p_512x16.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/synchronizer.sv",
    "rtl/remote_pair/bin_arbiter.sv",
    "rtl/remote_pair/config_slave.sv",
    "rtl/remote_pair/detector_lane.sv",
    "rtl/remote_pair/ingress_fifo.sv",
    "rtl/remote_pair/power_code.sv",
    "rtl/remote_pair/power_stage.sv",
    "rtl/remote_pair/remote_pair.sv",
    "rtl/remote_pair/snapshot_capture.sv",
    "rtl/remote_pair/snapshot_channel.sv",
    "rtl/remote_pair/welch_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1429,
      "target_ns": 7.1429
    },
    {
      "port": "clk_rx",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tromso_uih",
    "files": [
      "rtl/common/sram_1p_512x64.sv",
      "rtl/tromso_uih/apb_slave.sv",
      "rtl/tromso_uih/bridge_core.sv",
      "rtl/tromso_uih/capture_control.sv",
      "rtl/tromso_uih/config_master.sv",
      "rtl/tromso_uih/correlator.sv",
      "rtl/tromso_uih/flag_table.sv",
      "rtl/tromso_uih/mac_engine.sv",
      "rtl/tromso_uih/pair_merge.sv",
      "rtl/tromso_uih/pair_scheduler.sv",
      "rtl/tromso_uih/read_sequencer.sv",
      "rtl/tromso_uih/register_file.sv",
      "rtl/tromso_uih/result_writer.sv",
      "rtl/tromso_uih/snapshot_crossbar.sv",
      "rtl/tromso_uih/tromso_uih.sv",
      "model/tromso_model.sv",
      "tb/tb_tromso_support.sv",
      "tb/tb_tromso_uih.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=saturation,repeat +seed=5 +period_ns=8.5106",
      "+test=traffic +seed=3",
      "+test=repeat +seed=5",
      "+test=skew",
      "+test=rearm,arm_window",
      "+test=reset_ingress,rx_reset_alone +seed=7",
      "+test=reset_apb,core_reset_read +period_ns=8.5106",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=silent",
      "+test=dither,rx_cut_capture,rx_cut_whole",
      "+test=events +period_ns=8.5106"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tromso_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/remote_pair/setup.tcl",
    "sdc": [
      "constraints/remote_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
