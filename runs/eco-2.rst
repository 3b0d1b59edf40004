eco-2: threshold-voltage swaps on the routed 1.1 layout
=======================================================

Release 1.2 takes back leakage from the signed-off 1.1 layout by changing
cells to a variant of higher threshold voltage with the same footprint and
pins. No cell moves and no wire changes, so the 1.1 parasitics stay exact.
This run measured 1.1, built the swap of both levels on the release build
of 1.1 (whose DEF files sum to ``eco/fec_tile-1.1.sum`` and
``eco/fec_array-1.1.sum``), and ran the project's own checks on the result,
at commit ``05824ce``. Both levels of 1.2 were signed off with ``--record``
on earlier lists of the same stage (8,743 and 932 swaps, before the links
were held), which gave the rows of ``runs/signoff.csv``. The final lists
were signed off with the release bars in run ``release-3``.

Where the leakage is
--------------------

``make eco-check CHECK=idle-power`` on 1.1 gave these figures at SS
(0.63 V, 100 C) with the workload of the patched testbench. Fill and tap
cells have no power model in the kit, and the netlists hold no decap.

=============== ========== ========== ==========
Leakage, mW     Viterbi    Turbo      Idle
=============== ========== ========== ==========
One tile        0.638      0.608      0.929
Four tiles      2.545      2.436      3.716
Top             0.103      0.115      0.141
Whole design    2.648      2.551      3.857
=============== ========== ========== ==========

================================= ========= ============ ========= ============
Idle leakage of 1.1               Tile      Share        Top       Share
================================= ========= ============ ========= ============
SLVT cells (7,166; 440)           0.765     82.4%        0.090     63.4%
LVT cells (7,330; 852)            0.097     10.4%        0.014     10.0%
RVT cells (32,641; 17,528)        0.067     7.2%         0.038     26.7%
Registers (7,364; 3,330)          0.090     9.7%         0.013     9.4%
Clock tree (480; 138)             0.112     12.0%        0.056     39.5%
Hold cells (1,400; 503)           0.004     0.4%         0.001     0.6%
Other logic (37,813; 14,840)      0.724     77.9%        0.071     50.5%
================================= ========= ============ ========= ============

By unit, the tile's 16 processing elements hold 0.434 mW (46.7%), the
extrinsic unit 0.108 mW, the BMU 0.060 mW, the border store 0.058 mW and
the banks 0.052 mW. The split is written to
``build/fec_array-eco1/idle_power/leakage_split.rpt``.

The stage's timing on the extracted 1.1 parasitics, at SS with OCV and
uncertainty in functional mode, counted these cells by their worst setup
slack:

========= ========= ========= ========= ========= ==============
Level     Flavour   Cells     > 25 ps   > 50 ps   > 100 ps
========= ========= ========= ========= ========= ==============
Tile      SLVT      7,166     6,568     5,619     2,155
Tile      LVT       7,330     7,293     7,178     4,889
Tile      RVT       32,641    32,574    31,895    30,272
Top       SLVT      440       436       406       319
Top       LVT       852       851       831       682
Top       RVT       17,528    17,499    17,417    16,986
========= ========= ========= ========= ========= ==============

What the swap can reach follows from the two tables. The clock tree and
the registers keep their masters (below), which fixes 0.202 mW of a tile's
0.929 mW and 0.069 mW of the top's 0.141 mW, 25% of the whole design's
idle leakage. An SLVT cell leaks about six times as much as its LVT variant
and forty times as much as its RVT one, so the SLVT logic cells with slack
to spare are nearly all that can be won, and the target of 60% needs about
half of the tile's SLVT leakage back. 5,619 of the tile's 7,166 SLVT cells
have more than 50 ps, but cells on one path share its slack. The
expectation was therefore a result near the target, limited by the
processing elements' add-compare-select loops, whose SLVT cells have less
than 30 ps. Earlier builds in this run bore that out: with registers
swapped and the decisions made with both corners loaded, the whole design
reached 61.2%.

The guard
---------

A cell is swapped only if every path through it keeps at least 30 ps of
setup slack at SS in both modes, and 15 ps of hold slack at FF, or loses
none. 30 ps lies above every worst slack of 1.1 (tile +15.1 ps, top
+24.4 ps, flat +28.9 ps), so a path that the swap slows can never become a
new worst path of either level or of the flat design. The tile's internal
paths read the same alone and flat (``level1_corr_q``, +28.9 ps in both).
15 ps of hold lies above the flat hold of 1.1 (+7.9 ps) by more than the
4 to 6 ps that a tile's hold reads worse flat than alone. Paths already
under a guard, such as the tile's link outputs and ``ta_first``, may lose
nothing (0.01 ps), so the sent Le path of the tile (``traffic[17]`` to
``link_h_out[15]``) keeps every cell and its slack. The links between
tiles keep their worst slack of 1.1 in each flat session, within the
0.1 ps to which it is reported.

