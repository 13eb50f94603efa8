{
  "top": "remote_pair",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/reset_synchronizer.sv",
    "build/eco/src/rtl/common/sram_1p_512x16.sv",
    "build/eco/src/rtl/common/sram_2p_512x16.sv",
    "build/eco/src/rtl/common/sram_2p_512x32.sv",
    "build/eco/src/rtl/common/synchronizer.sv",
    "build/eco/src/rtl/remote_pair/bin_arbiter.sv",
    "build/eco/src/rtl/remote_pair/config_slave.sv",
    "build/eco/src/rtl/remote_pair/detector_lane.sv",
    "build/eco/src/rtl/remote_pair/ingress_fifo.sv",
    "build/eco/src/rtl/remote_pair/power_code.sv",
    "build/eco/src/rtl/remote_pair/power_stage.sv",
    "build/eco/src/rtl/remote_pair/remote_pair.sv",
    "build/eco/src/rtl/remote_pair/snapshot_capture.sv",
    "build/eco/src/rtl/remote_pair/snapshot_channel.sv",
    "build/eco/src/rtl/remote_pair/welch_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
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
      "build/eco/src/rtl/common/sram_1p_512x64.sv",
      "build/eco/src/rtl/tromso_uih/apb_slave.sv",
      "build/eco/src/rtl/tromso_uih/bridge_core.sv",
      "build/eco/src/rtl/tromso_uih/capture_control.sv",
      "build/eco/src/rtl/tromso_uih/config_master.sv",
      "build/eco/src/rtl/tromso_uih/correlator.sv",
      "build/eco/src/rtl/tromso_uih/flag_table.sv",
      "build/eco/src/rtl/tromso_uih/mac_engine.sv",
      "build/eco/src/rtl/tromso_uih/pair_merge.sv",
      "build/eco/src/rtl/tromso_uih/pair_scheduler.sv",
      "build/eco/src/rtl/tromso_uih/read_sequencer.sv",
      "build/eco/src/rtl/tromso_uih/register_file.sv",
      "build/eco/src/rtl/tromso_uih/result_writer.sv",
      "build/eco/src/rtl/tromso_uih/snapshot_crossbar.sv",
      "build/eco/src/rtl/tromso_uih/tromso_uih.sv",
      "build/eco/src/model/tromso_model.sv",
      "build/eco/src/tb/tb_tromso_support.sv",
      "build/eco/src/tb/tb_tromso_uih.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=traffic +seed=3",
      "+test=repeat +seed=5",
      "+test=skew",
      "+test=rearm",
      "+test=reset_ingress,rx_reset_alone +seed=7",
      "+test=reset_apb",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=silent",
      "+test=dither",
      "+test=events"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/tromso_model.sv",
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
