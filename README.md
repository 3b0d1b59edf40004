# Missinaibi-FEC

Missinaibi-FEC is the reconfigurable trellis-decoder array of a multi-standard
FEC device, in ASAP7 at 900 MHz. It decodes 64-state convolutional codes
(K = 7, rates 1/2 and 1/3, punctured) at two decoded bits a cycle, and 8-state
turbo codes with a QPP interleaver at eight a-posteriori values a cycle. Four
copies of the partition `fec_tile` (16 processing elements and five SRAMs
each) sit around a vertical spine under the top level `fec_array`.

<img src="doc/images/fec_array_routed.png" alt="Routed top level with the H-tree" width="360">

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and packets in [doc/interface.rst](doc/interface.rst), its review
in [doc/design_review.rst](doc/design_review.rst) and its runs in
[runs/](runs/README.rst). The tools of each step, with their versions, are
listed in [tools/README.rst](tools/README.rst).

## Status

The RTL is frozen at commit `e365ee4` with the outline of the
specification's section RTL freeze: tiles of 148.932 x 113.94 um and a die
of 309.87 x 258.636 um (80,143 um2). Both levels are routed and merged to
GDS, and the sign-off command has run whole on each. The design is not
signed off. Both runs are SIGNOFF OPEN: the tile's mutants check catches 24
of 30 mutants against 26, and the top's levels check waits for the tile.
Every other check passes at both levels, and so do flat timing of both
levels, the scan shift, the four-state reset check, idle power and the
layout targets.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 33 ps of setup
uncertainty, hold also at FF, on extracted parasitics of the routed layout
of run [route-2](runs/route-2.rst), unless the row names another run.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Clock, both modes | 900 MHz func, 100 MHz shift | sign-off: tile setup +20.6 ps, hold +2.1 ps; top setup +89.0 ps, hold +22.1 ps | [signoff-1](runs/signoff-1.rst) |
| Flat timing, func | clean at SS and FF | setup +24.3 ps (SS), hold +7.9 ps (FF), TNS 0 | [route-2](runs/route-2.rst) |
| Flat timing, shift | clean at SS and FF | setup +1361.4 ps (SS), hold +7.9 ps (FF), TNS 0 | [route-2](runs/route-2.rst) |
| Links between tiles | met flat | worst setup +230.9 ps (SS), hold +65.2 ps (FF) | [route-2](runs/route-2.rst) |
| Viterbi throughput | at least 1.9 bits a cycle | 1.93 | testbench `workload` |
| Turbo throughput | at least 7.5 APP values a cycle | 7.68 | testbench `workload` |
| Path-metric width | 10 to 13, nearest the planned size | 10 | [counts-1](runs/counts-1.rst) |
| Cells of a tile | about 27,000 (limit 54,000) | 41,209 at synthesis, 46,885 placed | [signoff-1](runs/signoff-1.rst) |
| Cells of the top's own logic | about 13,000 (limit 26,000) | 15,236 at synthesis; 179,834 in all with the four tiles | [signoff-1](runs/signoff-1.rst) |
| Partition utilization | 54% | 54.5% of the core less the SRAMs | [route-2](runs/route-2.rst) |
| Channels between tiles | at most 12 um | spine 11.970 um, channel 11.856 um | [route-2](runs/route-2.rst) |
| Outline | 1.0 to 1.3 times as wide as high | 309.87 x 258.636 um, 1.198 | [route-2](runs/route-2.rst) |
| SLVT share | at most 28% of cells | 13.7% of the whole design | [route-2](runs/route-2.rst) |
| Tap spread, flop skew, insertion delay | 15 ps, 100 ps, 600 ps at SS | 0.6 ps, 47.5 ps, 425.7 ps (flat) | [route-2](runs/route-2.rst) |
| Hold buffers | under 10% of cell area | 2.52% of the whole design (top alone 9.01%) | [route-2](runs/route-2.rst) |
| Idle standard-cell power | at most 15% of full load | 10.84% | [power-2](runs/power-2.rst) |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.21%; top 1.04%, and 1.05% for the second bump placement | [signoff-1](runs/signoff-1.rst) |
| Line and branch coverage | 90% | 99.91% and 99.89% (top), 100% (tile) | [coverage-1](runs/coverage-1.rst) |
| Mutants | 85% of 30 and 70% of 20 in control logic | top 26 of 30, 18 of 20; tile 24 of 30, 19 of 20 | [mutants-2](runs/mutants-2.rst) |
| Scan shift through every chain | every chain shifts | 8 tile chains, 36 at the top | [scan-1](runs/scan-1.rst) |
| No control output unknown after reset | four-state simulation | no unknown control output | [reset-x-1](runs/reset-x-1.rst) |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF OPEN at both levels (tile mutants; top levels) | [signoff-1](runs/signoff-1.rst) |

## Open items

- The tile's mutants check catches 24 of 30 against 26. None of the six
  survivors changes a port of the array under traffic that the top can
  send ([mutants-2](runs/mutants-2.rst)), so the bar needs a bench at the
  tile's own ports. The top's levels check stays open until then.
- Both levels are larger than planned, though within the limits: the border
  and edge stores of the turbo decoder alone hold 3108 bits a tile.
- The bump grid that the top's power grid is designed for is an assumption
  until chip integration confirms it. Both placements that the specification
  names were judged for IR drop, the second with a copy of the
  configuration.
- The top's hold repair in shift mode keeps 20 ps in hand and leaves 3,300
  hold cells at the top (9.01% of its own cell area, 2.52% of the whole
  design's).

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst)
and the sign-off command `signoff`, which the project's checks call. The
test command, which CI runs on a clean checkout, is

    .ci/run

It runs the model's self-check and the four-state reset check, the
testbench, mutants and coverage through `signoff`, the tile's flow through
placement with its floorplan and scan check, the equivalence check of the
placed tile against the RTL, the tile's routing, GDS and views, the scan
shift through the tile's chains, the top's synthesis, and the early sign-off
checks of both levels. It ends with a line `N passed, N failed`.

    make signoff

rebuilds both levels from the sources to GDS, runs the sign-off of the tile
and then of the top, and then the project's own checks. It runs outside CI
and took 106 minutes on seven cores from a clean checkout
([signoff-1](runs/signoff-1.rst)). Single steps:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST...]` | Builds the testbench and runs its tests |
| `scripts/run_model_check.sh` | Runs the reference model's self-check |
| `scripts/run_bench_pmw.sh` | Runs the model and RTL at PM_W 10 and 13 |
| `make tile-gds tile-views` | Takes the tile to GDS and writes its abstract and Liberty views |
| `make array-gds array-views` | Takes the top to GDS, with its H-tree, and writes its abstract and Liberty views |
| `make tile-check tile-equivalence` | Checks the placed tile's floorplan and scan, and proves it equal to its RTL |
| `make flat-timing` | Times the whole design flat in both modes at SS and FF, with the clock targets |
| `make check-targets` | Holds both levels to the layout targets that sign-off does not measure |
| `make idle-power` | Measures idle against full-load standard-cell power from the testbench's activity |
| `make scan-shift reset-xcheck` | Shifts every scan chain, and runs the four-state reset check |

Builds go to `build/`, which is not part of the repository. Each stage
depends on the content of its sources, not their dates.
