eco-1: the extrinsic scale of 1.1 as an ECO on the routed 1.0 tile
==================================================================

Release 1.1 scales the extrinsic value of max-log-MAP mode by 11/16 in
place of 3/4 (specification, APP and extrinsic values). The layout of 1.0
is signed off, so the change is made as an ECO: the 1.0 sources, scripts and
databases stay as they are, ``eco/extrinsic-scale.patch`` changes a copy of
the sources in ``build/eco1`` (the RTL line, the model and the benches, run
``le-scale-1``), and ``make tile-eco`` changes the routed 1.0 tile. This run
built the ECO on the release build of 1.0 (commit ``5c9295d``, whose
layouts are those of run ``release-1`` byte for byte) and signed off both
levels of 1.1 with ``--record``, at commit ``de82bef`` with the spec's bound
corrected in the working tree.

The cone
--------

The change reaches the next state of 35 registers of the extrinsic unit:
both held Le values (``held_le``, 10 bits), the Le of step 2j + 1 in
``pending`` (5 bits) and the Le field of each of the four copies of
``traffic`` (20 bits). ``scripts/eco_cone.py`` walks back from their D pins
in the resynthesized netlist of the patched copy to register outputs. The
cone's edge is the level-3 max* results (``level3_q``, 40 bits), the
delayed Ls values (``ls_a_q[4]``, ``ls_b_q[4]``), the mode bit
(``u_ctrl.logmap``), ``u_ctrl.run``, the unit's stage valid and slot bits,
``pending_valid`` and the 35 registers themselves, which hold their value
when not enabled.

====================================== ========== ==========
Cone                                   1.0        1.1
====================================== ========== ==========
Cells, resynthesized netlist           258        302
Nets inside, edge nets                 286, 90    336, 90
Cells in the routed 1.0 tile           287
Of those, used by the cone alone       146
====================================== ========== ==========

The other 141 cells of the 1.0 cone also drive the decision bits and other
logic, so they stay. The bound of the ECO follows from the new cone's
N = 302 cells: at most 1.5 N = 453 cells added (the cone and up to half
again in repair buffers and hold cells; the 1.0 layout grew the same cone
by 11% and the tile by 14%), at most N = 302 removed, none moved, and at most
2 x (453 + 302) = 1,510 nets rerouted (1.41 nets a cell in the new cone for
both the added and the removed side, and as many again for neighbours that
the router moves aside). The bounds stand as goals in
``signoff/fec_tile-eco1.toml``.

The stage
---------

``flow/fec_tile/eco.tcl`` reads ``build/fec_tile/6_final.odb`` and writes
its DEF. Without the comment lines, that DEF must sum to
``eco/fec_tile-1.0.sum``, the release layout's. It removes the 146 cells
and 158 nets, builds the 302 new cells (named ``eco1_`` and the netlist's
name) and connects them by the registers' names, starts each new cell at
the mean of its neighbours, and takes the fill out. Every cell of the start
is locked and marked dont_touch, so detailed placement, ``repair_design``
and ``repair_timing`` move, size and buffer only the new cells. Then it
compares every start cell but the cone's with its master, place and
orientation, and refuses any change. The nets whose pins changed lose
their wires, and the router's incremental global route and detailed route
route them. Fill goes back in, and the tile's 1.0 final stage, views and
GDS merge finish ``build/fec_tile-eco1``.

