{
  "top": "fec_tile",
  "files": [
    "rtl/fec_clock_gate.sv",
    "rtl/fec_sram_256x64.sv",
    "rtl/fec_sram_64x256.sv",
    "rtl/fec_pe.sv",
    "rtl/fec_shuffle.sv",
    "rtl/fec_bmu.sv",
    "rtl/fec_decision.sv",
    "rtl/fec_tile_banks.sv",
    "rtl/fec_tile_alpha.sv",
    "rtl/fec_border_store.sv",
    "rtl/fec_extrinsic.sv",
    "rtl/fec_tile_ctrl.sv",
    "rtl/fec_tile_turbo_seq.sv",
    "rtl/fec_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "fec_array_tb",
    "files": [
      "rtl/fec_top_pkg.sv",
      "rtl/fec_reset_sync.sv",
      "rtl/fec_reset_ctrl.sv",
      "rtl/fec_parser.sv",
      "rtl/fec_viterbi_sched.sv",
      "rtl/fec_traceback.sv",
      "rtl/fec_output.sv",
      "rtl/fec_qpp.sv",
      "rtl/fec_turbo_load.sv",
      "rtl/fec_turbo_seq.sv",
      "rtl/fec_turbo_read.sv",
      "rtl/fec_turbo_ctrl.sv",
      "rtl/fec_idle_ctrl.sv",
      "rtl/fec_array.sv",
      "tb/fec_model_pkg.sv",
      "tb/fec_array_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile1",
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
      "+test=readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fec_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_tile.func.sdc"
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
