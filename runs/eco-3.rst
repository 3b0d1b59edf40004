eco-3: spare cells in the routed 1.2 layout of both levels
==========================================================

Release 1.3 adds spare cells to the routed 1.2 tile and top, so that a later
fix can be made in metal only. ``flow/spares.tcl`` reads the routed 1.2
database, refuses any other start, places clusters of RVT spares in free
sites, takes out only the fill under them, ties their inputs through a tie
cell of each group, routes the new tie nets with every other wire held, and
fills again. The plan and its figures are in the specification, section
Spare cells. This record covers the choices that runs decided, the stage's
own checks and the sign-off of both levels. The final build is that of
commit ``4821f6f``, made with ``make eco3 THREADS=8`` (a build at four
threads gave the same DEF files).

Spare flops: tied or clocked
----------------------------

Both kinds were built once on a scratch tile with an earlier version of the
stage (one tie net a cluster, then one a group) and judged with
``signoff run --only constrained,clocks,slack``:

.. list-table::
   :header-rows: 1

   * - Scratch tile
     - Clock nets changed
     - constrained
     - Setup, hold (ps)
     - Verdict
   * - 1.2 as released
     - 0
     - pass
     - +15.14, +1.82
     - SIGNOFF PASS
   * - Tied, a tie net a cluster
     - 0
     - 19/19
     - +15.51, +1.75
     - 3 checks passed
   * - Clock sinks, a tie net a cluster
     - 83
     - 19/19
     - +15.82, +2.08
     - 3 checks passed
   * - Tied, a tie net a group
     - 0
     - 19/19
     - +17.85, +2.11
     - 3 checks passed
   * - Clock sinks, a tie net a group
     - 78
     - 19/19
     - +17.75, +2.36
     - 3 checks passed

The constrained check does not report a flop whose clock pin is tied low.
As clock sinks the spare flops and clock gates joined 78 to 83 leaf nets,
which the router then routed afresh. Tied clock pins were chosen, since
they leave every clock net as it was.

The port budgets' reference register
------------------------------------

The first full build passed sign-off at both headline slacks, but
``make slack-compare`` found twelve of the tile's 24 worst slacks more than
0.1 ps below 1.2's, every port path at SS by 2.71 ps (for example
``setup/func/SS`` from +20.73 to +18.02 ps and ``hold/func/SS`` from
+17.68 to +14.97 ps), and so did builds without spare flops and with the
tie nets kept off every clock wire. The sign-off's constraints count the
port budgets from the register whose clock arrival lies nearest the mean
(``at_mean_arrival``). A session of the stage's tools on the sign-off's
own parasitics gave::

    1.2  mean 255.3649 ps  u_bmu.branch[399]      off 0.0108 ps  (chosen)
                           u_border.entry[18][17] off 0.0194 ps
    1.3  mean 255.3645 ps  u_bmu.branch[399]      off 0.0104 ps
                           u_border.entry[18][17] off 0.0033 ps  (chosen)

A tie wire had lowered the capacitance of ``clknet_5_24__f__07882_``, which
feeds the second register, by 0.02 fF in the sign-off's extraction, and
its arrival by 0.02 ps, which was enough to change the pick. The stage now
keeps its spares 2 um clear of the last two clock nets of the 20 registers
nearest the mean (within 0.297 ps of it in the tile, 0.109 ps at the top),
keeps them 0.3 um clear of the guarded nets on M1 to M5, and routes the tie
nets on M1 and M2 only. With that, every one of the 24 worst slacks equals
1.2's.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fec_tile``
     - ``fec_array``
   * - Start accepted (DEF sum)
     - ``8c0ad333...``
     - ``2c17a1e5...``
   * - Nets kept clear (clock, setup, hold, port)
     - 481, 51, 551, 551
     - 138, 25, 735, 186
   * - Clusters
     - 56 (15 moved out of SRAMs)
     - 25 (24 grid points in tiles dropped)
   * - Spare cells and tie cells
     - 616 and 336
     - 275 and 150
   * - Fill cells taken out
     - 3,797
     - 1,683
   * - Tie nets routed, layers
     - 336, M1 M2 V1
     - 150, M1 M2 V1
   * - Routing time, with every other wire held
     - 4 s
     - 3 s
   * - Start nets held
     - 50,096
     - 19,901
   * - Start nets with changed wires or vias
     - 0
     - 0
   * - Start cells moved, resized or removed
     - 0
     - 0

