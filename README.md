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

The RTL of 1.0 is frozen at commit `e365ee4` with the outline of the
specification's section RTL freeze: tiles of 148.932 x 113.94 um and a die
of 309.87 x 258.636 um (80,143 um2), which the locked limits now hold as
goals.

Release 1.4 is not released yet. Its change rejects a configuration whose
polynomial 1 is zero with error code 2, as the interface document states,
and keeps the ports, abstract and timing budgets of 1.3. The change is a
patch of the parser (`eco/poly1-zero.patch`) and, in the layout, a fix in
metal only on the routed 1.3 top: a NOR2 and a NAND2 of one spare cluster
OR the existing zero detect of polynomial 1 into a code-2 cause, with five
nets routed on M1 to M3 and every cell, fill included, left where 1.3 put
it ([eco-4](runs/eco-4.rst)). The top's 1.4 sign-off gave SIGNOFF PASS,
with `equiv` proving the edited netlist equal to the patched RTL's
synthesis, the base layers and every layer from M4 up unchanged, and the
sign-off's worst slacks, IR drop and power of 1.3. One bar of the release
is missed: the flat design's worst setup slack in functional mode at SS
falls from +29.0 ps to +25.8 ps, because the fix's extra load on the zero
detect slows the latest path into `u_parser.code_q[1]`, which becomes the
flat design's worst. 1.4 must keep it within 0.1 ps of 1.3's, so the fix
needs another insertion or tap before it is released.

Release 1.3 is commit `ae5dbdf`, tagged `v1.3`
([doc/release-1.3.rst](doc/release-1.3.rst)). It has the function, ports,
abstract and timing budgets of 1.2 and carries spare cells, so that a later
fix can be made in metal only: 56 clusters in each tile and 25 at the top,
of RVT gates, flops and clock gates with their inputs tied, added to the
routed 1.2 layouts of both levels by a scripted stage that moves no cell
and changes no wire of 1.2 ([eco-3](runs/eco-3.rst)). A fix made with two
spare inverters passed the sign-off's frozen check with the base layers
kept ([spare-use-1](runs/spare-use-1.rst)).
`make signoff` with the release bars, from a clean checkout of that
commit, rebuilt 1.0, 1.1 and 1.2 byte for byte, added the spares, and gave
SIGNOFF PASS for both levels of all four releases, each with its figures
within 2% of the record (run [release-4](runs/release-4.rst),
122 minutes on 15 cores). Every worst slack of 1.3 equals
1.2's. Every own check passed on the 1.3 layout but one: the whole design's
idle leakage is 60.15% of 1.1's with the spares (60.02% in 1.2), above the
target of 60%, so that target stays open.

Release 1.2 is commit `3aae4af`, tagged `v1.2`
([doc/release-1.2.rst](doc/release-1.2.rst)). It has the function of 1.1
and cuts leakage: cells of both levels were given a variant of higher
threshold voltage with the same footprint and pins on the routed 1.1
layout, wherever every path through them keeps 30 ps of setup slack at SS
and 15 ps of hold at FF, as a scripted stage that moves no cell and changes
no wire ([eco-2](runs/eco-2.rst)). `make signoff` with the release bars,
from a clean checkout of that commit, rebuilt 1.0 and 1.1 byte for byte,
made the swap, and gave SIGNOFF PASS for both levels of all three
releases, each with its figures within 2% of the record (run
[release-3](runs/release-3.rst), 79 minutes on 15 cores). Every own check
passed on the 1.2 layout but one: the whole design's idle leakage is
60.02% of 1.1's, just above the target of 60%, so that target is open.

