Release 1.0
===========

Missinaibi-FEC 1.0 is the first release of the trellis-decoder array
``fec_array``: four copies of the hardened partition ``fec_tile`` around the
spine, with the top's own logic and its clock H-tree, in ASAP7 at 900 MHz.
Release 1.0 is commit ``51c49ac``, tagged ``v1.0``.

Contents
--------

=========================== ====================================================
Part                        Where
=========================== ====================================================
RTL, frozen at ``e365ee4``  ``rtl/``, with ``designs/`` naming the sources
Specification and interface ``doc/specification.rst``, ``doc/interface.rst``
Integration guide           ``doc/integration.rst``
Constraints, both modes     ``constraints/``
Layout scripts              ``flow/``, with the tool settings in ``tools/``
Sign-off configurations     ``signoff/``, the locked limits among them
Testbenches and model       ``tb/``
Layout and hand-off views   built by ``make signoff`` and ``make handoff``
=========================== ====================================================

The layouts and views are not in the repository. ``make handoff`` builds
every view that chip integration receives into ``build/handoff/`` with a
manifest: GDS, LEF abstracts, Liberty at SS, TT and FF, netlists, SPEF of
each corner and SDC of each mode for both levels, the tile's budget SDC, and
the H-tree script with its routing rules.

Changes since the signed-off build of run signoff-2
---------------------------------------------------

- The top's supply straps on M8 and M9 are 1.5 um wide and 1 um apart,
  within the technology LEF's spacing for wide wires, which rebuilt the
  top from its floorplan (run ``grid-1``).
- The array's testbench checks the wake-up latency after an idle stretch,
  and the tile's drives its beta store to the saturation edge (runs
  ``mutants-4`` and ``mutants-5``).

The RTL and the tile's layout did not change.

How it was checked
------------------

The release was checked from a clean checkout of ``51c49ac``, with the
project's locked limits beside it, by

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

which built both levels from the sources to GDS and views, signed off the
tile and then the top with the release bars (the figures within 2% of
``runs/signoff.csv``, and nothing open), and then ran the project's own
checks: scan shift through every chain, the four-state reset check, flat
timing in both modes at SS and FF, the layout targets, idle power and the
H-tree rebuilt alone. It took 48 minutes on 15 cores (run ``release-1``).

The run record, this note's results and the README's figures were added
after ``51c49ac``, in commits that change no file the build reads.

=============================== ===============================================
Check                           Result
=============================== ===============================================
Sign-off of ``fec_tile``        SIGNOFF PASS, 29 checks, record 15 of 15
Sign-off of ``fec_array``       SIGNOFF PASS, 30 checks, record 20 of 20
Setup, func SS                  tile +20.6 ps, top +24.4 ps, flat +28.9 ps
Hold, FF                        tile +2.1 ps, top +13.9 ps, flat +7.9 ps
Static IR drop, worst rail      tile 0.21%, top 1.18% (1.16% for the second
                                bump placement, run ``grid-1``)
Tap spread, skew, insertion     1.0 ps, 44.0 ps, 421.3 ps
Idle power, hold cells, SLVT    10.68% of full load, 1.78% of cell area, 13.8%
Scan shift, reset check         36 chains shifted, no unknown control output
=============================== ===============================================

Open items
----------

- The bump map of both array placements is an assumption until chip
  integration confirms it.
- The SRAMs have no layout and typical-only models, so their timing, power
  and the drop that rests on them are estimates.
- One extraction serves every corner.
- Three of the tile's mutants and four of the top's survive their benches,
  each analysed as unobservable at the ports or power-only (runs
  ``mutants-4`` and ``mutants-5``). The tile's control survivor 108 was not
  analysed.
- Scan capture was not simulated, and no test patterns were generated.
