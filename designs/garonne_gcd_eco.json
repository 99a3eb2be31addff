{
  "top": "garonne_gcd",
  "files": [
    "build/eco/rtl/common/gcd_pkg.sv",
    "build/eco/rtl/outer/gcd_outer_pkg.sv",
    "build/eco/rtl/row/gcd_gf7_pkg.sv",
    "build/eco/rtl/common/gcd_clock_gate.sv",
    "build/eco/rtl/common/gcd_reset_sync.sv",
    "build/eco/rtl/common/gcd_sram_128x64.sv",
    "build/eco/rtl/common/gcd_sram_256x64.sv",
    "build/eco/rtl/common/gcd_sram_64x28.sv",
    "build/eco/rtl/common/gcd_sync.sv",
    "build/eco/rtl/row/gcd_chase_lane.sv",
    "build/eco/rtl/row/gcd_flip_list.sv",
    "build/eco/rtl/row/gcd_list_sel.sv",
    "build/eco/rtl/row/gcd_llr_store.sv",
    "build/eco/rtl/row/gcd_lrb.sv",
    "build/eco/rtl/row/gcd_row.sv",
    "build/eco/rtl/row/gcd_row_context.sv",
    "build/eco/rtl/row/gcd_row_ctrl.sv",
    "build/eco/rtl/row/gcd_row_egress.sv",
    "build/eco/rtl/row/gcd_row_record.sv",
    "build/eco/rtl/outer/gcd_outer.sv",
    "build/eco/rtl/outer/gcd_outer_chien.sv",
    "build/eco/rtl/outer/gcd_outer_control.sv",
    "build/eco/rtl/outer/gcd_outer_erasure_select.sv",
    "build/eco/rtl/outer/gcd_outer_forney.sv",
    "build/eco/rtl/outer/gcd_outer_inverse.sv",
    "build/eco/rtl/outer/gcd_outer_key_equation.sv",
    "build/eco/rtl/outer/gcd_outer_label_store.sv",
    "build/eco/rtl/outer/gcd_outer_row_flags.sv",
    "build/eco/rtl/outer/gcd_outer_syndrome.sv",
    "build/eco/rtl/top/garonne_gcd.sv",
    "build/eco/rtl/top/gcd_bcast.sv",
    "build/eco/rtl/top/gcd_cw_station.sv",
    "build/eco/rtl/top/gcd_egress.sv",
    "build/eco/rtl/top/gcd_merge.sv",
    "build/eco/rtl/top/gcd_regs.sv",
    "build/eco/rtl/top/gcd_ring.sv",
    "build/eco/rtl/top/gcd_seq.sv"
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
      "build/eco/tb/garonne_gcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=clean +expect=expect_eco.hex",
      "+test=workload +expect=expect_eco.hex",
      "+test=levels +expect=expect_eco.hex",
      "+test=novalid +expect=expect_eco.hex",
      "+test=uncorrectable +expect=expect_eco.hex",
      "+test=overflow +expect=expect_eco.hex",
      "+test=ring +expect=expect_eco.hex",
      "+test=backpressure +expect=expect_eco.hex",
      "+test=reset_core +expect=expect_eco.hex",
      "+test=reset_ring +expect=expect_eco.hex",
      "+test=reset_both +expect=expect_eco.hex",
      "+test=list_rule +expect=expect_eco.hex"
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