Release 1.1 is commit `5141ff4`, tagged `v1.1`
([doc/release-1.1.rst](doc/release-1.1.rst)). It scales the extrinsic
value of max-log-MAP mode by 11/16 in place of 3/4, as a patch
(`eco/extrinsic-scale.patch`) to a copy of the locked 1.0 sources and as an
ECO on the routed 1.0 tile ([eco-1](runs/eco-1.rst)). `make signoff` with
the release bars, from a clean checkout of that commit, rebuilt 1.0 at both
levels to GDS, applied the ECO, and gave SIGNOFF PASS for `fec_tile` and
`fec_array` of 1.0 and for `fec_tile-eco1` and `fec_array-eco1` of 1.1,
each with its figures within 2% of the record, and every one of the
project's own checks passed on the 1.1 layout (run
[release-2](runs/release-2.rst), 110 minutes on 15 cores). Both levels of both
releases are signed off. What is not signed off is listed under Open items
below.

Release 1.0 is commit `51c49ac`, tagged `v1.0`
([doc/release-1.0.rst](doc/release-1.0.rst), run
[release-1](runs/release-1.rst)). `make` still rebuilds its layouts
exactly, and `make handoff-1.0` its views.

## Targets and results

The results below are those of the 1.4 layout where run eco-4 is named,
and otherwise those of release 1.3 from run [release-4](runs/release-4.rst) on
commit `ae5dbdf`, which 1.4 keeps: its tile is 1.3's, and its top differs
from 1.3's only in five nets' wires on M1 to M3. 1.2's results are in
[eco-3](runs/eco-3.rst) and [release-3](runs/release-3.rst), 1.1's in
[release-2](runs/release-2.rst), 1.0's in [release-1](runs/release-1.rst).
Timing is at SS (0.63 V, 100 C) with 5% OCV and 33 ps of setup
uncertainty, hold also at FF, on the extracted parasitics of the layout.
Tap spread, hold buffers and idle power are measured with the patched
testbench's workload run (its Viterbi and turbo windows for full load, its
idle window for idle).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | with the release bars: 1.3 tile SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks); 1.0, 1.1 and 1.2 at both levels SIGNOFF PASS in the same run | [release-4](runs/release-4.rst) |
| Sign-off of the 1.4 layout | SIGNOFF PASS of the 1.4 top, its tile that of 1.3 | top `fec_array-eco4` SIGNOFF PASS (30 checks), after `fec_tile-eco3` SIGNOFF PASS (30 checks) in the same build | [eco-4](runs/eco-4.rst) |
| Function of 1.4 | a configuration with polynomial 1 zero rejected with code 2 | test `poly1_zero` (nine cases) passes on the 1.4 RTL and both 1.4 netlists, fails on the 1.3 RTL and both 1.3 netlists; `equiv` proves the edited netlist equal to the patched RTL's synthesis | [eco-4](runs/eco-4.rst) |
| Fix of 1.4 in metal only | base layers of 1.3 kept, at least M6 to M9, their vias and Pad unchanged; pins, abstract and budgets of 1.3 | 2 spares of one cluster (NOR2, NAND2), 5 nets rerouted, only M1, M2, M3, V1, V2 changed, 0 cells added, removed, moved or resized; LEF equal to 1.3's | [eco-4](runs/eco-4.rst) |
| Paths through the fix | each at least the 1.3 top's worst slack | worst +25.8 ps at SS (1.3: +43.4 ps) against +11.8 ps | [eco-4](runs/eco-4.rst) |
| Slack of 1.4 against 1.3 | no worst slack of the sign-off, of the flat design or of a link more than 0.1 ps below 1.3's | sign-off worst slacks equal to 1.3's (setup +24.4 ps, hold +13.9 ps); flat func SS setup +29.0 to +25.8 ps: **missed**; the other 7 flat figures and all 96 link figures within 0.1 ps | [eco-4](runs/eco-4.rst) |
| Spares of 1.3 | spare gates, flops and clock gates at 1 to 2% of each level's standard-cell area, added with no cell moved and no wire of 1.2 changed | tile 616 spares and 336 tie cells in 56 clusters (1.59% of its area), top 275 and 150 in 25 (1.75%); 0 cells removed, moved or resized, exactly the 336 and 150 tie nets rerouted, M3 and up unchanged; a spare of each kind within 47 um of every tile cell, 25 um for 95% | [eco-3](runs/eco-3.rst), [release-4](runs/release-4.rst) |
| Slack of 1.3 against 1.2 | no worst slack more than 0.1 ps below 1.2's | each level's 24 worst slacks, the flat design's and the links' equal to 1.2's | [eco-3](runs/eco-3.rst), [release-4](runs/release-4.rst) |
| Leakage | whole design's standard-cell leakage at SS while idle at most 60% of 1.1's | 1.2: 60.02% (2.315 of 3.857 mW): missed; 1.3 with its spares: 60.15% (2.320 mW): missed | [release-4](runs/release-4.rst), [eco-2](runs/eco-2.rst) |
| Spares' leakage | under 1% of 1.2's idle leakage | 4.5 uW at SS, 0.19% | [eco-3](runs/eco-3.rst) |
| Clock, both modes | 900 MHz func, 100 MHz shift | sign-off: tile setup +15.1 ps, hold +1.8 ps; top setup +24.4 ps, hold +13.9 ps, in 1.3 and 1.4 | [release-4](runs/release-4.rst), [eco-4](runs/eco-4.rst) |
| Flat timing, func | clean at SS and FF | setup +29.0 ps (SS), hold +7.9 ps (FF), TNS 0 | [release-4](runs/release-4.rst) |
| Flat timing, shift | clean at SS and FF | setup +1368.1 ps (SS), hold +7.9 ps (FF), TNS 0 | [release-4](runs/release-4.rst) |
| Links between tiles | met flat | worst setup +227.0 ps (SS), hold +64.6 ps (FF) | [release-4](runs/release-4.rst) |
| Viterbi throughput | at least 1.9 bits a cycle | 1.93, with the patched bench | testbench `workload`, [le-scale-1](runs/le-scale-1.rst) |
| Turbo throughput | at least 7.5 APP values a cycle | 7.68, with the patched bench: 4IK APP values of each pair over the cycles from its last input beat to its first output beat, 4267 and 4266 cycles for the two pairs at K = 2048 and four iterations | testbench `workload`, [le-scale-1](runs/le-scale-1.rst), [interface-1](runs/interface-1.rst) |
| Max-log-MAP extrinsic scale | 11/16 since 1.1 (3/4 in 1.0) | Le checked bit for bit at both levels' ports and in the unit bench, on odd and negative products and both edges of sat_E; the patched benches fail on the 1.0 RTL | [le-scale-1](runs/le-scale-1.rst) |
| Path-metric width | 10 to 13, nearest the planned size | 10 | [counts-1](runs/counts-1.rst) |
| Cells of a tile | planned as measured, 41,209 at PM_W 10 in 1.0 (first estimate about 27,000, limit 54,000) | 41,258 at synthesis of the patched copy, 47,137 placed | [release-2](runs/release-2.rst), [counts-2](runs/counts-2.rst) |
| Cells of the top's own logic | planned as measured, 15,236 (first estimate about 13,000, limit 26,000) | 15,236 at synthesis, unchanged since 1.0 | [counts-2](runs/counts-2.rst) |
| Partition utilization | 54% +/- 2 points | 55.6% of the core less the SRAMs, spares counted (1.2: 54.7%) | [release-4](runs/release-4.rst) |
| Channels between tiles | at most 12 um | spine 11.970 um, channel 11.856 um | [release-4](runs/release-4.rst) |
| Outline | 1.0 to 1.3 times as wide as high | 309.87 x 258.636 um, 1.198 | [release-4](runs/release-4.rst) |
| SLVT share | at most 28% of cells | 5.4% of the whole design (tile 5.9%, top 0.9%) | [release-4](runs/release-4.rst) |
| Tap spread, flop skew, insertion delay | 15 ps, 100 ps, 600 ps at SS | 1.0 ps, 44.0 ps, 421.5 ps (flat, spare flops left out); H-tree rebuilt alone 0.4 ps | [release-4](runs/release-4.rst) |
| Hold buffers | under 10% of cell area | 1.74% of the whole design, tile alone 1.77%, top alone 1.46% | [release-4](runs/release-4.rst), [hold-1](runs/hold-1.rst) |
| Idle standard-cell power | at most 15% of full load | 8.09% (tiles 6.32%, top 19.53%); the idle window leaks more than full load because the power tool undercounts toggling cells' leakage | [release-4](runs/release-4.rst), [leakage-1](runs/leakage-1.rst) |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.21% (worst rail); top 1.17% (worst rail) in 1.3 and 1.4, and 1.16%, 1.13% for the second bump placement in 1.0 | [release-4](runs/release-4.rst), [eco-4](runs/eco-4.rst), [grid-1](runs/grid-1.rst) |
| Line and branch coverage | 90% | tile 100% and 100% with its own bench; top 99.91% and 99.89% | [release-4](runs/release-4.rst) |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 27 of 30, 19 of 20 with its own bench; top 27 of 30, 19 of 20 | [release-4](runs/release-4.rst), [le-scale-1](runs/le-scale-1.rst), [mutants-4](runs/mutants-4.rst), [mutants-5](runs/mutants-5.rst) |
| Scan shift through every chain | every chain shifts | 8 tile chains, 36 at the top, in the 1.3 netlists; the 56 and 249 spare flops lie outside the chains | [release-4](runs/release-4.rst) |
| No control output unknown after reset | four-state simulation | no unknown control output | [release-4](runs/release-4.rst) |

