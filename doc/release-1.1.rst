Release 1.1
===========

Missinaibi-FEC 1.1 changes one rule of release 1.0: in max-log-MAP mode the
extrinsic value Le = APP - Ls is scaled by 11/16, as (11 Le) >>> 4, in place
of 3/4, and then limited with sat_E (specification, section APP and
extrinsic values). Log-MAP mode and every other function are those of 1.0.
Release 1.1 is commit ``5141ff4``, tagged ``v1.1``.

The layout of 1.0 was signed off, so 1.1 is made as an ECO on it: the
sources, scripts and databases of 1.0 stay as they are, and ``make`` still
rebuilds the 1.0 layouts of both levels exactly.

Contents
--------

=================================== ================================================
Part                                Where
=================================== ================================================
1.0 RTL and benches, unchanged      ``rtl/``, ``tb/``
The change to RTL, model and tests  ``eco/extrinsic-scale.patch``, applied by
                                    ``make eco-sources`` to a copy in ``build/eco1``
The ECO on the routed tile          ``flow/fec_tile/eco.tcl``, ``scripts/eco_cone.py``,
                                    ``scripts/eco.mk``
Extrinsic unit bench                ``tb/fec_extrinsic_tb.sv``
Sign-off configurations of 1.1      ``signoff/fec_tile-eco1.toml``,
                                    ``signoff/fec_array-eco1.toml``
Layout and hand-off views           built by ``make signoff`` and ``make handoff``
=================================== ================================================

``make handoff`` builds the 1.1 views of both levels into
``build/handoff/`` with a manifest that names 1.1, its commit and its runs;
``make handoff-1.0`` builds those of 1.0. What changes for chip integration
is in the integration notes, section Release 1.1: the tile's LEF and pins
are those of 1.0 byte for byte, and the top's netlist, placement and routing
are unchanged, so the tile's new GDS, Liberty views, netlist and SPEF and the
top's new GDS and Liberty views replace those of 1.0.

The ECO
-------

The change reaches the combinational cone in front of 35 registers of the
extrinsic unit (the held and sent Le values). The stage starts from the
routed 1.0 tile, and refuses any other start; it removes the 146 cells that
only the old cone used, places the 302 cells of the resynthesized cone and
96 repair buffers in free sites near it with every other cell fixed, and
reroutes the changed nets (run ``eco-1``). No cell outside the cone moved.
The router also moved 149 neighbouring wires aside, whose pins did not
change.

How it was checked
------------------

The release was checked from a clean checkout of ``5141ff4``, with the
project's locked limits beside it, by

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

which built both levels of 1.0 from the sources to GDS and views, applied
the patch and the ECO, signed off 1.0 and 1.1 at both levels with the
release bars (the figures within 2% of ``runs/signoff.csv``, and nothing
open), and then ran the project's own checks on the 1.1 layout (run
``release-2``).

The run record, this note and the README's figures were added after
``5141ff4``, in commits that change no file the build reads.

It took 110 minutes on 15 cores.

=============================== ===============================================
Check                           Result
=============================== ===============================================
Sign-off of ``fec_tile-eco1``   SIGNOFF PASS, 30 checks, record 15 of 15
Sign-off of ``fec_array-eco1``  SIGNOFF PASS, 31 checks, record 20 of 20
Sign-off of 1.0 in the same run SIGNOFF PASS, tile 29 checks, top 30 checks
The ECO's goals                 398 cells added (bound 453), 146 removed (302),
                                0 moved, 892 nets rerouted (1,510)
Setup, func SS                  tile +15.1 ps, top +24.4 ps, flat +28.9 ps
Hold, FF                        tile +1.8 ps, top +13.9 ps, flat +7.9 ps
Static IR drop, worst rail      tile 0.21%, top 1.18%
Workload power at TT            tile 32.19 mW, array 135.52 mW
Tap spread, skew, insertion     1.0 ps, 44.0 ps, 421.5 ps
Idle power, hold cells, SLVT    10.78% of full load, 1.77% of cell area, 14.0%
Scan shift, reset check         36 chains shifted, no unknown control output
Top's layout files              equal to 1.0's, byte for byte
Throughput (patched bench)      1.93 bits, 7.68 APP values a cycle
                                (run ``le-scale-1``)
=============================== ===============================================

Open items
----------

- The ECO rerouted 149 nets whose pins did not change: the router moved
  them aside to reach the new pins.
- The top's 1.1 layout is held equal to 1.0's by a byte comparison of its
  files (``make array-eco-unchanged``), since sign-off's frozen check
  refuses a start that equals the final layout; its frozen check compares
  the netlist instead.
- The bump map of both array placements is an assumption until chip
  integration confirms it.
- The SRAMs have no layout and typical-only models, so their timing, power
  and the drop that rests on them are estimates.
- One extraction serves every corner.
- Three of the tile's mutants and four of the top's survive their benches;
  the tile's control survivor 108 is now analysed as unobservable from legal
  inputs (run ``le-scale-1``).
- Scan capture was not simulated, and no test patterns were generated.
