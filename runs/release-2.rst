release-2: release 1.1 signed off from a clean checkout
=======================================================

``make signoff`` ran with the release bars on a clean checkout of commit
``5141ff4`` (tag ``v1.1``), with the project's folder beside it and an empty
home folder, on 15 cores with the layout at eight threads:

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It rebuilt 1.0 at both levels from the sources to GDS and views, applied the
patch of 1.1 to a copy of the sources, ran the ECO on the routed tile and
built the top of 1.1, in 14 minutes. It then signed off the tile and the top
of 1.0 and of 1.1, and ran every own check on the 1.1 layout, in 96 minutes
(5,758 s); 110 minutes in all (15:55 to 17:45 UTC). The ECO accepted the
rebuilt 1.0 tile as the release layout (its DEF sums to
``d8c01eff8775ea5f022eb4d2c371784d``), and the 1.0 and 1.1 layouts it built
are the same files, byte for byte, as those of a rebuild of the same commit
in the working build (``6_final.def`` of the tile, the 1.1 tile and the top,
and the 1.1 tile's ``6_final.v``).

Verdicts
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fec_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fec_tile-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fec_array-eco1: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` nothing may be open and each level's figures must lie
within 2% of ``runs/signoff.csv``; the 1.1 configurations compare with the
rows of run ``eco-1``.

========================================= ====================== ====================== ====================== ======================
Figure                                    fec_tile 1.0           fec_array 1.0          fec_tile 1.1           fec_array 1.1
========================================= ====================== ====================== ====================== ======================
Setup slack, func SS                      +20.6 ps               +24.4 ps               +15.1 ps               +24.4 ps
Setup slack, shift SS                     +5320.2 ps             +1482.0 ps             +5320.4 ps             +1482.0 ps
Hold slack, FF (both modes)               +2.1 ps                +13.9 ps               +1.8 ps                +13.9 ps
Static IR drop, worst rail                0.21%                  1.18%                  0.21%                  1.18%
Power of the workload at TT               32.15 mW               135.38 mW              32.19 mW               135.52 mW
Mutants, all and control                  27 of 30, 19 of 20     27 of 30, 19 of 20     27 of 30, 19 of 20     27 of 30, 19 of 20
Lines and branches                        100%, 100%             99.91%, 99.89%         100%, 100%             99.91%, 99.89%
Cells at synthesis                        41,209                 15,236                 41,258                 15,333
ECO: cells added, removed, moved          -                      -                      398, 146, 0            0, 0, 0
ECO: nets rerouted                        -                      -                      892                    -
========================================= ====================== ====================== ====================== ======================

The 1.1 top's synthesis count is that of the patched copy synthesized for
its equivalence check; its layout is 1.0's, file for file (below).

Own checks on the 1.1 layout
----------------------------

::

    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 4 x 920, 4 x 921
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921
    RESET X PASS: no unknown control output in 568 cycles
    RESET X PASS: fec_array RTL, rst_n low for 4 edges
    PASS  setup: WNS +28.9 ps, TNS 0.000 ns (func ss)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (func ff)
    PASS  setup: WNS +1419.5 ps, TNS 0.000 ns (shift ss)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (shift ff)
    PASS  tap_spread: 1.0 ps (limit 15 ps)
    PASS  flop_skew: 44.0 ps over 32786 flops, 377.6 to 421.5 ps (limit 100 ps)
    PASS  insertion_delay: 421.5 ps (limit 600 ps)
    PASS  utilization: 54.7% (6743.8 um2 over 16686.6 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 2 points)
    PASS  outline: 309.870 x 258.636 um, 1.198 wide over high (limits 1 to 1.3)
    PASS  slvt_array: 14.0% of cells (29104 of 207368, four tiles and the top; limit 28%)
    PASS  hold_area_array: 1.77% of standard-cell area (6103 hold cells, 526.9 of 29761.5 um2; limit under 10%)
    PASS  idle standard-cell power is 10.78% of full load, limit 15.0%
    PASS  tap_spread: 0.4 ps at SS (limit 15 ps)
    PASS  build/fec_array-eco1/6_final.def equals build/fec_array/6_final.def
    EXTRINSIC UNIT PASS: 2 modes, RTL from .../build/eco1/rtl
    sign-off and own checks took 5758 s

========================================= ==========================================
Target                                    Result on 1.1
========================================= ==========================================
Flat timing, func, SS and FF              setup +28.9 ps and +332.4 ps, hold +24.6 ps and +7.9 ps
Flat timing, shift, SS and FF             setup +1419.5 ps and +1694.0 ps, hold +24.6 ps and +7.9 ps
Links between tiles, flat                 setup at least +226.8 ps (SS), hold at least +64.6 ps (FF)
SLVT, tile, top, whole                    15.2%, 2.3%, 14.0%
Hold cells, tile, top, whole              1.80%, 1.49%, 1.77% of cell area
Idle over full load, tiles, top, whole    9.43%, 20.08%, 10.78%
Top's files against 1.0                   3_place.odb, 6_final.odb, .def, .v, .spef and .sdc equal
Extrinsic unit bench                      passed in both modes, 300 pairs a mode
========================================= ==========================================

The flat setup at SS is still set by the tiles' log-MAP correction
(``alpha1_q`` to ``level1_corr_q``), which the ECO did not touch, and the
flat hold at FF by a scan hop inside a tile.

Hand-off
--------

``make handoff`` then ran on the same build and gathered the 21 views of
1.1 into ``build/handoff/`` with their manifest:

::

    handoff: 21 files, commit 5141ff4acf54, manifest build/handoff/MANIFEST.txt
    handoff: sign-off fec_tile   PASS, released (build/signoff/fec_tile-eco1/report.json, 2026-12-22 17:08 UTC), all 26 inputs equal to this tree and build
    handoff: sign-off fec_array  PASS, released (build/signoff/fec_array-eco1/report.json, 2026-12-22 17:39 UTC), all 45 inputs equal to this tree and build

The manifest names release 1.1, commit ``5141ff4`` with a clean tree, and
runs ``eco-1`` and ``release-2``. ``make handoff-1.0`` was run on the
working build of the same commit: it gathered the 21 views of 1.0 into
``build/handoff-1.0/`` with a manifest naming release 1.0 and run
``release-1``, and said that build held no sign-off report. It was not run
on this checkout.

CI
--

``.ci/run`` on a clean clone of ``6e178d0``, with an empty home folder,
passed "14 passed, 0 failed in 652 s" before this run. After it,
``.ci/run`` on a clean clone of the release commit ``5141ff4``, with an
empty home folder, passed "14 passed, 0 failed in 644 s"; the commits after
it change only records and documents.
