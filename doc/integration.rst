Integration notes
=================

``fec_array`` is a hardened block of 309.87 um by 258.636 um with one clock,
one supply pair and its own clock tree. The device carries two of them, and
everything below holds for each copy. You place the array from its abstract,
time it from its Liberty views and merge its GDS into the device. The ports
and packets are described in the interface document, and the floorplan,
clocking and budgets in the specification.

Hand-off views
--------------

You build every view of the newest layout, 1.4, with ``make handoff``.
Release 1.3 is the current release, and ``make handoff-1.3`` builds its
views; 1.4 is not released yet (section Open items).
The target depends on the stages of both levels, so on a clean checkout it
first runs synthesis, layout, the GDS merge and the views of the tile and
then of the top, then the ECO of 1.1, the threshold-voltage swap of 1.2,
the spare cells of 1.3 and the fix of 1.4 (sections Release 1.1 to
Release 1.4 below). It then copies the views into ``build/handoff/`` and
writes ``build/handoff/MANIFEST.txt``. ``HANDOFF=DIR`` puts the folder
elsewhere, ``TILE_ECO3`` and ``ARRAY_ECO4`` name other build folders of the
two levels, and ``SIGNOFF_DIR`` names the folder of the sign-off reports.
``make handoff-1.3``, ``make handoff-1.2``, ``make handoff-1.1`` and ``make
handoff-1.0`` build the views of the earlier releases into
``build/handoff-1.3/`` and so on.

========================================================= =====================================================
File under ``build/handoff/``                             Contents
========================================================= =====================================================
``fec_array/fec_array.gds``                               Layout of the array, the four tiles included
``fec_array/fec_array.lef``                               Abstract with outline, pins and obstructions
``fec_array/fec_array_ss.lib``, ``_tt.lib``, ``_ff.lib``  Timing view of each corner
``fec_array/fec_array.v``                                 Final netlist, the tiles as instances of ``fec_tile``
``fec_array/fec_array.spef``                              Extracted parasitics of the top, for every corner
``fec_array/fec_array_func.sdc``, ``_shift.sdc``          Constraints of each mode
``fec_tile/``                                             The same views of the partition ``fec_tile``
``fec_array/fec_array.spares.txt``                         Spare and tie cells: instance, master, place, tie net, use
``fec_array/fec_array.changes.txt``                       Change list of the 1.4 fix in metal only
``fec_tile/fec_tile.budget.sdc``                          Port budgets of the partition in both modes
``htree/htree.tcl``, ``htree/htree_routing.tcl``          The H-tree script and its wire rules
``MANIFEST.txt``                                          Every file with its size, SHA-256 and source
========================================================= =====================================================

The manifest names the commit that the views come from, marked dirty when
the working tree differs from it, and the date of the make run and of each
source file. For each level that has a sign-off report, it gives the
verdict and says whether the report's inputs (GDS, DEF, netlist, views,
constraints and RTL) are the files of this build. A verdict whose inputs
differ belongs to an earlier layout and does not cover these views.

Note the following about the views:

- The kit has one extraction rule file, so each level is extracted once,
  and its one SPEF serves SS, TT and FF. No corner has parasitics of its
  own.
- Each Liberty view is written from the routed level in a session that
  loads only its corner, from constraints without driving cells.
- Each mode's SDC is the mode's constraints read on the routed level and
  written back, with the reference register of the mean clock arrival
  resolved. It includes the BUFx4 drivers and 5 fF loads.
- The top's netlist and SPEF stop at the tiles. Read the tile's netlist and
  SPEF for each of ``u_tile0`` to ``u_tile3`` to time the array flat.
- The kit's SRAMs (``fakeram_256x64``, ``fakeram7_64x256``) have no layout,
  so both GDS files hold them as empty cells. Their models are typical only,
  and every figure that rests on them is an estimate.

Outline and pins
----------------

The outline is frozen at 309.87 um by 258.636 um (80,143 um2). Every signal
pin is on M5. ``clk``, ``rst_n``, ``s_axis_*``, ``test_mode``, ``scan_en``
and ``scan_in`` sit on the south edge at the spine, with ``clk`` in the
middle. ``m_axis_*`` and ``scan_out`` sit on the north edge at the spine.
Place the demapper south of each array and the consumer of decoded bits
north of it.

The array routes signals on M2 to M7 and carries its supply mesh on M8 and
M9. The abstract obstructs M1 to M9 over the whole outline, so route the
device's wires around the array. Place both arrays unrotated (R0). The
supply analysis below covers only that orientation.

