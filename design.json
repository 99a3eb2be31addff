{
  "top": "garonne_gcd",
  "files": [
    "rtl/common/gcd_pkg.sv",
    "rtl/outer/gcd_outer_pkg.sv",
    "rtl/row/gcd_gf7_pkg.sv",
    "rtl/common/gcd_clock_gate.sv",
    "rtl/common/gcd_reset_sync.sv",
    "rtl/common/gcd_sram_128x64.sv",
    "rtl/common/gcd_sram_256x64.sv",
    "rtl/common/gcd_sram_64x28.sv",
    "rtl/common/gcd_sync.sv",
    "rtl/row/gcd_chase_lane.sv",
    "rtl/row/gcd_flip_list.sv",
    "rtl/row/gcd_list_sel.sv",
    "rtl/row/gcd_llr_store.sv",
    "rtl/row/gcd_lrb.sv",
    "rtl/row/gcd_row.sv",
    "rtl/row/gcd_row_context.sv",
    "rtl/row/gcd_row_ctrl.sv",
    "rtl/row/gcd_row_egress.sv",
    "rtl/row/gcd_row_record.sv",
    "rtl/outer/gcd_outer.sv",
    "rtl/outer/gcd_outer_chien.sv",
    "rtl/outer/gcd_outer_control.sv",
    "rtl/outer/gcd_outer_erasure_select.sv",
    "rtl/outer/gcd_outer_forney.sv",
    "rtl/outer/gcd_outer_inverse.sv",
    "rtl/outer/gcd_outer_key_equation.sv",
    "rtl/outer/gcd_outer_label_store.sv",
    "rtl/outer/gcd_outer_row_flags.sv",
    "rtl/outer/gcd_outer_syndrome.sv",
    "rtl/top/garonne_gcd.sv",
    "rtl/top/gcd_bcast.sv",
    "rtl/top/gcd_cw_station.sv",
    "rtl/top/gcd_egress.sv",
    "rtl/top/gcd_merge.sv",
    "rtl/top/gcd_regs.sv",
    "rtl/top/gcd_ring.sv",
    "rtl/top/gcd_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garonne_gcd_tb",
    "files": [
      "tb/garonne_gcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=clean",
      "+test=workload",
      "+test=levels",
      "+test=novalid",
      "+test=uncorrectable",
      "+test=ties",
      "+test=overflow",
      "+test=ring",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gcdmodel/engine.py",
  "macros": [
    {
      "name": "gcd_row"
    },
    {
      "name": "gcd_outer"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "rtl/models/fakeram7_64x28.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/models/fakeram7_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/garonne_gcd/config.mk",
    "sdc": [
      "constraints/garonne_gcd.sdc"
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