The stage
---------

``flow/vt_swap.tcl`` reads the routed 1.1 database of its level and
refuses any other start: the DEF written from it, without comments, must
match the release's sum. Registers, the clock network (every cell between
``clk`` and the clock pins, the H-tree and the clock gates, 480 cells in
the tile and 138 in the top), taps, ties, fill and SRAMs keep their
masters. Registers stay because a register of another flavour loads its
clock leaf differently (0.476 fF at the SLVT scan flop's clock pin, 0.448 fF
at the RVT one). A first build that swapped them moved every clock arrival
on those leaves and the port budgets' reference with them, and sign-off
read the tile's hold 0.08 ps below 1.1's (+1.744 ps against +1.820 ps).

Each session loads one corner, as sign-off does, because the reference pin
of the port budgets is chosen over the corners that a session holds. A
first build that decided with SS and FF loaded together read the top's
``scan_out`` paths against another reference pin, and flat timing then
gave +10.7 ps for one of them.

1. In functional mode at SS, SLVT cells move to LVT, from the most slack
   down, and then LVT cells to RVT. A swap stands if each pin of the cell
   and each driver of its inputs keeps the guards plus 1 ps, or loses
   nothing. A final pass undoes the swaps that later ones pushed past the
   guards.
2. The list is timed alone in functional mode at FF and in shift mode at
   SS and FF, and each session drops what fails there.
3. It is timed flat, with both levels' netlists and SPEF in four sessions
   (both modes, SS and FF). The tile's list is applied to all four copies
   in the 1.1 top, and the top's list to the 1.1 top with the swapped tile.
   Each session drops the swaps that lose slack past the guards, and then,
   while the worst link path lies below its slack at the start, the swap
   of the slowest swapped cell on it. A first build without that step
   left the links' worst setup at +189.2 ps against +226.8 ps in 1.1, and
   one that undid every swap on such paths lost 0.05 mW of the result.
4. The list is applied to the start, and the layout, netlist, SDC and SPEF
   are written. The new extraction gives each of the tile's 49,954 nets
   and the top's 19,876 the capacitance of 1.1, to the digit.

================================ ================ ================
Swaps                            Tile             Top
================================ ================ ================
Cells the stage may touch        13,421           1,128
Decided at SS, functional        8,815            942
Dropped alone at FF, functional  39               0
Dropped flat, functional at SS   33               10
Dropped flat on the links        72               0
Dropped elsewhere                0                0
Swapped                          8,671            932
SLVT to LVT                      2,945            65
SLVT to RVT                      1,381            211
LVT to RVT                       4,345            656
================================ ================ ================

The refusals were each seen once: ``build/fec_tile/6_final.odb`` (the 1.0
tile) and ``build/fec_tile-eco2/6_final.odb`` (the swapped tile) as starts
of the tile's stage, and ``build/fec_array/3_place.odb`` as a start of the
top's:

::

    FAIL  swap: build/fec_tile/6_final.odb is not the routed 1.1 fec_tile: its DEF sums to d8c01eff8775ea5f022eb4d2c371784d, the release's to e6fdce6bcc35579e8dbdd5714a82914e
    FAIL  swap: build/fec_tile-eco2/6_final.odb is not the routed 1.1 fec_tile: its DEF sums to 37dcd778bc8ebd4f88fd2d6957f5b907, the release's to e6fdce6bcc35579e8dbdd5714a82914e
    FAIL  swap: build/fec_array/3_place.odb is not the routed 1.1 fec_array: its DEF sums to 57b0b665844a9a05eed370f6b33ffe4a, the release's to 46bfaf0d7bc7068d8844b31c60079910

``make vt-variants`` compared the kit's LEFs: all 212 cell families have
R, L and SL variants of the same size, site, symmetry, origin, pins, pin
shapes and metal obstructions, and differ only in their names and in the
implant layer of their own flavour. The final swaps use 228 masters of 78
families (run ``release-3``). The tile's new abstract equals 1.1's byte for byte (``make
tile-eco2-abstract``).

By unit of the tile, the swaps fall as follows (``leakage_split.rpt`` of
1.2):

============== ========= ========= ========= =========
Unit           SL to L   SL to R   L to R    All
============== ========= ========= ========= =========
u_pe           2,002     675       1,384     4,061
u_extrinsic    492       210       1,077     1,779
u_bmu          248       96        1,179     1,523
u_banks        70        190       207       467
u_border       59        108       233       400
u_alpha        40        52        162       254
Others         34        50        103       187
All            2,945     1,381     4,345     8,671
============== ========= ========= ========= =========

Results
-------