Clock and H-tree
----------------

``clk`` is the only clock, with a period of 1111 ps in functional mode
(``func``) and 10 ns in scan shift (``shift``). It enters at the south end
of the spine. A trunk on M7 runs up the spine to the channel between the
tiles, a bar on M6 runs along the channel, and a tap buffer at each end of
the bar feeds the clock pins of the two tiles above and below it on M7.
Every buffer of the H-tree is a BUFx12f (SLVT), and the two taps mirror each
other. The top's own registers hang from two further branches of the trunk,
delayed until their mean latency matches that of the tiles' registers.

=========================================== ========== =========== ==========
Clock figure at SS                          Target     Measured    Run
=========================================== ========== =========== ==========
Tap spread                                  15 ps      1.0 ps      release-1
Skew between any two flops, flat            100 ps     44.0 ps     release-1
Insertion delay to the latest flop, flat    600 ps     421.3 ps    release-1
Clock latency of the top, sign-off                     386 ps      release-1
=========================================== ========== =========== ==========

The H-tree is a script that lays the tree out from the tiles' clock pins, so
it follows the floorplan. The top's clock stage (``make array-clock``)
sources ``htree.tcl`` and then ``htree_routing.tcl``, which keeps the
tree's nets on M6 and M7 and the two tap nets at equal length. The script
stops if the tiles' clock pins are not mirrored about the die's middle.

Port timing
-----------

Every port budget counts from the clock edge as the array's registers see
it on average (the mean clock arrival), so the array's insertion delay
cancels. The Liberty views carry the array's clock path from ``clk`` to its
registers (``min_clock_tree_path`` and ``max_clock_tree_path``). Balance the
device tree so that the array's registers and the registers of the demapper
and the consumer see the same edge, and the budgets below then hold at the
pins.

================================================= ===== ============================== ==============================
Ports                                             Dir   ``func`` (1111 ps)             ``shift`` (10 ns)
================================================= ===== ============================== ==============================
``s_axis_tdata``, ``s_axis_tvalid``,              in    arrive by 400 ps,              arrive by 4000 ps,
``s_axis_tlast``, ``m_axis_tready``,                    change from 0 ps               change from 0 ps
``test_mode``, ``scan_en``, ``scan_in``
``rst_n``                                         in    asynchronous, see Reset        arrive by 4000 ps,
                                                                                       change from 0 ps
``s_axis_tready``, ``m_axis_tdata``,              out   valid by 661 ps,               valid by 6000 ps,
``m_axis_tvalid``, ``m_axis_tlast``,                    change from 0 ps               change from 0 ps
``m_axis_tuser``, ``scan_out``
================================================= ===== ============================== ==============================

For an input, "arrive by" is the latest arrival after the clock edge that
the array accepts, and "change from" is the earliest time after the edge at
which the input may change without breaking hold. For an output, "valid by"
is the latest time after the edge at which the output is stable, and
"change from" is the earliest time after the edge at which it can change.
The constraints give these as an input delay of 400 ps and an output delay
of 450 ps in ``func`` mode (1111 - 450 = 661 ps), 4000 ps both ways in
``shift`` mode, and minimum delays of 0. The array's own timing charges
33 ps of setup uncertainty and 8 ps of hold uncertainty against them, with a
BUFx4 (``BUFx4_ASAP7_75t_R``) driving each input and 5 fF on each output.

``test_mode`` and ``scan_en`` select the mode, so hold them static in each
mode. In the release's sign-off of the top (run ``release-1``) setup met
with +24.4 ps at SS and hold with +13.9 ps at FF in both modes, and the
registers on port paths lay within 9.4 ps of the mean arrival.

Reset
-----

``rst_n`` is active low and may be driven asynchronously, because a
two-flop synchronizer samples it in ``func`` mode. Its path to the
synchronizer is bounded to one period in place of a budget, and no hold is
checked on it. Keep it low for at least four clock cycles. The ports close
on the second rising edge that sees ``rst_n`` low, and ``s_axis_tready``
rises after the 16th rising edge that sees it high again (interface
document, section Reset). In ``test_mode`` the synchronizer is bypassed and
``rst_n`` acts directly, so drive it from the tester then, with the
``shift`` budgets above.

Scan
----

The array has 36 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the lengths below are those of run ``release-1``.