## Closure record

These path classes limit the margins of release 1.3 in run
[release-4](runs/release-4.rst), as they did in 1.1 and 1.2, since neither
the swap of 1.2 nor the spares of 1.3 changed a cell on them, with what
would be tried next if a later change moved them.

| Margin | Limiting path class | Next step if it moves |
|---|---|---|
| Tile setup, +15.1 ps | A sent Le register to a link output (``traffic[17]`` to ``link_h_out[15]``), in what the link output budget leaves; the ECO's cone now also loads the register's output, about 5 ps of its clock to output (1.0: ``tb_rd_en`` into the banks, +20.6 ps) | Buffer the register's output to the pin apart from the cone's load, as a second ECO round on the routed tile |
| Tile hold, +1.8 ps at FF | A command input into its first register (``ta_first``), with a minimum input delay of 0 against the mean clock arrival | Raise the tile's hold repair margin on input ports only, as the top's shift repair does |
| Top setup, +24.4 ps | A stream input into the parser's holding register (``s_axis_tdata[36]`` to ``u_parser.hold_q``), in what the 400 ps input budget leaves | Size the input's buffer or move the register towards the pin, as an ECO on the routed top |
| Flat setup, +29.0 ps | The tiles' log-MAP correction in the extrinsic unit (``alpha1_q`` to ``level1_corr_q``), alike in all four tiles | A setup margin in the tile's repair on extracted wires |
| Flat hold, +7.9 ps | A scan hop inside the tiles (``link_turbo`` to a PE's metric register), set by the tile's own repair | Raise the tile's hold repair margin of 5 ps on scan hops |

## Open items

- Release 1.4 is not released: the fix lowers the flat design's worst
  setup slack in functional mode at SS from +29.0 ps to +25.8 ps (path
  `u_parser.hdr_q[41]` to `u_parser.code_q[1]`, which had +43.4 ps in 1.3),
  against a bar of 0.1 ps. The NOR2's input and 9.2 um of new wire load
  the AND5 of the zero detect, a weak gate on that path
  ([eco-4](runs/eco-4.rst)). A release run of 1.4 on a clean checkout of
  `8a90478` rebuilt every level byte for byte and signed off the tile
  (SIGNOFF PASS), and was stopped once this loss was found.
- The 1.4 fix stage routes with blockages over the layers above M3 and
  around the clock, port and near-critical wires, and the router then
  reports the held wires against those blockages (163,853 such reports);
  the stage counts only the violations of the routed nets and those without
  a blockage, and the sign-off's DRC and LVS of the final layout judge the
  result ([eco-4](runs/eco-4.rst)).
- The 1.4 insertion point was found with a random simulation of the 1.3
  netlist's cone by a scratch script outside the project, and is proved
  only by the sign-off's `equiv`. The fix's paths were timed in functional
  mode at SS and FF by `make fix-paths`; the shift mode and TT rest on the
  sign-off's worst slacks.
- Chip integration's own repetition of the fix from the change list is not
  tested here.
- The whole design's standard-cell leakage at SS while idle is 60.02% of
  1.1's in 1.2 (2.315 against 3.857 mW) and 60.15% in 1.3, whose spares add
  4.5 uW (2.320 mW), above the target of at most 60% (2.314 mW), so
  `make leakage-target` fails and `make signoff` ends with exit 2. The
  clock trees (20% of a tile's idle leakage after the swap, 54% of the
  top's) and the registers keep their masters by rule, the links between
  tiles keep their 1.1 slack, and the processing elements' add-compare-select
  loops have no 30 ps to give ([eco-2](runs/eco-2.rst)). The idle window
  leaks more than full load mostly because the power tool counts too little
  leakage for cells that toggle, so the idle-over-full-load ratio and the
  leakage target compare like with like only in the idle window
  ([leakage-1](runs/leakage-1.rst)).
- The spares are spread thinly: free sites clear of every M1 and M2 wire and
  of the guarded nets are scarce, so a cluster's groups lie a median of
  18.5 um apart, and a tile cell may be up to 47 um from a spare of some
  kind (25 um for 95% of the cells). A fix through a spare 38 um away cost
  223 ps of setup slack, so the 1,416 tile endpoints within 50 ps of failing
  can take only a spare beside them ([spare-use-1](runs/spare-use-1.rst)).
- The port budgets count from the register nearest the mean clock arrival.
  The 1.3 stage keeps its spares clear of the clock branches of the 20
  registers nearest the mean, because a change of 0.02 ps there moved every
  port's slack by 2.7 ps; a later fix near them can do the same
  ([eco-3](runs/eco-3.rst)).
- The swap of 1.2 left a wall of near-critical paths: 1,416 of the tile's
  endpoints lie within 50 ps of failing at SS in the stage's own timing,
  against 303 in 1.1, all of them above the 30 ps guard.
- The 1.2 stage decides on its own timing of the project's constraints,
  which reads the tile's link outputs 16 ps worse than sign-off does; paths
  under the guards may only keep their slack, so this costs swaps but no
  margin.
- The ECO of 1.1 rerouted 149 nets whose pins did not change: the detailed
  router moved them aside to reach the new pins, so the rule that only
  nets with changed pins are rerouted is not met for them
  ([eco-1](runs/eco-1.rst)).
- The top's 1.1 layout is held to 1.0's by a byte comparison of its files
  (`make array-eco-unchanged`). Sign-off's `frozen` check refuses a start
  that equals the final layout, so the top's 1.1 configuration compares the
  1.0 netlist instead.
- The ECO repaired timing on the placer's wire estimates only; sign-off met
  timing on the extracted wires at the first try, so no second round ran.
- Three of the tile's mutants survive its own bench: two change only power
  (an extra read of an idle bank, the turbo clock gate held open), and one
  changes a stored beta value that never reaches a port
  ([mutants-5](runs/mutants-5.rst)); the control survivor 108 is
  unobservable from legal inputs ([le-scale-1](runs/le-scale-1.rst)). Four
  of the top's survive: one is equivalent, one changes a tail vector that
  no tile uses, one needs a stall that the top never makes in turbo mode,
  and one changes only clock power ([mutants-4](runs/mutants-4.rst)).
- An APP value that wraps reaches the extrinsic unit only in its own unit
  bench: the specification's bound keeps it from the ports.
- Scan capture with `scan_en` low was not simulated, and no test patterns
  were generated.
- The bump grid that the top's power grid is designed for is an assumption
  until chip integration confirms it. Both placements that the
  specification names were judged for IR drop in 1.0.
- The SRAMs have no layout and typical-only models, so their timing and
  power, and the drop that rests on them, are estimates.
- The kit has one extraction rule file, so one SPEF of each level serves
  every corner.

## Building and testing

You need the installed tools named in [tools/README.rst](tools/README.rst)
and the sign-off command `signoff`, which the project's checks call. The
test command, which CI runs on a clean checkout, is

    .ci/run

It applies the patches of 1.1 and 1.4 to copies of the sources and runs
two lanes side by side. One runs the sign-off command's lock, design,
testbench, mutants and coverage checks of the newest release: the 1.4 top
with its patched testbench, and the tile, whose RTL and testbench are those
of 1.1. The other runs the 1.4 model's self-check, the
extrinsic unit bench, the four-state reset check, the tile's flow through
placement with its floorplan and scan check, the equivalence check of the
placed tile against the RTL, the scan shift through the placed tile's
chains, and the early sign-off checks of both levels, the top's on a
netlist synthesized with the tile as a black box. The function checks of
1.0, whose RTL and benches are locked, run in a sign-off of 1.0. It ends with
a line `N passed, N failed`. From a clean checkout of commit `6e178d0`,
with an empty home folder, it passed all 14 checks in 652 s on 15 cores,
from one of the release commit `5141ff4` in 644 s (run
[release-2](runs/release-2.rst)), from one of `3aae4af` in 845 s, and
from one of `ae5dbdf` in 524 s, each beside a sign-off run (runs
[release-3](runs/release-3.rst) and [release-4](runs/release-4.rst)), and
from one of `05d40bf`, with the checks of 1.4, in 768 s.

    make signoff

rebuilds 1.0 at both levels from the sources to GDS, applies the patch and
the ECO of 1.1, the threshold-voltage swap of 1.2, the spare cells of 1.3
and the fix of 1.4, and holds 1.0 to 1.2 by comparing each level's DEF with
the sum committed at its release (`make release-sums`); each of those
releases still signs off with its own `signoff run`. It signs off 1.3 at
both levels and the 1.4 top, whose tile is 1.3's, and then runs the
project's own checks on the 1.4 layout: the scan shift through every chain
of the final netlists, the four-state reset check, flat timing, the layout
targets, idle power with its leakage split, the H-tree rebuilt alone and
the extrinsic unit bench. It ends with the release checks: the sums, the
tile's 1.3 abstract against 1.2's and the top's 1.4 abstract against 1.3's,
every worst slack of the 1.4 top's sign-off against 1.3's, 1.3's flat
timing and links against 1.4's, the paths through the fix, the spares'
reach, and the leakage target of 1.3 and 1.4 against new measurements of
1.1 and 1.3. It runs outside CI. From a clean checkout of 1.3's commit
it took 122 minutes on 15 cores ([release-4](runs/release-4.rst)); the
run of 1.4 has not been made to its end.
`make signoff SIGNOFF_FLAGS=--record` renews the figures in
`runs/signoff.csv` instead, and `make handoff` collects every view of 1.4
that chip integration receives (see
[doc/integration.rst](doc/integration.rst)). Single steps:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST...]` | Builds the testbench of 1.0 and runs its tests |
| `scripts/run_model_check.sh` | Runs the reference model's self-check (`BENCH_DIR=build/eco1/tb` for 1.1, `build/eco4/tb` for 1.4) |
| `scripts/run_bench_pmw.sh` | Runs the model and RTL at PM_W 10 and 13 |
| `make tile-gds tile-views` | Takes the 1.0 tile to GDS and writes its abstract and Liberty views |
| `make array-gds array-views` | Takes the 1.0 top to GDS, with its H-tree, and writes its abstract and Liberty views |
| `make eco-sources` | Applies `eco/extrinsic-scale.patch` to a copy of the sources in `build/eco1` |
| `make tile-eco` | Runs the ECO of 1.1 on the routed 1.0 tile, then its final stage, views and GDS |
| `make eco` | Builds both levels of 1.1: the tile's ECO and the top with the new tile's GDS and views |
| `make eco-check CHECK=NAME` | Runs one of the own checks below on the 1.1 layout |
| `make extrinsic-unit` | Runs the extrinsic unit bench on the patched RTL |
| `make array-eco-unchanged` | Compares the top's 1.1 layout files with 1.0's, byte for byte |
| `make eco3` | Adds the spare cells of 1.3 to the routed 1.2 tile and top, then writes their GDS and views |
| `make eco3-check CHECK=NAME` | Runs one of the own checks below on the 1.3 layout |
| `make eco4` | Makes the fix of 1.4 in metal only on the routed 1.3 top, then its GDS and views |
| `make eco4-check CHECK=NAME` | Runs one of the own checks below on the 1.4 layout |
| `make fix-paths fix-image` | Times the paths through the 1.4 fix before and after it, and draws it |
| `make poly1-gates` | Runs the test `poly1_zero` on the 1.3 and 1.4 netlists, where it must fail and pass |
| `make slack-compare flat-compare` | Compares every worst slack of the 1.4 top's sign-off, and the flat timing and links, with 1.3's (`slack-compare-1.3` compares 1.3 with 1.2) |
| `make release-sums` | Compares the DEF of every level of 1.0 to 1.3 with the sum committed at its release |
| `make spare-reach spare-images` | Tabulates the distance from every cell to each kind of spare, and draws the spares |
| `make spare-use` | Takes two spare inverters into a net in metal only on a scratch copy of the 1.3 tile, and judges it with the base layers kept |
| `make tile-check tile-equivalence` | Checks the placed tile's floorplan and scan, and proves it equal to its RTL |
| `signoff run signoff/fec_tile-eco1.toml --only design,bench` | Runs the tile's patched testbench |
| `make array-htree` | Rebuilds the H-tree alone on the placed top and measures it |
| `make unit-counts` | Synthesizes every unit alone and tabulates where the cells go |
| `make eco2` | Builds both levels of 1.2: the swap of the tile, then of the top, with their views and GDS |
| `make eco2-check CHECK=NAME` | Runs one of the own checks below on the 1.2 layout |
| `make vt-variants tile-eco2-abstract` | Compares the kit's variants of every swapped master, and the tile's 1.2 abstract with 1.1's |
| `make leakage-target` | Measures 1.1 and 1.3 again and holds the idle leakage of 1.3 and 1.4 to 60% of 1.1's (`leakage-target-1.3` for 1.2 and 1.3) |
| `make vt-images` | Draws the tile of 1.1 and of 1.2 coloured by threshold voltage |
| `make handoff` | Builds every hand-off view of the 1.4 layout into `build/handoff/` with a manifest, the spare maps and the fix's change list |
| `make handoff-1.3` | Builds those of 1.3 into `build/handoff-1.3/` |
| `make handoff-1.2` | Builds those of 1.2 into `build/handoff-1.2/` |
| `make handoff-1.1` | Builds those of 1.1 into `build/handoff-1.1/` |
| `make handoff-1.0` | Builds those of 1.0 into `build/handoff-1.0/` |
| `make flat-timing` | Times the whole design flat in both modes at SS and FF, with the clock targets |
| `make check-targets` | Holds both levels to the layout targets that sign-off does not measure |
| `make idle-power` | Measures idle against full-load standard-cell power from the testbench's activity, and splits the leakage by threshold voltage, cell class and unit |
| `make scan-shift reset-xcheck` | Shifts every scan chain, and runs the four-state reset check |

Builds go to `build/`, which is not part of the repository. Each stage
depends on the content of its sources, not their dates.
