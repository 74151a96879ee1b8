{
  "top": "mud_part",
  "files": [
    "rtl/mud_part.v",
    "rtl/mud_part_agu.v",
    "rtl/mud_part_out.v",
    "rtl/mud_part_regs.v",
    "rtl/mud_part_seq.v",
    "rtl/mud_part_smp.v",
    "rtl/mud_part_wgt.v",
    "rtl/mud_clock_gate.v",
    "rtl/mud_sram_2p.v",
    "rtl/mud_xform_add4.v",
    "rtl/mud_xform_cmul.v",
    "rtl/mud_xform_core.v",
    "rtl/mud_xform_exponent.v",
    "rtl/mud_xform_twiddle.v"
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
    "top": "reacher_mud_tb",
    "files": [
      "rtl/mud_clkrst.v",
      "rtl/mud_collect.v",
      "rtl/mud_dist.v",
      "rtl/mud_regs.v",
      "rtl/mud_reset_sync.v",
      "rtl/mud_sched.v",
      "rtl/mud_sram_est.v",
      "rtl/mud_sram_plan.v",
      "rtl/mud_sync.v",
      "rtl/mud_weights.v",
      "rtl/mud_weights_entries.v",
      "rtl/mud_weights_pair.v",
      "rtl/mud_weights_pass.v",
      "rtl/mud_weights_recip.v",
      "rtl/mud_weights_sets.v",
      "rtl/mud_weights_stream.v",
      "rtl/reacher_mud.v",
      "tb/mud_tb_pkg.sv",
      "tb/mud_tb_axi_master.sv",
      "tb/mud_tb_estimate_source.sv",
      "tb/mud_tb_sample_source.sv",
      "tb/mud_tb_symbol_sink.sv",
      "tb/reacher_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=consecutive",
      "+test=four_on_one",
      "+test=stale",
      "+test=overrun",
      "+test=early_set",
      "+test=rejected",
      "+test=rejected_run",
      "+test=entry_ring",
      "+test=short_burst",
      "+test=late_set"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_system.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mud_part/config.mk",
    "sdc": [
      "constraints/mud_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
