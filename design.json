{
  "top": "dxe_top",
  "files": [
    "rtl/dxe_sync.v",
    "rtl/dxe_reset_sync.v",
    "rtl/dxe_clock_gate.v",
    "rtl/dxe_clock_inv.v",
    "rtl/dxe_clock_mux.v",
    "rtl/dxe_sram_shadow.v",
    "rtl/dxe_sram_log.v",
    "rtl/dxe_ch_cmd_age.v",
    "rtl/dxe_ch_cmd_bank_state.v",
    "rtl/dxe_ch_cmd_config.v",
    "rtl/dxe_ch_cmd_constraint.v",
    "rtl/dxe_ch_cmd_refresh.v",
    "rtl/dxe_ch_cmd_timing_entry.v",
    "rtl/dxe_ch_cmd_timing_table.v",
    "rtl/dxe_ch_command_path.v",
    "rtl/dxe_ch_data_align.v",
    "rtl/dxe_ch_data_arrival_queue.v",
    "rtl/dxe_ch_data_bist_collar.v",
    "rtl/dxe_ch_data_compare.v",
    "rtl/dxe_ch_data_fail_record.v",
    "rtl/dxe_ch_data_shadow.v",
    "rtl/dxe_channel.v",
    "rtl/dxe_top_bist.v",
    "rtl/dxe_top_cfg_decode.v",
    "rtl/dxe_top_compare_count.v",
    "rtl/dxe_top_fail_map.v",
    "rtl/dxe_top_fmap_line.v",
    "rtl/dxe_top_log_read.v",
    "rtl/dxe_top_log_write.v",
    "rtl/dxe_top_merge.v",
    "rtl/dxe_top_merge_buffer.v",
    "rtl/dxe_top_reset.v",
    "rtl/dxe_top_stop.v",
    "rtl/dxe_top_tap.v",
    "rtl/dxe_top_tap_bridge.v",
    "rtl/dxe_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.569,
      "target_ns": 8.569
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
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
    "top": "dxe_top_tb",
    "files": [
      "model/dxe_model.sv",
      "tb/dxe_tb_tap.sv",
      "tb/dxe_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timing_rules",
      "+test=compare",
      "+test=config",
      "+test=queue",
      "+test=log",
      "+test=reset_core",
      "+test=reset_host",
      "+test=tap_bist +sram_faults",
      "+test=shadow",
      "+test=refresh",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dxe_model.sv",
  "macros": [
    "dxe_channel",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dxe_top/config.mk",
    "sdc": [
      "sdc/dxe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improving Timing-Related Guarantees for Main Memory in Multicore Critical Embedded Systems"
    ]
  }
}
