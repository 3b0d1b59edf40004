release-1: release 1.0 signed off from a clean checkout
=======================================================

``make signoff`` ran with the release bars on a clean checkout of commit
``51c49ac`` (tag ``v1.0``), with the project's folder beside it and an empty
home folder, on 15 cores with the layout at eight threads:

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It rebuilt both levels from the sources to GDS and views in 8 minutes, signed
off the tile and then the top, and ran every own check, in 47.6 minutes in
all (03:19 to 04:07). With ``--release`` nothing may be open and the main
figures must lie within 2% of ``runs/signoff.csv`` (a slack within 2% of the
period). The layouts it built are the same files, byte for byte, as those of
run ``grid-1`` (``6_final.def`` and ``6_final.v`` of both levels).

Verdicts
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fec_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================================= ====================== ======================
Figure                                    fec_tile               fec_array
========================================= ====================== ======================
Setup slack, func SS                      +20.6 ps               +24.4 ps
Hold slack, FF (both modes)               +2.1 ps                +13.9 ps
Static IR drop, VDD and VSS               0.19%, 0.21%           1.14%, 1.18%
Power of the workload at TT               32.15 mW               135.38 mW
Mutants, all and control                  27 of 30, 19 of 20     27 of 30, 19 of 20
Lines and branches                        100%, 100%             99.91%, 99.89%
Gate-level runs                           24 of 24               22 of 22
Cells at synthesis                        41,209                 15,236
Cell area at sign-off                     6,656.7 um2            2,710.4 um2
Clock latency at SS, mean                 255.2 ps               385.9 ps
Port registers from the mean, worst       19.5 ps (func TT)      9.4 ps (shift FF)
DRC and router markers                    0, 0                   0, 0
========================================= ====================== ======================

The limiting paths are those of ``grid-1`` and ``signoff-2``: the tile's
``tb_rd_en`` into the banks' read enable (setup) and ``ta_first`` into its
register (hold), the top's stream input ``s_axis_tdata[36]`` into
``u_parser.hold_q`` (setup) and a scan hop inside the traceback
(``tag_q[9]`` to ``tag_pipe[0][8]``, hold at FF). The testbenches are those
of ``mutants-4`` and ``mutants-5``, and their gate-level runs passed on both
netlists of both levels.

Own checks
----------

Every own check passed:

::

    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 4 x 920, 4 x 921
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921
    RESET X PASS: fec_array RTL, rst_n low for 4 edges
    PASS  setup: WNS +28.9 ps, TNS 0.000 ns (func ss)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (func ff)
    PASS  setup: WNS +1416.0 ps, TNS 0.000 ns (shift ss)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (shift ff)
    PASS  tap_spread: 1.0 ps (limit 15 ps)
    PASS  flop_skew: 44.0 ps over 32786 flops, 377.3 to 421.3 ps (limit 100 ps)
    PASS  insertion_delay: 421.3 ps (limit 600 ps)
    PASS  utilization: 54.5% (6721.0 um2 over 16686.6 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 2 points)
    PASS  outline: 309.870 x 258.636 um, 1.198 wide over high (limits 1 to 1.3)
    PASS  slvt_array: 13.8% of cells (28420 of 206360, four tiles and the top; limit 28%)
    PASS  hold_area_array: 1.78% of standard-cell area (6103 hold cells, 526.9 of 29670.2 um2; limit under 10%)
    PASS  idle standard-cell power is 10.68% of full load, limit 15.0%
    PASS  tap_spread: 0.4 ps at SS (limit 15 ps)

========================================= ==========================================
Target                                    Result
========================================= ==========================================
Flat timing, func, SS and FF              setup +28.9 ps and +332.2 ps, hold +24.6 ps and +7.9 ps
Flat timing, shift, SS and FF             setup +1416.0 ps and +1693.8 ps, hold +24.6 ps and +7.9 ps
Links between tiles, flat                 setup at least +227.7 ps, hold at least +65.0 ps
Taps at SS                                114.5 to 115.5 ps after ``clk``
Channels                                  spine 11.970 um, channel 11.856 um
SLVT, tile, top, whole                    14.9%, 2.3%, 13.8%
Hold cells, tile, top, whole              1.81%, 1.49%, 1.78% of cell area
Idle over full load, tiles, top, whole    9.31%, 20.08%, 10.68%
Link registers from the tile's mean       -8.0 to +7.6 ps (limit 20 ps)
H-tree rebuilt alone                      tap spread 0.4 ps, buffers mirrored within 0.072 um
========================================= ==========================================

The flat setup at SS is set by the tiles' log-MAP correction in the extrinsic
unit (``alpha1_q`` to ``level1_corr_q``), alike in all four tiles, and the
flat hold at FF by a scan hop inside a tile (``link_turbo`` to a PE's metric
register).

Hand-off
--------

``make handoff`` then ran on the same build (16 s) and gathered the 21 views
of both levels into ``build/handoff/`` with their manifest. The checkout was
clean but for the layout picture, redrawn there for the README:

::

    handoff: 21 files, commit 51c49ac4440b-dirty, manifest build/handoff/MANIFEST.txt
    handoff: sign-off fec_tile   PASS, released (build/signoff/fec_tile/report.json, 2026-12-22 03:40 UTC), all 25 inputs equal to this tree and build
    handoff: sign-off fec_array  PASS, released (build/signoff/fec_array/report.json, 2026-12-22 04:01 UTC), all 43 inputs equal to this tree and build

Not run here
------------

The second bump placement, with the first bump at (0, 0) um, is not part of
``make signoff``. It was judged on the same layout in run ``grid-1`` (1.16%
on VDD and 1.13% on VSS). Capture with ``scan_en`` low was not simulated.

CI
--

``.ci/run`` ran on a clean clone of ``1c6f15d``, the commit that adds this
record to ``51c49ac`` (documents only), with the project's folder beside it
and an empty home folder:

::

    fec_array_function passed in 410 s
    fec_tile_function passed in 238 s
    tile_early passed in 242 s
    array_early passed in 94 s
    12 passed, 0 failed in 649 s