::

    eco: build/fec_tile/6_final.odb is the 1.0 layout (d8c01eff8775ea5f022eb4d2c371784d)
    eco: 49094 placed cells besides fill at the start
    eco: new cone of 302 cells for 35 registers
    eco: old cone of 287 cells, 146 of them used only by the cone
    eco: removed 146 cells and 158 nets inside 32.778 11.88 99.792 113.4 um
    worst slack max -786.1          (new cells at the cone's centre, before repair)
    worst slack max -3.4            (after repair, placement estimate)
    [INFO RSZ-0033] No hold violations found.
    Completing 100% with 0 violations.

Repair added 96 buffers to the 302 cone cells, so 398 cells were added.
The stage, the final stage, the views and both GDS merges took 4.6 minutes
on 8 threads. Each refusal was seen once:

::

    make build/refusal/5_route.odb TILE_ECO=build/refusal ECO_START=build/fec_tile/4_clock.odb
    FAIL  eco: build/fec_tile/4_clock.odb is not the 1.0 layout: its DEF sums to 7a6ea171dbc67a4e69028089ab0139d2, the release's to d8c01eff8775ea5f022eb4d2c371784d
    make build/refusal/5_route.odb TILE_ECO=build/refusal ECO_FAULT=move
    FAIL  eco: _43640_ changed from INVx1_ASAP7_75t_L 1512 4050 R180 to INVx1_ASAP7_75t_L 1566 4050 R180
    make build/refusal/5_route.odb TILE_ECO=build/refusal ECO_FAULT=remove
    FAIL  eco: _43640_ was removed, and it lies outside the cone

The start ``build/fec_tile/5_route.odb`` was accepted: the final stage
writes the routed database unchanged, so its DEF sums to the same value.

Routing
-------

Sign-off counts 892 nets rerouted: 422 new nets, 158 removed ones and 312
whose wires changed. Of those 312, 163 are nets whose pins changed (the
cone's edge nets and the nets of the repair buffers), and 149 are
neighbours that the detailed router moved aside to reach the new pins, in
short jogs on M2 and M3 (for example ``_00195_``, whose M3 segment now steps
0.2 um). The router moves sound wires to make way even where they are
marked dont_touch, so the requirement that only nets with changed pins are
rerouted is not met for those 149 nets. The global router's incremental
route left an overflow of 28 on 585 nets before it rerouted them with their
neighbours; ``-allow_congestion`` gave the same 149 nets. Holding every
other wire would take a second session in which they become special nets,
which was not tried.

The tile's abstract is the 1.0 LEF byte for byte, so no net of the top must
change, and the top's 1.1 database, DEF, netlist, SPEF and SDC are copies of
1.0's (``make array-eco-unchanged``). The top takes the tile's new GDS, in
its own GDS merge, and the tile's new Liberty views, in its own views.

Sign-off
--------

Both 1.1 configurations include the locked limits, and both gave SIGNOFF
PASS, the tile's in 20 minutes and the top's in 30 on 10 cores, with the
gate-level runs (24 and 22), mutants and coverage of the patched benches. The tile's ``frozen``
check compares the 1.0 DEF with the 1.1 layout and keeps ports, pins, pin
order, outline, clock tree and placement, with the 146 removed cells
listed. The top's cannot compare DEFs, because its 1.1 DEF equals the 1.0
DEF and the check refuses a start equal to the final layout ("frozen.start
is the final layout itself"). Its start is therefore the 1.0 netlist, with
ports, netlist, clock tree and logic kept, and ``make array-eco-unchanged``
compares the layout files byte for byte, which it was seen to fail once on a
DEF with one changed coordinate.

::

    PASS  frozen       7 of 7 items passed, 334 s
            note: placement: frozen.except allows 146 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fec_tile-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 132 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS fec_array-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst setup path of the tile moved to a sent Le register: ``traffic[17]``
to ``link_h_out[15]``, +15.1 ps at SS (1.0: ``tb_rd_en`` into the banks,
+20.6 ps). The register's output now also drives the new cone's hold mux,
which slows its clock to output by about 5 ps. The hold path at FF is
``ta_first`` into its register as in 1.0, 0.3 ps less because the mean
clock arrival that the port budgets count from is 0.2 ps later.

1.0 against 1.1
---------------

Figures of 1.0 come from run ``release-1``, those of 1.1 from this run's
sign-off and own checks (``make eco-check CHECK=...`` on the 1.1 layout).

=============================== ============================ ============================
Figure                          1.0                          1.1
=============================== ============================ ============================
Tile cells added, removed       (start)                      398, 146
Tile cells moved, resized       (start)                      0, 0
Tile nets rerouted              (start)                      892 (149 moved aside)
Top cells added, removed        (start)                      0, 0, its files unchanged
Tile setup, func SS             +20.6 ps                     +15.1 ps
Tile hold, func FF              +2.1 ps                      +1.8 ps
Tile setup, shift SS            +5320.2 ps                   +5320.4 ps
Tile hold, shift FF             +2.1 ps                      +1.8 ps
Top setup, func SS              +24.4 ps                     +24.4 ps
Top hold, func FF               +13.9 ps                     +13.9 ps
Top setup, shift SS             +1482.0 ps                   +1482.0 ps
Top hold, shift FF              +13.9 ps                     +13.9 ps
Flat, func SS (setup, hold)     +28.9, +24.6 ps              +28.9, +24.6 ps
Flat, func FF                   +332.2, +7.9 ps              +332.4, +7.9 ps
Flat, shift SS                  +1416.0, +24.6 ps            +1419.5, +24.6 ps
Flat, shift FF                  +1693.8, +7.9 ps             +1694.0, +7.9 ps
Tap spread, skew, insertion     1.0, 44.0, 421.3 ps          1.0, 44.0, 421.5 ps
H-tree rebuilt alone            0.4 ps                       0.4 ps
Workload power, tile            32.15 mW                     32.19 mW
Workload power, array           135.38 mW                    135.52 mW
Idle over full load             10.68% (tiles 9.31%)         10.78% (tiles 9.43%)
IR drop, tile VSS               0.21%                        0.21%
IR drop, top worst rail          1.18%                        1.18%
Throughput                      1.93 bits, 7.68 APP a cycle  1.93 bits, 7.68 APP a cycle
Mutants, tile                   27 of 30, 19 of 20           27 of 30, 19 of 20
Mutants, top                    27 of 30, 19 of 20           27 of 30, 19 of 20
Coverage, tile                  100%, 100%                   100%, 100%
Coverage, top                   99.91%, 99.89%               99.91%, 99.89%
Utilization, SLVT, hold cells   54.5%, 13.8%, 1.78%          54.7%, 14.0%, 1.77%
=============================== ============================ ============================

Not met or not run
------------------

- 149 nets whose pins did not change were moved aside by the router, so the
  ECO rerouted more than the nets whose pins changed.
- The top's placement and routing are held by a byte comparison of its files,
  not by sign-off's ``frozen`` check, which refuses an unchanged layout.
- The ECO's timing repair worked on the placer's wire estimates, and the
  stage does not repair again on extracted wires. Sign-off met timing at the
  first try, so no second round was needed.
