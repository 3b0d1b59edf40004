Release 1.3
===========

Missinaibi-FEC 1.3 has the function, ports, packets, abstract and timing
budgets of release 1.2, and carries spare cells in both levels. A fix found
after the base layers are made, at chip-level verification or in the field,
can then be made by new metal and via masks alone. Release 1.3 is commit
``ae5dbdf``, tagged ``v1.3``.

The layouts of 1.2 are signed off, so 1.3 is made as a stage on the routed
1.2 databases of both levels: spares go into free sites, only the fill under
them is taken out, only their tie nets are routed, and no cell or wire of
1.2 changes. ``make`` still rebuilds 1.0, ``make eco`` 1.1 and ``make eco2``
1.2 exactly.

Contents
--------

=================================== ================================================
Part                                Where
=================================== ================================================
RTL and benches of 1.1, unchanged   ``rtl/``, ``tb/``, ``eco/extrinsic-scale.patch``
The spare stage                     ``flow/spares.tcl``, ``flow/held_route.tcl``,
                                    ``flow/spare_settings.mk``, ``scripts/eco3.mk``
Starts it accepts                   ``eco/fec_tile-1.2.sum``, ``eco/fec_array-1.2.sum``
Capacitance and slack comparisons   ``scripts/spef_compare.py``,
                                    ``scripts/slack_compare.py``
Reach table, pictures               ``scripts/spare_reach.py``, ``scripts/spare_image.py``
Fix in metal only (scratch)         ``flow/spare_use.tcl``, ``signoff/spare-use.toml.in``
Sign-off configurations of 1.3      ``signoff/fec_tile-eco3.toml``,
                                    ``signoff/fec_array-eco3.toml``
Layout and hand-off views           built by ``make signoff`` and ``make handoff``
=================================== ================================================

``make handoff`` builds the 1.3 views of both levels into
``build/handoff/`` with a manifest that names 1.3, its commit and its runs,
and a map of each level's spares; ``make handoff-1.2``, ``make handoff-1.1``
and ``make handoff-1.0`` build those of the earlier releases. What changes
for chip integration, and how a fix in metal only is made, is in the
integration notes, section Release 1.3.

The spares
----------

Each level carries clusters of RVT spares on a regular grid: 56 in the
tile and 25 in the top's bands, channel and spine. A cluster has a spare
flop, a clock gate, XOR2 and XNOR2, AOI22 and OAI22, NAND2 and NOR2, a
buffer and two inverters, in six groups that each share a tie cell. Inputs
are tied low, outputs are open, and the flops and clock gates have their
clock pins tied, outside the scan chains. The spares take 1.59% of the
tile's standard-cell area and 1.75% of the top's, and leak 4.5 uW at SS
while idle. The specification's section Spare cells gives the plan and its
figures; run ``eco-3`` the stage and run ``spare-use-1`` a fix made with
two of the spares.

Sign-off
--------

``make signoff`` with the release bars, from a clean checkout of
``ae5dbdf``, rebuilt 1.0, 1.1 and 1.2 byte for byte, added the spares, and
gave SIGNOFF PASS for the tile and the top of all four releases, each with
its figures within 2% of ``runs/signoff.csv`` (run ``release-4``). The
1.3 configurations hold the routed 1.2 layout frozen but for the spares
(``cells_added`` exactly 952 and 425, ``nets_rerouted`` exactly the 336 and
150 tie nets, nothing removed, moved or resized, M3 and up unchanged), and
``equiv`` proves each 1.3 netlist equal to 1.2's.

=============================== ====================== ======================
Figure                          ``fec_tile`` 1.3       ``fec_array`` 1.3
=============================== ====================== ======================
Setup slack, func SS            +15.1 ps (1.2: +15.1)  +24.4 ps (1.2: +24.4)
Hold slack, FF                  +1.8 ps (1.2: +1.8)    +13.9 ps (1.2: +13.9)
Static IR drop, worse rail      0.21%                  1.17%
Power of the workload at TT     31.96 mW               134.61 mW
Spare and tie cells             616 and 336            275 and 150
Share of standard-cell area     1.59%                  1.75%
=============================== ====================== ======================

Every worst slack of both levels' sign-off, of the flat design and of the
links between tiles equals 1.2's (runs ``eco-3`` and ``release-4``).

Open items
----------

- The whole design's idle leakage is 60.15% of 1.1's with the spares
  (60.02% in 1.2), above the target of at most 60%.
- The spares are spread thinly, so a tile cell may lie up to 47 um from a
  spare of some kind, and a fix through a distant spare costs up to about
  220 ps of setup slack; the tile's 1,416 endpoints within 50 ps of failing
  can take only a spare beside them.
- The port budgets' reference register lies within hundredths of a
  picosecond of the next one, so a later fix near their clock branches can
  move every port's slack by 2.7 ps.
- No gate other than an inverter pair, and no spare flop, has been taken
  into use.
- The items carried over from 1.2 stand: the bump map, the SRAMs' typical
  models, one extraction for every corner, the surviving mutants, and scan
  capture not simulated.