The stage compares the wires and vias of every start net, and the place and
master of every start cell, with its start, and refuses any change. A
planted change (``SPARE_FAULT=wire``, which removed the wires of
``_00001_`` after routing) was refused::

    spares: fault: removed the wires of _00001_
    FAIL  spares: the wires of _00001_ changed
    FAIL  spares: 1 nets or cells of the start changed

Each level refused the routed 1.1 layout as its start::

    FAIL  spares: build/fec_tile-eco1/6_final.odb is not the routed 1.2 fec_tile: its DEF sums to e6fdce6bcc35579e8dbdd5714a82914e, the release's to 8c0ad333cf888689953eab00a74bd11f
    FAIL  spares: build/fec_array-eco1/6_final.odb is not the routed 1.2 fec_array: its DEF sums to 46bfaf0d7bc7068d8844b31c60079910, the release's to 2c17a1e598ee4b713e7267c922f43576

The tile's abstract written from the 1.3 database equals 1.2's byte for byte
(``make tile-eco3-abstract``).

Nets whose capacitance changed
------------------------------

``scripts/spef_compare.py`` compares each level's 1.3 SPEF with 1.2's, net
by net, and lists every start net whose total capacitance changed, with the
change, in ``build/fec_tile-eco3/reports/spef_compare.rpt`` and
``build/fec_array-eco3/reports/spef_compare.rpt``, whose copies are
``runs/eco-3/fec_tile_capacitance.rpt`` and
``runs/eco-3/fec_array_capacitance.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fec_tile``
     - ``fec_array``
   * - New nets (the tie nets)
     - 336
     - 150
   * - Start nets changed
     - 3,104
     - 833
   * - ... by 0.001 fF or more
     - 2,435
     - 587
   * - ... by 0.01 fF or more
     - 113
     - 18
   * - Largest change
     - +0.039 fF (``_07622_``)
     - +0.019 fF (``_12079_``)
   * - Clock nets changed
     - 1, under 0.0005 fF
     - 4, under 0.0005 fF

The script fails on a new net that the change does not name
(``FAIL  0 nets gone and 336 new nets outside the change``) and on a file
without nets.

Reach of the spares
-------------------

``make spare-reach`` gives, for each unit and each level, the largest and
the 95th-percentile distance from a logic cell to the nearest spare of each
kind and to the nearest whole cluster (copies in
``runs/eco-3/fec_tile_spare_reach.rpt`` and
``runs/eco-3/fec_array_spare_reach.rpt``)::

    fec_tile   47057 cells  nand 25.0/14.4  inv 29.3/17.4  flop 40.2/23.5  oai 47.1/24.5  cluster 52.5/36.1 um
    fec_array  18811 cells  nand 35.0/27.0  inv 35.8/27.9  flop 38.6/28.3  aoi 38.1/29.0  cluster 42.4/32.1 um

A unit is the first part of a cell's name, so the synthesized gates and
repair buffers, whose names have no hierarchy, fall in one row ``(flat)``:
39,688 of the tile's 47,057 cells. ``doc/images/fec_tile_spares_1.3.png``
and ``doc/images/fec_array_spares_1.3.png`` show the spares by kind.

Timing and power against 1.2
----------------------------

