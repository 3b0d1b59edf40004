{
  "top": "fec_array",
  "files": [
    "build/eco4/rtl/fec_clock_gate.sv",
    "build/eco4/rtl/fec_sram_256x64.sv",
    "build/eco4/rtl/fec_sram_64x256.sv",
    "build/eco4/rtl/fec_pe.sv",
    "build/eco4/rtl/fec_shuffle.sv",
    "build/eco4/rtl/fec_bmu.sv",
    "build/eco4/rtl/fec_decision.sv",
    "build/eco4/rtl/fec_tile_banks.sv",
    "build/eco4/rtl/fec_tile_alpha.sv",
    "build/eco4/rtl/fec_border_store.sv",
    "build/eco4/rtl/fec_extrinsic.sv",
    "build/eco4/rtl/fec_tile_ctrl.sv",
    "build/eco4/rtl/fec_tile_turbo_seq.sv",
    "build/eco4/rtl/fec_tile.sv",
    "build/eco4/rtl/fec_top_pkg.sv",
    "build/eco4/rtl/fec_reset_sync.sv",
    "build/eco4/rtl/fec_reset_ctrl.sv",
    "build/eco4/rtl/fec_parser.sv",
    "build/eco4/rtl/fec_viterbi_sched.sv",
    "build/eco4/rtl/fec_traceback.sv",
    "build/eco4/rtl/fec_output.sv",
    "build/eco4/rtl/fec_qpp.sv",
    "build/eco4/rtl/fec_turbo_load.sv",
    "build/eco4/rtl/fec_turbo_seq.sv",
    "build/eco4/rtl/fec_turbo_read.sv",
    "build/eco4/rtl/fec_turbo_ctrl.sv",
    "build/eco4/rtl/fec_idle_ctrl.sv",
    "build/eco4/rtl/fec_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fec_array_tb",
    "files": [
      "build/eco4/tb/fec_model_pkg.sv",
      "build/eco4/tb/fec_array_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=zero_db",
      "+test=metric_wires",
      "+test=viterbi",
      "+test=turbo",
      "+test=reset",
      "+test=stalls",
      "+test=packets",
      "+test=modes",
      "+test=codes",
      "+test=readback",
      "+test=poly1_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/tb/fec_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_array.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Testing Interconnected VLSI Circuits in the Big Viterbi Decoder"
    ]
  }
}
