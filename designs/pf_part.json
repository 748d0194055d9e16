{
  "top": "pf_part",
  "files": [
    "rtl/pf_sram_256x128.sv",
    "rtl/pf_sram_64x256.sv",
    "rtl/pf_clock_gate.sv",
    "rtl/pf_vic_intake.sv",
    "rtl/pf_inflight.sv",
    "rtl/pf_vic_buffer.sv",
    "rtl/pf_fill_queue.sv",
    "rtl/pf_tag_update.sv",
    "rtl/pf_tag_bank.sv",
    "rtl/pf_lookup.sv",
    "rtl/pf_part.sv"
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
    "sync": true
  },
  "bench": {
    "top": "pf_part_tb",
    "files": [
      "model/pf_ref_pkg.sv",
      "tb/pf_tb_pkg.sv",
      "tb/pf_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=2",
      "+test=hold,hold_restart +seed=3",
      "+test=credits +seed=4",
      "+test=sweep +seed=5",
      "+test=diag_inject,diag_held_notice +seed=6",
      "+test=slice_stall +seed=7",
      "+test=victim_timing,own_lookups +seed=8",
      "+test=send_order +seed=9",
      "+test=capacity,done_order +seed=10",
      "+test=tag_ways +seed=11",
      "+test=removals +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pf_part/config.mk",
    "sdc": [
      "constraints/pf_part_func.sdc"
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
