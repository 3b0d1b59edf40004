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
of 309.87 x 258.636 um (80,143 um2), which the locked limits now hold as
goals.

Release 1.0 is commit `51c49ac`, tagged `v1.0`
([doc/release-1.0.rst](doc/release-1.0.rst)). `make signoff` with the
release bars, from a clean checkout of that commit, rebuilt both levels to
GDS and gave SIGNOFF PASS for `fec_tile` (29 checks) and SIGNOFF PASS for
`fec_array` (30 checks), each with its figures within 2% of the record, and
every one of the project's own checks passed (run
[release-1](runs/release-1.rst), 48 minutes on 15 cores). Both levels are
signed off. What is not signed off is listed under Open items below.

## Targets and results

The results below come from run [release-1](runs/release-1.rst) on commit
`51c49ac` unless another run is named. Timing is at SS (0.63 V, 100 C) with
5% OCV and 33 ps of setup uncertainty, hold also at FF, on the extracted
parasitics of the layout. Tap spread, hold buffers and idle power are
measured on that layout, idle power with the testbench's workload run (its
Viterbi and turbo windows for full load, its idle window for idle).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | with the release bars: tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks) | [release-1](runs/release-1.rst) |
| Clock, both modes | 900 MHz func, 100 MHz shift | sign-off: tile setup +20.6 ps, hold +2.1 ps; top setup +24.4 ps, hold +13.9 ps | [release-1](runs/release-1.rst) |
| Flat timing, func | clean at SS and FF | setup +28.9 ps (SS), hold +7.9 ps (FF), TNS 0 | [release-1](runs/release-1.rst) |
| Flat timing, shift | clean at SS and FF | setup +1416.0 ps (SS), hold +7.9 ps (FF), TNS 0 | [release-1](runs/release-1.rst) |
| Links between tiles | met flat | worst setup +227.7 ps (SS), hold +65.0 ps (FF) | [release-1](runs/release-1.rst) |
| Viterbi throughput | at least 1.9 bits a cycle | 1.93 | testbench `workload` |
| Turbo throughput | at least 7.5 APP values a cycle | 7.68 | testbench `workload` |
| Path-metric width | 10 to 13, nearest the planned size | 10 | [counts-1](runs/counts-1.rst) |
| Cells of a tile | planned as measured, 41,209 at PM_W 10 (first estimate about 27,000, limit 54,000) | 41,209 at synthesis (border and edge store 12,744, 16 PEs 7,492, extrinsic 7,388, branch metrics 5,250 as units alone), 46,885 placed | [counts-2](runs/counts-2.rst) |
| Cells of the top's own logic | planned as measured, 15,236 (first estimate about 13,000, limit 26,000) | 15,236 at synthesis (traceback 5,802, turbo controller 3,801, Viterbi scheduler 2,490, parser 1,998 as units alone); 180,072 with the four tiles | [counts-2](runs/counts-2.rst) |
| Partition utilization | 54% | 54.5% of the core less the SRAMs | [release-1](runs/release-1.rst) |
| Channels between tiles | at most 12 um | spine 11.970 um, channel 11.856 um | [release-1](runs/release-1.rst) |
| Outline | 1.0 to 1.3 times as wide as high | 309.87 x 258.636 um, 1.198 | [release-1](runs/release-1.rst) |
| SLVT share | at most 28% of cells | 13.8% of the whole design (tile 14.9%, top 2.3%) | [release-1](runs/release-1.rst) |
| Tap spread, flop skew, insertion delay | 15 ps, 100 ps, 600 ps at SS | 1.0 ps, 44.0 ps, 421.3 ps (flat); H-tree rebuilt alone 0.4 ps | [release-1](runs/release-1.rst) |
| Hold buffers | under 10% of cell area | 1.78% of the whole design, tile alone 1.81%, top alone 1.49% | [release-1](runs/release-1.rst), [hold-1](runs/hold-1.rst) |
| Idle standard-cell power | at most 15% of full load | 10.68% (tiles 9.31%, top 20.08%) | [release-1](runs/release-1.rst) |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.19% (VDD), 0.21% (VSS); top 1.14% (VDD), 1.18% (VSS), and 1.16%, 1.13% for the second bump placement | [release-1](runs/release-1.rst), [grid-1](runs/grid-1.rst) |
| Line and branch coverage | 90% | tile 100% and 100% with its own bench; top 99.91% and 99.89% | [release-1](runs/release-1.rst) |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 27 of 30, 19 of 20 with its own bench; top 27 of 30, 19 of 20 | [release-1](runs/release-1.rst), [mutants-4](runs/mutants-4.rst), [mutants-5](runs/mutants-5.rst) |
| Scan shift through every chain | every chain shifts | 8 tile chains, 36 at the top | [release-1](runs/release-1.rst) |
| No control output unknown after reset | four-state simulation | no unknown control output | [release-1](runs/release-1.rst) |

## Closure record

These path classes limit the margins of run [release-1](runs/release-1.rst),
with what would be tried next if a later change moved them.

