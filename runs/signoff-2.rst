signoff-2: SIGNOFF PASS at both levels
======================================

``make signoff`` ran on a clean checkout of commit ``ab1145c``, with the
project's folder beside it and an empty home folder, on 15 cores with the
layout at eight threads:

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

A first call with ``SIGNOFF_FLAGS="--record --release"`` rebuilt both levels
from the sources to GDS and views in 10 minutes, and both sign-off runs then
stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call was stopped during the own checks. The call above then found every
stage up to date and ran both sign-offs and every own check in 54 minutes,
so the whole run took 64 minutes. The layouts it built are the same files,
byte for byte, as those of the working build that runs ``hold-1`` and
``htree-1`` measured (``6_final.def`` and ``6_final.v`` of both levels).

Verdicts
--------

::

    SIGNOFF PASS fec_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote its figures to ``runs/signoff.csv`` (13 for the
tile, 18 for the top) and compared none, as a recording run does. The
top's levels check found the tile's report of the same run at PASS.

========================================= ====================== ======================
Figure                                    fec_tile               fec_array
========================================= ====================== ======================
Setup slack, func SS                      +20.6 ps               +34.5 ps
Hold slack, FF (both modes)               +2.1 ps                +13.1 ps
Static IR drop, VDD and VSS               0.19%, 0.21%           1.00%, 1.01%
Power of the workload at TT               32.15 mW               135.28 mW
Mutants, all and control                  27 of 30, 19 of 20     26 of 30, 18 of 20
Lines and branches                        100%, 100%             99.91%, 99.89%
Gate-level runs                           24 of 24               22 of 22
Cells at synthesis                        41,209                 15,236
Cell area at sign-off                     6,656.7 um2            2,697.5 um2
========================================= ====================== ======================

The tile's setup is set by ``tb_rd_en`` into the banks' read enable, its
hold by ``ta_first`` into its register. The top's setup is set by the
traceback's start-state compare (``tag_pipe[3][13]`` to ``sa_cand[0]``) and
its hold at FF by a scan hop from the turbo read unit into the traceback.
The top's setup margin was +89.0 ps in ``signoff-1`` and is +34.5 ps on
the layout of run ``hold-1``, whose new chain order changed the top's
placement. The path lies inside the traceback, register to register.

Own checks
----------

Every own check passed:

::

    PASS  setup: WNS +28.5 ps, TNS 0.000 ns (func ss)
    PASS  hold: WNS +24.6 ps, TNS 0.000 ns (func ss)
    PASS  setup: WNS +321.3 ps, TNS 0.000 ns (func ff)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (func ff)
    PASS  setup: WNS +1262.8 ps, TNS 0.000 ns (shift ss)
    PASS  hold: WNS +24.6 ps, TNS 0.000 ns (shift ss)
    PASS  setup: WNS +1628.1 ps, TNS 0.000 ns (shift ff)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (shift ff)
    PASS  tap_spread: 1.9 ps (limit 15 ps)
    PASS  flop_skew: 44.9 ps over 32786 flops, 380.1 to 425.0 ps (limit 100 ps)
    PASS  insertion_delay: 425.0 ps (limit 600 ps)
    RESET X PASS: no unknown control output in 568 cycles
    PASS  idle standard-cell power is 10.76% of full load, limit 15.0%
    PASS  hold_area_array: 1.82% of standard-cell area (6267 hold cells, 539.9 of 29657.3 um2; limit under 10%)
    PASS  tap_spread: 0.3 ps at SS (limit 15 ps)

The scan shift passed through all 36 chains of the final netlists (eight of
920 or 921 flops in each tile, four of 832 at the top). The link paths
between the tiles meet with at least +227.9 ps of setup at SS and +65.3 ps
of hold at FF. The H-tree rebuilt alone on the placed top (``make
array-htree``) passed every line, with 0.3 ps of tap spread, and the tree
of the routed layout reaches the tiles' pins within 1.9 ps.

Idle power was measured with the array testbench's workload run on the
final netlists: full load in its Viterbi window, idle in its idle window.
The tiles draw 9.31% of their full load while idle, the top 20.79% and the
whole array 10.76%.

Targets
-------

========================================= ==========================================
Target                                    Result
========================================= ==========================================
Partition utilization                     54.5% (6721.0 of 12321.5 um2)
Channels                                  spine 11.970 um, channel 11.856 um
Outline                                   309.870 x 258.636 um, 1.198
SLVT, tile, top, whole                    14.9%, 2.7%, 13.8%
Hold cells, tile, top, whole              1.81%, 1.96%, 1.82% of cell area
Link registers from the tile's mean       -8.0 to +7.6 ps (limit 20 ps)
========================================= ==========================================

The second bump placement, with the first bump at (0, 0) um, was judged in
a copy of the top's configuration with its feed points
(``scripts/bump_sources.py --die 309.87 258.636 --bump-offset 0``) and
``--only power,ir``. It dropped 1.02% on VDD and 1.00% on VSS.

CI
--

``.ci/run`` ran on a clean clone of commit ``6a39d6b`` (this record's
documents added to ``ab1145c``), with the project's folder beside it and an
empty home folder:

::

    fec_array_function passed in 511 s
    fec_tile_function passed in 233 s
    tile_early passed in 271 s
    array_early passed in 82 s
    12 passed, 0 failed in 745 s

The flow lane (model check, reset check, the tile's placement, checks,
equivalence and placed scan shift, both early runs) took 9 minutes on four
cores beside the function lane on eleven.

The router's own check lists 222 spacing markers between the VDD and VSS
straps on M8 and M9 of the top, in every routing run since ``route-2``,
while the sign-off's DRC deck passes the same GDS. They were not analysed
further, and the DRC column of ``runs.csv`` counts the signal routes alone.

Release bars
------------

The release bars cannot be applied in a recording run, so both levels were
then signed off again with ``--release`` on the same checkout and build,
against the figures just recorded:

::

    taskset -c 0-14 signoff run signoff/fec_tile.toml --release -j 14 --out build/release_tile
    taskset -c 0-14 signoff run signoff/fec_array.toml --release -j 14 --out build/release_array

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fec_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked in this run: a release of its own, which needs a clean checkout
of the release commit.
