{
  "top": "pf_top",
  "files": [
    "rtl/pf_sram_256x128.sv",
    "rtl/pf_sram_64x256.sv",
    "rtl/pf_clock_gate.sv",
    "rtl/pf_sync.sv",
    "rtl/pf_vic_intake.sv",
    "rtl/pf_inflight.sv",
    "rtl/pf_vic_buffer.sv",
    "rtl/pf_fill_queue.sv",
    "rtl/pf_tag_update.sv",
    "rtl/pf_tag_bank.sv",
    "rtl/pf_lookup.sv",
    "rtl/pf_part.sv",
    "rtl/pf_reset.sv",
    "rtl/pf_reg_clock.sv",
    "rtl/pf_lk_arb.sv",
    "rtl/pf_lk_bcast.sv",
    "rtl/pf_probe_issue.sv",
    "rtl/pf_resp_merge.sv",
    "rtl/pf_vic_xbar.sv",
    "rtl/pf_regs.sv",
    "rtl/pf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pf_top_tb",
    "files": [
      "model/pf_ref_pkg.sv",
      "tb/pf_tb_pkg.sv",
      "tb/pf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stride2k,stride_backlog +seed=2",
      "+test=stride4k +seed=3",
      "+test=slice_stall,slice_stall_two,slice_stall_midline +seed=1 +seed_count=16",
      "+test=slice_stall_midline_three,l3_stall,slice_busy_then_stalled +seed=5",
      "+test=notice_visibility,hold_gap_phase,hold_alone +seed=6",
      "+test=victim_timing,probe_crossing,landing_order +seed=7",
      "+test=parity,own_lookups +seed=8",
      "+test=resets,crossbar_reset +seed=9",
      "+test=regs,diag_held_notice,reset_register_race,core_reset_edges +seed=10",
      "+test=bp_backpressure,waiting_lookup +seed=11",
      "+test=capacity,done_per_line +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "pf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pf_top/config.mk",
    "sdc": [
      "constraints/pf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