============ ================== ====================================
Chains       Registers of       Length
============ ================== ====================================
0 to 7       ``u_tile0``        four chains of 920, four of 921 flops
8 to 15      ``u_tile1``        four chains of 920, four of 921 flops
16 to 23     ``u_tile2``        four chains of 920, four of 921 flops
24 to 31     ``u_tile3``        four chains of 920, four of 921 flops
32 to 35     the top            832 flops each
============ ================== ====================================

Every stage of a chain inverts, since the scan flops have only QN, so a
chain of odd length returns its data inverted. ``make scan-shift`` prints the length and
polarity of every chain. Hold ``test_mode`` high for the whole test, which
turns every clock gate on and bypasses the reset synchronizer, and hold
``scan_en`` high while you shift at up to 100 MHz. The two flops of the
reset synchronizer are on no chain. The shift was simulated through every
chain of the final netlists (run ``release-1``). Capture with ``scan_en`` low
was not simulated.

Power and bumps
---------------

The array has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its supply pins are the straps of the M8 and M9 mesh, 1.5 um wide
and 1 um apart, with each net every 5 um. The array is fed only at the device's bumps, never
at every strap.

Until you confirm the bump map, the mesh assumes flip-chip bumps on a 50 um
square grid, ``VDD`` and ``VSS`` alternating in a checkerboard, each bump
over a 16 um square of M9. The two arrays of the device fall at different
points of that grid, so the mesh is sized for two alignments, with bump
centres at (25 + 50 i, 25 + 50 j) um or at (50 i, 50 j) um from the
array's lower-left corner. Place each array so that its corner falls on one
of these two alignments, and tell the block owner if the bump map differs,
because the static drop below rests on it.

The static IR drop of 3% per rail is shared between the levels, 1% inside a
tile and 2% at the top, because the drops of the two levels add. Added
together, the tile and the top drop at most 1.39%.

========================================= ========== ========== ============
Static IR drop                            Share      Measured   Run
========================================= ========== ========== ============
Tile                                      1%         0.21%      release-1
Top, first bump at (25, 25) um            2%         1.18%      release-1
Top, first bump at (0, 0) um              2%         1.16%      grid-1
========================================= ========== ========== ============

The drops were computed with the testbenches' workloads, 135.38 mW for each
array at the typical corner, of which each tile counts 32.15 mW from its own
testbench (run ``release-1``). The second alignment was judged on the same
layout in run ``grid-1``. The SRAM power in them is
an estimate of 2.5 mW for each ``fakeram_256x64`` and 3 mW for each
``fakeram7_64x256``. At idle the standard cells draw 10.68% of their full
load (run ``release-1``).

Partition fec_tile
------------------

The partition ``fec_tile`` is hardened once and placed four times. You can
reuse it from its own views in ``build/handoff/fec_tile/``: GDS, abstract,
Liberty at SS, TT and FF, final netlist, SPEF, the constraints of each mode
and the budget SDC. It is 148.932 um by 113.94 um and is drawn as the SE
copy (R0), with the spine on its west edge and its vertical neighbour on its
north edge. Its pins are on M4 along the west edge and on M3 along the north
edge, with ``clk`` in the middle of the north edge, where an H-tree tap
lands. It routes M1 to M5, and its supply pins are its M5 straps. The array
places it as ``u_tile0`` MY, ``u_tile1`` R0, ``u_tile2`` R180 and
``u_tile3`` MX.

======================= ================================================ ==== ========================== ==========================
Port group              Ports                                            Dir  ``func`` (1111 ps)         ``shift`` (10 ns)
======================= ================================================ ==== ========================== ==========================
Link inputs             ``link_h_in``, ``link_v_in``, ``link_d_in``      in   arrive by 388, from 0 ps   arrive by 4000, from 0 ps
Command inputs          ``cfg_*``, ``ctl_*``, ``vit_*``, ``sym_data``,   in   arrive by 828, from 0 ps   arrive by 4000, from 0 ps
                        ``ld_*``, ``ta_*``, ``tx_*``, ``tb_rd_*``
Control inputs          ``rst_n``, ``tile_index``, ``test_mode``,        in   arrive by 828, from 0 ps   arrive by 4000, from 0 ps
                        ``scan_en``, ``scan_in``
Link outputs            ``link_h_out``, ``link_v_out``, ``link_d_out``   out  valid by 213, from 0 ps    valid by 6000, from 0 ps
Registered outputs      ``tb_data``, ``tile_busy``, ``scan_out``         out  valid by 283, from 0 ps    valid by 6000, from 0 ps
======================= ================================================ ==== ========================== ==========================

