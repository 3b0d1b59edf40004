# Missinaibi-FEC

Missinaibi-FEC is the reconfigurable trellis-decoder array of a multi-standard
FEC device, in ASAP7 at 900 MHz. It decodes 64-state convolutional codes
(K = 7, rates 1/2 and 1/3, punctured) at two decoded bits a cycle, and 8-state
turbo codes with a QPP interleaver at eight a-posteriori values a cycle. Four
copies of the partition `fec_tile` (16 processing elements and five SRAMs
each) sit around a vertical spine under the top level `fec_array`.

<img src="doc/images/fec_array_placed.png" alt="Placed top level" width="360">

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and packets in [doc/interface.rst](doc/interface.rst), its review
in [doc/design_review.rst](doc/design_review.rst) and its runs in
[runs/](runs/README.rst). The tools of each step, with their versions, are
listed in [tools/README.rst](tools/README.rst).

## Status

The design is not signed off. Both levels are synthesized and placed, with
scan flops and clock gates in, but neither is routed and there is no clock
tree yet. The sign-off command has run its early checks (constraints and
taps on the placed databases), the testbench and the mutants, and these
pass. The RTL is not frozen.

## Targets and results

Results at commit `87e2c7d` unless a run names another. Placed timing is at
the SS corner with scan flops, clock gates, 5% OCV and 33 ps of setup
uncertainty, before any clock tree (ideal clocks). The top is placed on the
abstract and timing view of the placed tile, so its figures are estimates.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Clock, partition | 1.111 ns at SS, placed WNS within -55 ps for now | WNS -12.1 ps, TNS -0.25 ns, all at link output pins | [tile-3](runs/tile-3.rst) |
| Clock, top | 1.111 ns at SS | WNS +96.6 ps, hold +15.4 ps (estimate) | [array-3](runs/array-3.rst) |
| Viterbi throughput | at least 1.9 bits a cycle | 1.93 | testbench `workload` |
| Turbo throughput | at least 7.5 APP values a cycle | 7.68 | testbench `workload` |
| Path-metric width | 10 to 13, nearest the planned size | 10 | [counts-1](runs/counts-1.rst) |
| Cells of a tile | about 27,000 (limit 54,000) | 40,575 at synthesis | [tile-3](runs/tile-3.rst) |
| Cells of the top's own logic | about 13,000 (limit 26,000) | 15,235 at synthesis | [array-3](runs/array-3.rst) |
| Cells in all | about 121,000 | 177,535 at synthesis (4 x 40,575 + 15,235) | tile-3, array-3 |
| Partition utilization | 54% when routed | 50.8% of the free core, placed | [tile-3](runs/tile-3.rst) |
| Channels between tiles | at most 12 um | spine 11.99 um, channel 11.88 um | [array-2](runs/array-2.rst) |
| Outline | 1.0 to 1.3 times as wide as high | 314.2 x 258.7 um, 1.21 | [array-2](runs/array-2.rst) |
| SLVT share | at most 28% of cells | 9.2% of the tile's placed cells | [tile-3](runs/tile-3.rst) |
| Tap spread, flop skew, insertion delay | 15 ps, 100 ps, 600 ps at SS | no H-tree yet | |
| Hold buffers | under 10% of cell area | not yet repaired | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Static IR drop | 3% per rail (1% tile, 2% top) | not measured | |
| Placed design equal to RTL | proved | placed tile proved equivalent, in every CI run | [equivalence-1](runs/equivalence-1.rst), [signoff-early-1](runs/signoff-early-1.rst) |
| Testbench and mutants | every run passes; 85% of 30 mutants and 70% of 20 in control logic caught | 11 runs pass; 26 of 30 and 18 of 20 caught | [signoff-early-1](runs/signoff-early-1.rst) |
| Sign-off | SIGNOFF PASS at both levels | not run; early checks SIGNOFF PARTIAL at both levels | [signoff-early-1](runs/signoff-early-1.rst) |

## Open items

- Both levels are larger than planned, though within the limits: the border
  and edge stores of the turbo decoder alone hold 3108 bits a tile.
- The tile's first clock tree costs the link outputs 59 ps of setup
  ([clock-1](runs/clock-1.rst)); the top's H-tree is not built.
- The bump grid that the top's power grid is designed for is an assumption
  until chip integration confirms it.
- Four mutants of the first draw and two of the control draw survive; the
  record says why no test at the ports can catch them.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst)
and the sign-off command `signoff`, which the project's checks call. The
test command, which CI runs on a clean checkout, is

    .ci/run

It runs the model's self-check, the testbench and mutants through
`signoff`, the tile's flow through placement with its floorplan and scan
check, the equivalence check of the placed tile against the RTL, and the
early sign-off checks of both levels. It ends with a line `N passed,
N failed`. Single steps:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST...]` | Builds the testbench and runs its tests |
| `scripts/run_model_check.sh` | Runs the reference model's self-check |
| `scripts/run_bench_pmw.sh` | Runs the model and RTL at PM_W 10 and 13 |
| `make tile-place tile-check` | Places the tile and checks its floorplan and scan |
| `make tile-equivalence` | Proves the placed tile equal to its RTL |
| `make array-place array-check` | Places the top on the tile's abstract |

Builds go to `build/`, which is not part of the repository.
