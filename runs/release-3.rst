release-3: release 1.2 signed off from a clean checkout
=======================================================

``make signoff`` ran with the release bars on a clean checkout of commit
``3aae4af`` (tag ``v1.2``), with the project's folder beside it and an empty
home folder, on 15 cores with the layout at eight threads:

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It rebuilt 1.0 at both levels from the sources to GDS and views, applied
the patch and the ECO of 1.1, and ran the threshold-voltage swap of 1.2 on
both levels, in 11 minutes. It then signed off the tile and the top of all
three releases, ran every own check on the 1.2 layout and the release
checks, in 68 minutes (4,081 s); 79 minutes in all (23:04 to 00:23 UTC).
The 1.0 and 1.1 layouts it built are the same files, byte for byte, as
those of the working build (``6_final.def`` of the tile, the 1.1 tile and
the top, and the 1.1 tile's ``6_final.v``), and the 1.0 and 1.1 tiles' DEF
files sum to ``eco/fec_tile-1.0.sum`` and ``eco/fec_tile-1.1.sum``. So are
the 1.2 layouts and swap lists of run ``eco-2``. The command exited 2,
because the leakage target failed (below).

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
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fec_tile-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fec_array-eco2: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` nothing may be open and each level's figures must lie
within 2% of ``runs/signoff.csv``. The 1.2 rows there come from the record
runs of ``eco-2`` on earlier lists of the same stage.

========================================= ================ ================ ================ ================
Figure                                    fec_tile 1.1     fec_array 1.1    fec_tile 1.2     fec_array 1.2
========================================= ================ ================ ================ ================
Setup slack, func SS                      +15.1 ps         +24.4 ps         +15.1 ps         +24.4 ps
Hold slack, FF (both modes)               +1.8 ps          +13.9 ps         +1.8 ps          +13.9 ps
Static IR drop, worst rail                0.21%            1.18%            0.21%            1.17%
Power of the workload at TT               32.19 mW         135.52 mW        31.96 mW         134.61 mW
Mutants, all and control                  90%, 95%         90%, 95%         90%, 95%         90%, 95%
Lines and branches                        100%, 100%       99.91%, 99.89%   100%, 100%       99.91%, 99.89%
Cells added, removed, moved               398, 146, 0      0, 0, 0          0, 0, 0          0, 0, 0
Nets rerouted                             892              -                0                0
Cells resized (bound)                     -                0                8,671 (13,421)   932 (1,128)
========================================= ================ ================ ================ ================

Both 1.2 configurations compare the final layout with the routed 1.1 one
in their frozen tables: ports, pins, pin order, outline, clock tree,
placement and logic, and every routing and via layer (M1 to M9, Pad, V0 to
V9), 27 items with 0 changes each. ``equiv`` proved each 1.2 netlist equal
to the 1.1 netlist of its level.

Own checks on the 1.2 layout
----------------------------

::

    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 4 x 920, 4 x 921
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921
    RESET X PASS: no unknown control output in 568 cycles
    PASS  setup: WNS +29.0 ps, TNS 0.000 ns (func ss)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (func ff)
    PASS  setup: WNS +1368.1 ps, TNS 0.000 ns (shift ss)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (shift ff)
    PASS  tap_spread: 1.0 ps (limit 15 ps)
    PASS  flop_skew: 44.0 ps over 32786 flops, 377.6 to 421.5 ps (limit 100 ps)
    PASS  insertion_delay: 421.5 ps (limit 600 ps)
    PASS  utilization: 54.7% (6743.8 um2 over 16686.6 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 2 points)
    PASS  slvt_array: 5.6% of cells (11524 of 207368, four tiles and the top; limit 28%)
    PASS  hold_area_array: 1.77% of standard-cell area (6103 hold cells, 526.9 of 29761.5 um2; limit under 10%)
    PASS  idle standard-cell power is 8.08% of full load, limit 15.0%
    PASS  leakage split: every table sums to its level's leakage, and the levels agree with idle_power.rpt
    PASS  tap_spread: 0.4 ps at SS (limit 15 ps)
    EXTRINSIC UNIT PASS: 2 modes, RTL from .../build/eco1/rtl
    PASS  build/fec_array-eco1/6_final.def equals build/fec_array/6_final.def
    PASS  build/fec_tile-eco2/views/fec_tile.lef equals build/fec_tile-eco1/views/fec_tile.lef
    vt_variants: build/fec_array-eco2/swapped_masters.txt: 228 masters in 78 families
    vt_variants: PASS
    idle leakage at SS, tiles 1.1 3.716 mW, 1.2 2.212 mW, 59.53%
    idle leakage at SS, top   1.1 0.141 mW, 1.2 0.104 mW, 73.76%
    idle leakage at SS, whole 1.1 3.857 mW, 1.2 2.315 mW, 60.02%
    FAIL  the whole design leaks 60.02% of 1.1 while idle, limit 60%
    leakage-target FAILED
    sign-off and own checks took 4081 s

========================================= ==========================================
Target                                    Result on 1.2
========================================= ==========================================
Flat timing, func, SS and FF              setup +29.0 ps and +331.6 ps, hold +24.6 ps and +7.9 ps
Flat timing, shift, SS and FF             setup +1368.1 ps and +1678.5 ps, hold +24.6 ps and +7.9 ps
Links between tiles, flat                 setup at least +227.0 ps (SS), hold at least +64.6 ps (FF)
SLVT, tile, top, whole                    6.0%, 0.9%, 5.6%
Hold cells, tile, top, whole              1.80%, 1.49%, 1.77% of cell area
Idle over full load, tiles, top, whole    6.31%, 19.53%, 8.08%
Idle leakage at SS against 1.1            tiles 59.53%, top 73.76%, whole 60.02% (target at most 60%)
========================================= ==========================================

The flat setup at SS is still set by the tiles' log-MAP correction
(``alpha1_q`` to ``level1_corr_q``, +28.9 ps in 1.1), and the flat hold at
FF by a scan hop inside a tile. The leakage target is missed by 0.001 mW
(2.315 against 2.314 mW); run ``eco-2`` says what holds the rest.

Hand-off
--------

``make handoff`` then ran on the same build and gathered the 21 views of
1.2 into ``build/handoff/`` with their manifest:

::

    handoff: 21 files, commit 3aae4af3143c, manifest build/handoff/MANIFEST.txt
    handoff: sign-off fec_tile   PASS, released (build/signoff/fec_tile-eco2/report.json, 2026-12-23 00:04 UTC), all 26 inputs equal to this tree and build
    handoff: sign-off fec_array  PASS, released (build/signoff/fec_array-eco2/report.json, 2026-12-23 00:17 UTC), all 45 inputs equal to this tree and build

The manifest names release 1.2, commit ``3aae4af`` with a clean tree, and
runs ``eco-2`` and ``release-3``. ``make handoff-1.1`` and ``make
handoff-1.0`` were not run on this checkout.

CI
--

``.ci/run`` on a clean clone of the release commit ``3aae4af``, with an
empty home folder, passed "14 passed, 0 failed in 845 s" while this run
was going on beside it at a lower priority. The commits after it change
only records and documents.