The budgets are derived in the specification, section Partition port
budgets, and the budget SDC states them as input and output delays (388,
828, 898 and 828 ps in ``func`` mode, 4000 ps in ``shift`` mode, minimum 0).
Set ``budget_mode`` to ``func`` or ``shift`` before you read it. The
budgets assume:

- every figure counts from the mean clock arrival at the tile's registers,
  with 255 ps of clock latency at SS (run ``release-1``), and the tile keeps
  its link registers within 20 ps of that mean
- a BUFx4 (``BUFx4_ASAP7_75t_R``) drives every input and 5 fF loads every
  output
- every tile's ``clk`` pin sees its H-tree tap within the tap spread of
  15 ps of the others, and the parent clocks its own registers at the tap
  latency plus the tile's mean latency (the taps are reached 114.5 to
  115.5 ps after ``clk`` at SS on extracted wires, run ``release-1``)
- the parent's spine wire takes at most 100 ps of a link path and the
  H-tree's branches at most 50 ps of clock allowance, as the specification
  shares the period out

A parent that breaks one of these must time the links flat, as ``make
flat-timing`` does for this array.

Release 1.1
-----------

Release 1.1 changes one rule of the extrinsic unit: in max-log-MAP mode the
extrinsic value is scaled by 11/16 in place of 3/4. Log-MAP mode, the ports,
the packets and the timing budgets are unchanged. The change was made as an
ECO on the routed 1.0 tile, which leaves the following for chip
integration:

- The tile's LEF abstract is that of 1.0 byte for byte: the same outline,
  pins and obstructions. Its clock tree, registers, SRAMs, taps and every
  cell outside the extrinsic unit's output logic keep their names and
  places. 146 cells of that logic were removed and 398 added, and 892 nets
  were routed again (run ``eco-1``).
- The top's netlist, placement, routing, SPEF and SDC are those of 1.0 byte
  for byte, and so is its LEF. Its GDS holds the new tile, and its Liberty
  views carry the new tile's arcs.
- Take the tile's new GDS, Liberty views, netlist and SPEF together with
  the top's new GDS and Liberty views. A 1.0 view of either level does not
  describe 1.1.
- The tile's worst setup path is now a sent Le register to a link output
  (``traffic[17]`` to ``link_h_out[15]``, +15.1 ps at SS against the link
  output budget), and its power at the workload is 32.19 mW in place of
  32.15 mW. The port budgets above hold for both releases.

``make handoff-1.1`` builds the 1.1 views into ``build/handoff-1.1/``.

Release 1.2
-----------

Release 1.2 has the function, ports, packets and timing budgets of 1.1. It
cuts leakage by giving cells of both levels a variant of higher threshold
voltage (SLVT to LVT or RVT, LVT to RVT) with the same footprint and pins,
on the routed 1.1 layout (run ``eco-2``). For chip integration:

- No cell moved and no wire changed. The tile's LEF abstract is that of 1.1
  (and 1.0) byte for byte, and so are its pins and outline. The top's LEF,
  ports and pins are unchanged.
- The clock trees, the H-tree, the registers, the SRAMs, taps and ties keep
  their masters, so clock arrivals and the tile's clock latency are those of
  1.1.
- The GDS, netlists, SPEF and Liberty views of both levels are new: 8,671
  cells of each tile and 932 of the top changed their master. The new SPEF
  gives every net the capacitance of 1.1. Take all of them together, since
  a 1.1 view does not describe 1.2.
- The whole design's standard-cell leakage at SS while idle falls from
  3.857 mW to 2.315 mW (60.02% of 1.1), and the tiles' from 3.716 mW to
  2.212 mW. Dynamic power is nearly unchanged.
- The worst slacks of both levels, of the flat design and of the links
  between tiles are those of 1.1 or better, and the port budgets above hold
  for all three releases.

``make handoff`` builds the 1.2 views into ``build/handoff/`` with a
manifest that names the release, its commit and its runs.

Release 1.3
-----------

Release 1.3 has the function, ports, packets and timing budgets of 1.2. It
adds spare cells to the routed 1.2 layouts of both levels, so that a fix
found after the base layers are made needs new metal and via masks only
(run ``eco-3``; the plan is in the specification, section Spare cells). For
chip integration:

