Release 1.0
===========

Missinaibi-FEC 1.0 is the first release of the trellis-decoder array
``fec_array``: four copies of the hardened partition ``fec_tile`` around the
spine, with the top's own logic and its clock H-tree, in ASAP7 at 900 MHz.
The release is the commit that carries this note, tagged ``v1.0``.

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

How it is checked
-----------------

The release is checked from a clean checkout of this commit, with the
project's locked limits beside it, by

::

    make signoff CORES=0-14 THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

which builds both levels from the sources to GDS and views, signs off the
tile and then the top with the release bars (the figures must lie within 2%
of ``runs/signoff.csv``, and nothing may be open), and then runs the
project's own checks: scan shift through every chain, the four-state reset
check, flat timing in both modes at SS and FF, the layout targets, idle
power and the H-tree rebuilt alone. The run is recorded as ``release-1`` in
``runs/``.

Open items
----------

- The bump map of both array placements is an assumption until chip
  integration confirms it.
- The SRAMs have no layout and typical-only models, so their timing, power
  and the drop that rests on them are estimates.
- One extraction serves every corner.
- Three of the tile's mutants and four of the top's survive their benches,
  each analysed as unobservable at the ports or power-only (runs
  ``mutants-4`` and ``mutants-5``).
