{
  "top": "fec_tile",
  "files": [
    "build/eco1/rtl/fec_clock_gate.sv",
    "build/eco1/rtl/fec_sram_256x64.sv",
    "build/eco1/rtl/fec_sram_64x256.sv",
    "build/eco1/rtl/fec_pe.sv",
    "build/eco1/rtl/fec_shuffle.sv",
    "build/eco1/rtl/fec_bmu.sv",
    "build/eco1/rtl/fec_decision.sv",
    "build/eco1/rtl/fec_tile_banks.sv",
    "build/eco1/rtl/fec_tile_alpha.sv",
    "build/eco1/rtl/fec_border_store.sv",
    "build/eco1/rtl/fec_extrinsic.sv",
    "build/eco1/rtl/fec_tile_ctrl.sv",
    "build/eco1/rtl/fec_tile_turbo_seq.sv",
    "build/eco1/rtl/fec_tile.sv"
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
    "top": "fec_tile_tb",
    "files": [
      "build/eco1/tb/fec_model_pkg.sv",
      "build/eco1/tb/fec_tile_model_pkg.sv",
      "build/eco1/tb/fec_tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +tile=1",
      "+test=viterbi +tile=0",
      "+test=links +tile=2",
      "+test=label +tile=3",
      "+test=stalls +tile=1",
      "+test=turbo +tile=2",
      "+test=logmap +tile=3",
      "+test=fields +tile=0",
      "+test=reset +tile=3",
      "+test=idle +tile=0",
      "+test=borders +tile=2",
      "+test=lone +tile=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/tb/fec_model_pkg.sv",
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
