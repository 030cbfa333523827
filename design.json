{
  "top": "chapala_tm",
  "files": [
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_clock_mux.sv",
    "rtl/tm_clock_test_mux.sv",
    "rtl/tm_sram_1p_256x16.sv",
    "rtl/tm_sram_1p_256x32.sv",
    "rtl/tm_sram_1p_256x48.sv",
    "rtl/tm_sram_1p_256x64.sv",
    "rtl/tm_sram_2p_256x32.sv",
    "rtl/tm_alloc_fifo.sv",
    "rtl/tm_classifier.sv",
    "rtl/tm_drop_return.sv",
    "rtl/tm_enqueue.sv",
    "rtl/tm_header_builder.sv",
    "rtl/tm_ingress_fifo.sv",
    "rtl/tm_linked_list.sv",
    "rtl/tm_mode_control.sv",
    "rtl/tm_occupancy.sv",
    "rtl/tm_queue_table.sv",
    "rtl/tm_registers.sv",
    "rtl/tm_scheduler.sv",
    "rtl/tm_slot_array.sv",
    "rtl/tm_slot_context.sv",
    "rtl/tm_statistics.sv",
    "rtl/chapala_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_xgs",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "clk_gpon",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "sw_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "sw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chapala_tm_tb",
    "files": [
      "tb/tm_reference_model.sv",
      "tb/chapala_tm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode_switch,quantum_held",
      "+test=reset_traffic,stream_corners,reg_after_core_reset",
      "+test=reset_sweep,enqueue_rate,enqueue_pace",
      "+test=drain_refill,one_bank_lines,strobe_surplus",
      "+test=load_enqueue,stream_load,enqueue_share,load_spacing",
      "+test=drr,drr_single,enqueue_at_last_pick",
      "+test=free_limit,list_timing,free_early,one_bank_held,class_change",
      "+test=successor,start_bound,claim_load,load_behind_stream",
      "+test=backpressure,drop_count_dequeue,output_ahead",
      "+test=min_packets",
      "+test=gpon,one_bank,gpon_part_rest,load_one_bank"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tm_reference_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/xgs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_upstream_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}