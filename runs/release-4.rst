release-4: release 1.3 signed off from a clean checkout
=======================================================

``make signoff`` ran with the release bars on a clean checkout of commit
``ae5dbdf`` (tag ``v1.3``), with the project's folder beside it and an empty
home folder, on 15 cores with the layout at eight threads:

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

It rebuilt 1.0 at both levels from the sources to GDS and views, applied
the patch and the ECO of 1.1, the threshold-voltage swap of 1.2 and the
spare cells of 1.3 on both levels, in 20 minutes. It then signed off the
tile and the top of all four releases, ran every own check on the 1.3
layout and the release checks, in 105 minutes (6,321 s);
122 minutes in all (05:36 to 07:38 UTC). The layouts of all four
releases it built (``6_final.def`` of every level, the 1.3 netlists and the
tile's 1.3 abstract) are the same files, byte for byte, as those of the
working build in which run ``eco-3`` signed off 1.3. The command exited 2, because the leakage target failed (below).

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
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fec_tile-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fec_array-eco3: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` nothing may be open and each level's figures must lie
within 2% of ``runs/signoff.csv``, whose 1.2 and 1.3 rows come from record
runs on the released layouts of those releases (run ``eco-3``).

Release checks and own checks on the 1.3 layout
-----------------------------------------------

::

      outside the chains as allowed: 56 flops named spare_*
    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 4 x 920, 4 x 921
      outside the chains as allowed: 249 flops named spare_*
      outside the chains as allowed: 2 flops named u_reset.u_sync[./]*
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921
    RESET X PASS: no unknown control output in 568 cycles
    RESET X PASS: fec_array RTL, rst_n low for 4 edges
    PASS  setup: WNS +29.0 ps, TNS 0.000 ns (func ss)
    PASS  hold: WNS +24.6 ps, TNS 0.000 ns (func ss)
    flat_timing: 249 spare flops with their clock pins tied are left out of the clock figures
    PASS  tap_spread: 1.0 ps (limit 15 ps)
    PASS  flop_skew: 44.0 ps over 32786 flops, 377.6 to 421.5 ps (limit 100 ps)
    PASS  insertion_delay: 421.5 ps (limit 600 ps)
    PASS  setup: WNS +331.6 ps, TNS 0.000 ns (func ff)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (func ff)
    PASS  setup: WNS +1368.1 ps, TNS 0.000 ns (shift ss)
    PASS  hold: WNS +24.6 ps, TNS 0.000 ns (shift ss)
    PASS  setup: WNS +1678.5 ps, TNS 0.000 ns (shift ff)
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (shift ff)
    PASS  utilization: 55.6% (6850.0 um2 over 16686.6 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 2 points)
    PASS  slvt_array: 5.4% of cells (11524 of 211601, four tiles and the top; limit 28%)
    PASS  hold_area_array: 1.74% of standard-cell area (6103 hold cells, 526.9 of 30233.5 um2; limit under 10%)
    PASS  idle standard-cell power is 8.09% of full load, limit 15.0%
    PASS  leakage split: every table sums to its level's leakage, and the levels agree with idle_power.rpt
    PASS  tap_spread: 0.4 ps at SS (limit 15 ps)
    EXTRINSIC UNIT PASS: 2 modes, RTL from /var/cache/missinaibi/rel13/main/build/eco1/rtl
    PASS  build/fec_array-eco1/3_place.odb equals build/fec_array/3_place.odb
    PASS  build/fec_array-eco1/6_final.odb equals build/fec_array/6_final.odb
    PASS  build/fec_array-eco1/6_final.def equals build/fec_array/6_final.def
    PASS  build/fec_array-eco1/6_final.v equals build/fec_array/6_final.v
    PASS  build/fec_array-eco1/6_final.spef equals build/fec_array/6_final.spef
    PASS  build/fec_array-eco1/6_final.sdc equals build/fec_array/6_final.sdc
    PASS  build/fec_tile-eco2/views/fec_tile.lef equals build/fec_tile-eco1/views/fec_tile.lef
    PASS  build/fec_tile-eco3/views/fec_tile.lef equals build/fec_tile-eco2/views/fec_tile.lef
    vt_variants: PASS
    PASS  24 worst slacks compared, 0 lost more than 0.1 ps
    PASS  24 worst slacks compared, 0 lost more than 0.1 ps
    spare_reach: fec_tile: 47057 cells, largest distance to a full cluster 52.5 um (95th percentile 36.1 um)
    spare_reach: fec_array: 18811 cells, largest distance to a full cluster 42.4 um (95th percentile 32.1 um)
    idle leakage at SS, whole 1.1 3.857 mW, 1.2 2.315 mW, 60.02%
    FAIL  1.2: the whole design leaks 60.02% of 1.1 while idle, limit 60%
    idle leakage at SS, whole 1.1 3.857 mW, 1.3 2.320 mW, 60.15%
    FAIL  1.3: the whole design leaks 60.15% of 1.1 while idle, limit 60%
    leakage-target FAILED
    sign-off and own checks took 6321 s

``make slack-compare`` compared every worst slack of both levels' 1.3
sign-off (24 a level: setup, hold and port paths in both modes at SS, TT and
FF) with 1.2's sign-off in the same run, and all 48 are equal to 0.01 ps.
The flat figures and the twelve links' lines above are those of 1.2 in run
``eco-3``. The leakage target stays missed, by 1.2 and, with the spares'
4.5 uW, by 1.3; run ``eco-2`` says what holds the rest and run
``leakage-1`` why the idle window leaks more than full load.

Hand-off
--------

``make handoff`` then ran on the same build and gathered the 23 views of
1.3, the two spare maps among them, into ``build/handoff/`` with their
manifest::

    handoff: 23 files, commit v1.2-14-gae5dbdf12331-dirty, manifest build/handoff/MANIFEST.txt
    handoff: sign-off fec_tile   PASS, released (build/signoff/fec_tile-eco3/report.json, 2026-12-23 07:12 UTC), all 26 inputs equal to this tree and build
    handoff: sign-off fec_array  PASS, released (build/signoff/fec_array-eco3/report.json, 2026-12-23 07:27 UTC), all 45 inputs equal to this tree and build

The manifest names release 1.3, commit ``ae5dbdf`` and runs ``eco-3`` and
``release-4``. It marks the tree dirty because the reach script's import
left ``scripts/__pycache__/`` in the checkout, which is now ignored; no
tracked file differed. ``make handoff-1.2``, ``make handoff-1.1`` and
``make handoff-1.0`` were not run on this checkout.

CI
--

``.ci/run`` on a clean clone of ``ae5dbdf`` with an empty home folder,
beside this run: ``14 passed, 0 failed in 524 s``.