- No cell of 1.2 moved and no wire of 1.2 changed. The tile's LEF abstract
  is that of 1.2 (and 1.0) byte for byte, and so are its pins and outline.
  The top's LEF, ports, pins and the places of its tiles are unchanged.
- The clock trees and the H-tree are those of 1.2. The spare flops and
  clock gates have their clock pins tied low, so they are no clock sinks.
- The GDS, netlists, SPEF and Liberty views of both levels are new: each
  tile has 616 spare cells and 336 tie cells, the top 275 and 150. Tie
  wires on M1 and M2 change the extracted capacitance of 3,104 tile nets
  and 833 top nets by at most 0.039 fF. Take all views together.
- Every worst slack of both levels' sign-off equals 1.2's within 0.1 ps, and
  so do the flat design's and the links'. The spares leak 4.5 uW at SS while
  idle.
- Each level's ``spares.txt`` lists every spare and tie cell.

A fix in metal only is made on the routed 1.3 database: pick the spares of
the kinds the fix needs from ``spares.txt``, nearest the logic it changes,
disconnect their inputs from their tie net, connect them into the changed
nets, and route only the changed nets and the tie nets that lost pins with
every other wire held, as ``flow/spare_use.tcl`` does. Then run the
sign-off with a ``[frozen]`` table that keeps ``base_layers`` against the
1.3 layout (``signoff/spare-use.toml.in``), time the changed paths at SS
and FF, and deliver the new GDS with the metal and via layers that changed.
Run ``spare-use-1`` shows one such fix and what it costs in slack with
distance. A fix that needs a register joins a spare flop's clock pin to the
nearest leaf of the right clock gate, which reroutes that leaf, so its
registers' hold at FF and the port budgets' reference register must be
checked again.

Release 1.4
-----------

Release 1.4, not released yet, rejects a configuration whose polynomial 1
is zero with error code 2, as the interface document states (section Configuration). Lengths,
ordering, reset and the other codes are those of 1.3. The change is made in
metal only on the routed 1.3 top (run ``eco-4``). For chip integration:

- The top's pins, LEF abstract and timing budgets are those of 1.3; the LEF
  is the same file byte for byte. The tile is the tile of 1.3, with the
  same views.
- Every cell of the 1.3 top, fill included, keeps its master and place, so
  the base layers are those of 1.3. Only M1, M2, M3, V1 and V2 change, and
  only in the wires of five nets.
- The top's GDS, netlist, SPEF and Liberty views are new. Take them
  together, with the function of 1.4.
- ``fec_array.changes.txt`` is the change list: the layers changed, the two
  spares used with their masters and places, each pin connected or moved,
  the tie net that lost pins, and each net made, extended or routed again.
  ``fec_array.spares.txt`` marks those spares as used.

If you hold the 1.3 top in your own database, you can repeat the fix there
from the change list: connect the listed pins, route the five nets with
every other wire held and the extended net's wires kept, and compare your
M1 to M3 and V1, V2 with the 1.4 GDS. Then time the paths through the
changed nets (run ``eco-4`` lists them) and run your chip's checks on the
new metal and via masks.

Open items
----------

- Release 1.4 is not released: its fix lowers the flat design's worst
  setup slack in functional mode at SS from +29.0 ps to +25.8 ps, against a
  bar of 0.1 ps (run ``eco-4``). Use the views of 1.3 until it is.
- Both levels of release 1.3 are signed off with the release bars (SIGNOFF
  PASS in run ``release-4``), as are those of releases 1.0, 1.1 and 1.2
  (runs ``release-1`` to ``release-4``). The manifest of ``make handoff``
  shows whether each level's sign-off report covers the files of your
  build.
- The leakage of 1.2 is 60.02% of 1.1's while idle, and that of 1.3 with its
  spares 60.15%, above the target of 60% (run ``release-4``).
- A spare may lie up to 47 um from the logic a fix changes, which costs up
  to about 220 ps of setup slack (run ``spare-use-1``).
- In 1.1 the router moved 149 wires of the tile aside whose pins did not
  change; they are in the tile's new GDS and SPEF, which replace 1.0's.
- The bump map of both array placements is an assumption until chip
  integration confirms it.
- The SRAMs have no layout and typical-only models, and their power is an
  estimate.
- One extraction serves every corner, so the SPEF carries no corner
  variation of the wires.
- Orientations other than R0 and bump alignments other than the two above
  were not analysed.
- Setup and hold are signed off at SS and FF. The TT corner serves the
  power and drop figures.
