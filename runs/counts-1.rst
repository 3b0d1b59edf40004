counts-1: cell counts and path-metric width
===========================================

The first synthesis of the full RTL ran at every accepted path-metric width
(``make tile-counts array-counts``), with the tile's SRAMs as macros and the
tiles left as boxes in the top. Counts are the synthesis figures before scan
replacement, taps and repair.

======= ============ ================= ============= ====================
PM_W    Tile cells   Tile registers    Top cells     Array (4 tiles+top)
======= ============ ================= ============= ====================
10      42,027       6,332             14,453        182,561
11      46,427       6,679             14,569        200,277
12      47,335       6,329             14,545        203,885
13      50,203       6,592             14,428        215,240
======= ============ ================= ============= ====================

The width nearest the planned 27,000 cells a tile and 121,000 in all is 10,
so the flow builds at ``PM_W`` = 10. Even there the tile is 56% over its
plan and the array 51% over, and the top's own logic (about 14,500 cells)
is 11% over its 13,000. The size check of the sign-off allows 1.5 times the
limits' 54,000 cells a tile, so the count passes, but the floorplan grows
with it. The RTL's default of ``PM_W`` is still 12 in ``fec_tile`` and
``fec_array``, and must become 10 before the netlist of the flow can be
compared with the RTL by the sign-off.

At ``PM_W`` = 10 the tile had 5590 um2 of standard cells and 4269 um2 of SRAM
by their Liberty areas. The core was sized from these figures (see the
specification's Floorplan section) at 150.012 um by 112.86 um, 48% larger
than the first guess of 124 um by 92 um.

Synthesis missed the clock by 265 to 325 ps in the tile. The worst path
starts at ``tile_index``, which enters the shuffle and branch-metric logic
without a register (``tile-1.rst`` has the paths). The top met its clock by
2 to 7 ps on the estimate.

Not checked: the counts rest on the RTL of the working tree at that time,
which was still changing, and the top's count leaves the tiles out.
