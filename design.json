{
  "top": "rosella_dls",
  "files": [
    "rtl/dls_pkg.sv",
    "rtl/dls_block_max.sv",
    "rtl/dls_carry_save.sv",
    "rtl/dls_clock_gate.sv",
    "rtl/dls_dilation.sv",
    "rtl/dls_display_path.sv",
    "rtl/dls_division_lane.sv",
    "rtl/dls_input_register.sv",
    "rtl/dls_interpolator.sv",
    "rtl/dls_layout_revision.sv",
    "rtl/dls_iteration.sv",
    "rtl/dls_record_queue.sv",
    "rtl/dls_reset_sync.sv",
    "rtl/dls_ring_node.sv",
    "rtl/dls_row_window.sv",
    "rtl/dls_seed_table.sv",
    "rtl/dls_snapshot.sv",
    "rtl/dls_sram_256x128.sv",
    "rtl/dls_sram_256x32.sv",
    "rtl/dls_sram_256x64.sv",
    "rtl/dls_step_scheduler.sv",
    "rtl/dls_stream_timing.sv",
    "rtl/dls_sync.sv",
    "rtl/dls_upsampler.sv",
    "rtl/rosella_dls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosella_dls_tb",
    "files": [
      "tb/rosella_dls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases +layout_revision=2",
      "+test=idle +cases=tests/cases +layout_revision=2",
      "+test=partial +cases=tests/cases +layout_revision=2",
      "+test=blanking +cases=tests/cases +layout_revision=2",
      "+test=resets +cases=tests/cases +layout_revision=2",
      "+test=resets_flight +cases=tests/cases +layout_revision=2",
      "+test=ring +cases=tests/cases +layout_revision=2",
      "+test=misaligned +cases=tests/cases +layout_revision=2",
      "+test=abandon +cases=tests/cases +layout_revision=2",
      "+test=extremes +cases=tests/cases +layout_revision=2",
      "+test=gradient +cases=tests/cases +layout_revision=2",
      "+test=snapshot +cases=tests/cases +layout_revision=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rosella_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/flow.sdc"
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