| Margin | Limiting path class | Next step if it moves |
|---|---|---|
| Tile setup, +20.6 ps | A registered command input (``tb_rd_en`` to the banks' read enable): the 250 ps that the port budget leaves inside the tile, spent on the port buffer and the wire from the west edge to the register | Place the input registers of the command ports by the pins, then move part of the held-back share of the budget to the tile |
| Tile hold, +2.1 ps at FF | A command input into its first register (``ta_first``), with a minimum input delay of 0 against the mean clock arrival | Raise the tile's hold repair margin on input ports only, as the top's shift repair does |
| Top setup, +24.4 ps | A stream input into the parser's holding register (``s_axis_tdata[36]`` to ``u_parser.hold_q``), in what the 400 ps input budget leaves | Size the input's buffer or move the register towards the pin, as an ECO on the routed top |
| Flat setup, +28.9 ps | The tiles' log-MAP correction in the extrinsic unit (``alpha1_q`` to ``level1_corr_q``), alike in all four tiles | A setup margin in the tile's repair on extracted wires |
| Flat hold, +7.9 ps | A scan hop inside the tiles (``link_turbo`` to a PE's metric register), set by the tile's own repair | Raise the tile's hold repair margin of 5 ps on scan hops |

## Open items

- Three of the tile's mutants survive its own bench: two change only power
  (an extra read of an idle bank, the turbo clock gate held open), and one
  changes a stored beta value that never reaches a port
  ([mutants-5](runs/mutants-5.rst)). Four of the top's survive: one is
  equivalent, one changes a tail vector that no tile uses, one needs a stall
  that the top never makes in turbo mode, and one changes only clock power
  ([mutants-4](runs/mutants-4.rst)). The tile's control survivor 108 was
  not analysed.
- Scan capture with `scan_en` low was not simulated, and no test patterns
  were generated.
- The bump grid that the top's power grid is designed for is an assumption
  until chip integration confirms it. Both placements that the
  specification names were judged for IR drop.
- The SRAMs have no layout and typical-only models, so their timing and
  power, and the drop that rests on them, are estimates.
- The kit has one extraction rule file, so one SPEF of each level serves
  every corner.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst)
and the sign-off command `signoff`, which the project's checks call. The
test command, which CI runs on a clean checkout, is

    .ci/run

It runs two lanes side by side. One runs the sign-off command's lock,
design, testbench, mutants and coverage checks on both levels, each level
with its own testbench. The other runs the model's self-check and the
four-state reset check, the tile's flow through placement with its
floorplan and scan check, the equivalence check of the placed tile against
the RTL, the scan shift through the placed tile's chains, and the early
sign-off checks of both levels, the top's on a netlist synthesized with the
tile as a black box. It ends with a line `N passed, N failed`. From a
clean checkout of commit `1c6f15d`, with an empty home folder, it passed all
12 checks in 649 s on 15 cores (run [release-1](runs/release-1.rst)).

    make signoff

rebuilds both levels from the sources to GDS, runs the sign-off of the tile
and then of the top, and then the project's own checks: the scan shift
through every chain of the final netlists, the four-state reset check, flat
timing, the layout targets, idle power and the H-tree rebuilt alone. It runs
outside CI. From a clean checkout, with `SIGNOFF_FLAGS=--release` for the
release bars, it took 48 minutes on 15 cores
([release-1](runs/release-1.rst)). `make signoff SIGNOFF_FLAGS=--record`
renews the figures in `runs/signoff.csv` instead, and `make handoff` collects
every view that chip integration receives (see
[doc/integration.rst](doc/integration.rst)). Single steps:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST...]` | Builds the testbench and runs its tests |
| `scripts/run_model_check.sh` | Runs the reference model's self-check |
| `scripts/run_bench_pmw.sh` | Runs the model and RTL at PM_W 10 and 13 |
| `make tile-gds tile-views` | Takes the tile to GDS and writes its abstract and Liberty views |
| `make array-gds array-views` | Takes the top to GDS, with its H-tree, and writes its abstract and Liberty views |
| `make tile-check tile-equivalence` | Checks the placed tile's floorplan and scan, and proves it equal to its RTL |
| `signoff run signoff/fec_tile.toml --only design,bench` | Runs the tile's own testbench |
| `make array-htree` | Rebuilds the H-tree alone on the placed top and measures it |
| `make unit-counts` | Synthesizes every unit alone and tabulates where the cells go |
| `make handoff` | Builds every hand-off view into `build/handoff/` with a manifest |
| `make flat-timing` | Times the whole design flat in both modes at SS and FF, with the clock targets |
| `make check-targets` | Holds both levels to the layout targets that sign-off does not measure |
| `make idle-power` | Measures idle against full-load standard-cell power from the testbench's activity |
| `make scan-shift reset-xcheck` | Shifts every scan chain, and runs the four-state reset check |

Builds go to `build/`, which is not part of the repository. Each stage
depends on the content of its sources, not their dates.
