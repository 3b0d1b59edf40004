Release 1.2
===========

Missinaibi-FEC 1.2 has the function, ports, packets and timing budgets of
release 1.1, and leaks less. The decoder idles through most of each TDD
frame, and while it idles most of its standard-cell power is leakage, most
of it in SLVT cells that many paths do not need. Release 1.2 gives those
cells a variant of higher threshold voltage, SLVT to LVT or RVT and LVT to
RVT, with the same function, drive, footprint and pins. Release 1.2 is
commit ``3aae4af``, tagged ``v1.2``.

The layouts of 1.1 are signed off, so 1.2 is made as a stage on the routed
1.1 databases of both levels: no cell moves, no wire changes, and the 1.1
parasitics stay exact. ``make`` still rebuilds 1.0 and ``make eco`` 1.1
exactly.

Contents
--------

=================================== ================================================
Part                                Where
=================================== ================================================
RTL and benches of 1.1, unchanged   ``rtl/``, ``tb/``, ``eco/extrinsic-scale.patch``
The swap stage                      ``flow/vt_swap.tcl``, ``flow/vt_swap_flat.tcl``,
                                    ``scripts/eco2.mk``
Starts it accepts                   ``eco/fec_tile-1.1.sum``, ``eco/fec_array-1.1.sum``
Leakage split                       ``scripts/leakage_split.py``, ``make idle-power``
Variant check, pictures             ``scripts/vt_variants.py``, ``scripts/vt_image.py``
Sign-off configurations of 1.2      ``signoff/fec_tile-eco2.toml``,
                                    ``signoff/fec_array-eco2.toml``
Layout and hand-off views           built by ``make signoff`` and ``make handoff``
=================================== ================================================

``make handoff`` builds the 1.2 views of both levels into
``build/handoff/`` with a manifest that names 1.2, its commit and its runs;
``make handoff-1.1`` and ``make handoff-1.0`` build those of the earlier
releases. What changes for chip integration is in the integration notes,
section Release 1.2: the same abstract and pins, and new GDS, netlists,
SPEF and Liberty views with less leakage.

The swap
--------

A cell is swapped only if every path through it keeps at least 30 ps of
setup slack at SS in both modes and 15 ps of hold slack at FF, or loses
none. 30 ps lies above every worst slack of 1.1, so no path that the swap
slows can become a worst path. The stage decides at SS in functional mode,
checks its list alone in both modes at SS and FF and flat with the other
level, and holds the links between tiles to their 1.1 slack (run
``eco-2``). Registers, the clock trees, the H-tree, taps, ties, fill and
SRAMs keep their masters.

================================ ================ ================
Cells                            Tile             Top
================================ ================ ================
SLVT to LVT                      2,945            65
SLVT to RVT                      1,381            211
LVT to RVT                       4,345            656
All swapped (could be touched)   8,671 (13,421)   932 (1,128)
================================ ================ ================

How it was checked
------------------

The release was checked from a clean checkout of ``3aae4af``, with the
project's locked limits beside it, by

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

which built both levels of 1.0 from the sources to GDS and views, applied
the patch and the ECO of 1.1 and the swap of 1.2, signed off all three
releases at both levels with the release bars (the figures within 2% of
``runs/signoff.csv``, and nothing open), and then ran the project's own
checks on the 1.2 layout and the release checks (run ``release-3``). It
took 79 minutes on 15 cores and exited 2, because the leakage target
failed.

=============================== ===============================================
Check                           Result
=============================== ===============================================
Sign-off of ``fec_tile-eco2``   SIGNOFF PASS, 30 checks, record 15 of 15
Sign-off of ``fec_array-eco2``  SIGNOFF PASS, 31 checks, record 20 of 20
Sign-off of 1.0 and 1.1         SIGNOFF PASS, tiles 29 and 30 checks, tops 30
                                and 31, in the same run
Frozen 1.1 layout               0 cells added, removed or moved, 0 nets
                                rerouted, 0 changes on every layer
Setup, func SS                  tile +15.1 ps, top +24.4 ps, flat +29.0 ps
Hold, FF                        tile +1.8 ps, top +13.9 ps, flat +7.9 ps
Links between tiles, flat       setup +227.0 ps (SS), hold +64.6 ps (FF)
Idle leakage at SS              2.315 mW, 60.02% of 1.1's 3.857 mW
                                (target at most 60%, missed)
Idle over full load             8.08% (1.1: 10.78%)
Workload power at TT            tile 31.96 mW, array 134.61 mW
Static IR drop, worst rail      tile 0.21%, top 1.17%
SLVT share                      5.6% of the whole design (1.1: 14.0%)
Tile abstract, variants         equal to 1.1's, 228 masters alike in all three
                                flavours
Scan shift, reset check         44 chains shifted, no unknown control output
=============================== ===============================================

The run record, this note and the README's figures were added after
``3aae4af``, in commits that change no file the build reads.

Open items
----------

- The whole design's idle leakage at SS is 60.02% of 1.1's (2.315 against
  3.857 mW), just above the target of at most 60% (2.314 mW), so ``make
  leakage-target`` fails. The clock trees, the registers, the links
  between tiles and the processing elements' loops hold the rest (run
  ``eco-2``).
- 1,113 more of the tile's endpoints lie within 50 ps of failing at SS,
  all above the 30 ps guard.
- The rows of ``runs/signoff.csv`` for 1.2 come from record runs on earlier
  lists of the same stage (8,743 and 932 swaps). The release run compared
  the final layouts with them within 2%.
- Carried over from 1.1: 149 neighbour nets that the ECO of 1.1 rerouted,
  the bump map as an assumption, SRAMs without layout and with typical-only
  models, one extraction for all corners, mutant survivors analysed, and
  scan capture not simulated.
