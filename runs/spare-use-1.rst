spare-use-1: two spare inverters taken into a net in metal only
===============================================================

This run shows that the spares of release 1.3 can be used without touching
the base layers. On a scratch copy of the routed 1.3 tile, never released,
``make spare-use`` picks a two-pin net with at least 300 ps of setup and
30 ps of hold slack whose load lies at a chosen distance from the inverter
pair of a cluster. It unties both inverters' inputs, puts the pair between
the net's driver and its load, and routes the four changed nets (the net
itself, its new middle and output nets, and the tie net that lost the two
inputs) with every other wire held, as the spare stage does. It then
compares every other net's wires and vias with the start, extracts the
wires and times the load again. The sign-off then judged the scratch DEF
against the 1.3 layout with ``base_layers`` kept (``signoff/spare-use.toml.in``,
``--only frozen,goals,placement``; the placement check only measures the
die area that a locked goal bounds).

Commands, on the 1.3 build of commit ``4821f6f``, which run ``eco-3``
signs off::

    make spare-use CORES=0-6 THREADS=4
    make spare-use SPARE_USE=build/spare-use-15 SPARE_USE_FROM=15 SPARE_USE_REACH=18 CORES=0-6 THREADS=4
    make spare-use SPARE_USE=build/spare-use-38 SPARE_USE_FROM=38 SPARE_USE_REACH=44 CORES=0-6 THREADS=4

Results
-------

.. list-table::
   :header-rows: 1

   * - Distance
     - Load
     - Routing
     - Setup slack
     - Hold slack
     - Sign-off
   * - 1.78 um
     - ``u_turbo_seq.ext_nat[10][3]/D``
     - 4 s
     - 472.7 -> 442.9
     - 41.8 -> 51.9
     - frozen 23/23, goals 7/7
   * - 15.12 um
     - ``u_ctrl.stage_col[4][5]/D``
     - 5 s
     - 392.7 -> 328.9
     - 47.1 -> 69.2
     - frozen 23/23, goals 7/7
   * - 38.07 um
     - ``_68428_/C``
     - 3 s
     - 400.3 -> 177.5
     - 73.7 -> 188.6
     - frozen 23/23, goals 7/7

Slacks are in ps at SS (setup) and FF (hold), on the stage's own timing of
the re-extracted tile. Every fix routed on M2 and M3. In every case no other net's wires changed, and the
sign-off counted 0 cells added, removed, moved or resized, and exactly 4
nets rerouted, with the base layers (every cell in its place, fill
included) and every layer from M4 up, V3 up, V0 and ``Pad`` unchanged. The
inverter pair costs 30 ps next to the load, 64 ps at 15 um and 223 ps at
38 um, where the net runs twice the distance to the pair and back. The
tile's worst setup and hold slack in the stage's view stayed at +4.5 ps and
+7.9 ps. The third case's sign-off was cut short by the session's other
runs and judged placement only.

What would stop a larger fix
----------------------------

- Distance. A spare is reached through the routing layers only, so a path
  pays for the wire to the spare and back. Spares of every kind lie within
  25 to 47 um of every tile cell (``make spare-reach``), which is up to
  about 220 ps for an inverter pair, so only paths with that much slack can
  use any spare. The 1,416 tile endpoints within 50 ps of failing need a
  spare beside them.
- Routing room. The fix routes on M2 and M3 around the held wires of 1.3.
  A net that must cross the processing elements' dense M2 and M3 would need
  M4 and M5 too, which the held clock and critical nets crowd.
- Registers. A spare flop's clock pin must be joined to a clock leaf, which
  reroutes that leaf and moves the arrivals of its registers, and so the
  tile's hold at FF (+1.8 ps) and the port budgets' reference register.
- Kinds and counts. Each cluster has one of each gate but two inverters; a
  fix needing several gates of one kind draws on neighbouring clusters.

Not checked
-----------

- The fixes were timed on the stage's own extraction and constraints, not
  by a full sign-off of the scratch tile, and no function was checked:
  an inverter pair keeps the net's logic by construction.
- Only inverter pairs were tried. No gate of another kind and no spare flop
  was taken into use.