Both levels were signed off on this build, the tile first (``signoff run
signoff/fec_tile-eco3.toml --record``, 13 minutes) and then the top, whose
``levels`` check takes the tile's report::

    SIGNOFF PASS fec_tile-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_array-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals counted exactly the planned cells and nets (``cells_added`` 952
and 425, ``nets_rerouted`` 336 and 150, 0 cells removed, moved or resized),
and ``frozen`` passed 23 of 23 items in the tile and 25 of 25 at the top,
with ``clock_tree``, ``placement`` and ``logic`` allowing the listed spares
only and every layer from M3 up, V0 and V2 up unchanged. ``equiv`` proved
the 1.3 netlists equal to 1.2's (the tile's 7,371 registers).
``make slack-compare`` compared each of the 24 worst slacks of each level
(setup, hold and port paths in both modes at SS, TT and FF) with the
sign-off of the released 1.2 layout: every one is equal to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Tile setup, hold (sign-off)
     - +15.14 ps, +1.82 ps
     - +15.14 ps, +1.82 ps
   * - Top setup, hold (sign-off)
     - +24.39 ps, +13.89 ps
     - +24.39 ps, +13.89 ps
   * - Flat, func: setup SS, hold SS, setup FF, hold FF
     - +29.0, +24.6, +331.6, +7.9 ps
     - the same
   * - Flat, shift: setup SS, hold SS, setup FF, hold FF
     - +1368.1, +24.6, +1678.5, +7.9 ps
     - the same
   * - Links between tiles, all twelve, setup and hold
     - as printed by ``make flat-timing``
     - the same lines
   * - Static IR drop, tile (VDD, VSS)
     - 0.19%, 0.21%
     - 0.19%, 0.21%
   * - Static IR drop, top (VDD, VSS)
     - 1.17% on the worse rail (release-3)
     - 1.135%, 1.172%
   * - Power at TT, tile and array
     - 31.96 mW, 134.61 mW (release-3)
     - 31.96 mW, 134.6 mW
   * - Idle over full load
     - 8.08%
     - 8.09%
   * - Idle leakage at SS, whole design
     - 2.315 mW
     - 2.320 mW (spares 4.5 uW)
   * - Standard-cell area, tile and top
     - 6,679.6 um2, 2,710.4 um2
     - 6,785.7 um2, 2,757.8 um2

The flat figures and link lines are those of ``make flat-timing`` on 1.2
(``build/eco2-flat-timing.log``) and on 1.3, compared line by line. The
leakage split gives the spares a class of their own: 0.0010 mW a tile and
0.0005 mW at the top in the idle window.


Own checks on the 1.3 layout
----------------------------

Each own check ran on the 1.3 layout with ``make eco3-check CHECK=NAME``
and passed: the scan shift through every chain (8 tile chains, 36 at the
top; 56 and 249 spare flops outside the chains, reported as such), the
four-state reset check, flat timing (with the 249 spare flops, whose clock
pins are tied, left out of the clock figures), the layout targets
(utilization 55.6%, SLVT 5.9% of the tile's cells, 5.4% of the design's,
hold cells 1.77% and 1.46% of the standard-cell area, link registers within
8 ps of the mean latency), idle power (8.09% of full load), the H-tree
rebuilt alone and the extrinsic unit bench. The first runs of flat timing
and the layout targets failed on the spare flops (a flop skew of ``inf``
from their missing clock arrival), and the leakage split on the spare clock
gates, which it took for clock-tree cells; each now counts the spares apart
and fails if a spare flop has a clock arrival, which a scratch tile whose
spare flops were clock sinks showed::

    FAIL  latency: the spare flop pin spare_0_flop/CLK has a clock arrival


Not checked
-----------

- The scratch comparison of tied and clocked spare flops ran on earlier
  versions of the stage; the final stage was built with tied clock pins
  only.
- The stage guards the registers nearest the mean arrival on its own
  parasitics; a later change of the tile could bring another register
  within hundredths of a picosecond of the mean.
- The spares' own function was not simulated beyond the sign-off's
  equivalence and gate-level checks, which see them as unused cells.