=========================================== ====================== ======================
Figure                                      1.1                    1.2
=========================================== ====================== ======================
Idle leakage, whole design (mW)             3.857                  2.315 (60.02%)
Idle leakage, four tiles / top (mW)         3.716 / 0.141          2.212 / 0.104
Viterbi window leakage, whole (mW)          2.648                  1.643
Turbo window leakage, whole (mW)            2.551                  1.512
Idle over full load, tiles / top / whole    9.43 / 20.08 / 10.78%  6.31 / 19.53 / 8.08%
SLVT share, tile / top / whole              15.2 / 2.3 / 14.0%     6.0 / 0.9 / 5.6%
Flat func, setup SS / hold FF (ps)          +28.9 / +7.9           +29.0 / +7.9
Flat shift, setup SS / hold FF (ps)         +1419.5 / +7.9         +1368.1 / +7.9
Links, setup SS / hold FF (ps)              +226.8 / +64.6         +227.0 / +64.6
Tile endpoints within 25 / 50 ps, SS        100 / 303              99 / 1,416
Top endpoints within 25 / 50 ps, SS         2 / 6                  2 / 153
=========================================== ====================== ======================

The split of the idle leakage after the swap, beside that of 1.1 (mW):

================================= ================= =================
Idle leakage by part              Tile, 1.1 / 1.2   Top, 1.1 / 1.2
================================= ================= =================
SLVT cells                        0.765 / 0.387     0.090 / 0.059
LVT cells                         0.097 / 0.088     0.014 / 0.005
RVT cells                         0.067 / 0.077     0.038 / 0.040
Registers                         0.090 / 0.090     0.013 / 0.013
Clock tree                        0.112 / 0.112     0.056 / 0.056
Hold cells                        0.004 / 0.004     0.001 / 0.001
Other logic                       0.724 / 0.346     0.071 / 0.034
All                               0.929 / 0.551     0.141 / 0.104
================================= ================= =================

By unit, the tile's processing elements fall from 0.434 to 0.214 mW, the
extrinsic unit from 0.108 to 0.055 mW, the BMU from 0.060 to 0.024 mW, the
border store from 0.058 to 0.037 mW and the banks from 0.052 to 0.024 mW.
The cell counts of each flavour after the swap are 2,840 SLVT, 5,930 LVT
and 38,367 RVT in the tile, and 164, 261 and 18,395 in the top.

Sign-off's own figures of both releases (slack, power at TT, IR drop) are
in run ``release-3``.

The endpoint counts come from the stage's own timing of each level alone,
in functional mode at SS. It reads the tile's link outputs against its
budgets at -1.0 ps where sign-off, which drives and loads the ports as its
configuration states, reads +15.1 ps, so only the changes in the counts
matter. The wall is real: 1,113 more of the tile's endpoints now lie
within 50 ps, all of them above the 30 ps guard.

The target is missed by a hair. The whole design leaks 2.315 mW while idle,
60.02% of 1.1's 3.857 mW, where 60% is 2.314 mW, and ``make
leakage-target`` fails. What holds the rest is the clock tree (20.3% of a
tile's idle leakage after the swap, 53.9% of the top's), the registers
(16.3%, 12.8%), the links between tiles, and the SLVT cells of the
processing elements' add-compare-select loops, which hold 0.214 mW of the
tile's 0.551 mW. Keeping 1 ps above the guards during the decisions gave
the best result of the settings tried: 0.5 ps gave 2.342 mW, because more
swaps were undone afterwards, and 1.5 ps gave 2.320 mW.

Pictures of the tile coloured by threshold voltage (SLVT red, LVT amber,
RVT blue-grey), before and after, are ``doc/images/fec_tile_vt_1.1.png``
and ``doc/images/fec_tile_vt_1.2.png``, made by ``make vt-images``.

Sign-off
--------

The record runs signed off the earlier lists (8,743 swaps in the tile,
932 in the top) with ``signoff run ... --record``:

::

    SIGNOFF PASS fec_tile-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       27 of 27 items passed, 178 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS fec_array-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================== ================ ================
Sign-off figure                     fec_tile-eco2    fec_array-eco2
=================================== ================ ================
Setup, hold (ps)                    +15.1, +1.8      +24.4, +13.9
Workload power at TT (mW)           31.96            134.6
Static IR drop, worst rail          0.21%            1.17%
Cells added, removed, moved         0, 0, 0          0, 0, 0
Nets rerouted                       0                0
Cells resized (bound)               8,743 (13,421)   932 (1,128)
Frozen items, all with 0 changes    27               27
=================================== ================ ================

Every routing and via layer is listed under ``layers`` of the frozen
table, and each shows 0 changes. ``equiv`` compared each 1.2 netlist with
the 1.1 netlist of its level and passed. A first record run of the tile
with registers swapped read the hold at +1.744 ps, below 1.1's +1.820 ps,
which is why registers keep their masters.

Not checked
-----------

- The swap decides on the stage's own timing, so the sign-off of each level
  and ``make flat-timing`` are what hold it to the guards' purpose.
- Leakage is measured at SS only, as the target states. TT and FF leakage
  were not measured separately.
