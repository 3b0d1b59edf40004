Runs
====

``runs.csv`` holds one row for each run of the flow that was kept, and each
run that decided something has a record beside it. Times are in ps at the
slow corner, with 5% OCV and the setup uncertainty, and with ideal clocks
before the clock tree. Overflow is the global placer's density overflow
before the router runs. Areas are in um2 and include the SRAMs or tiles.
Cells count every instance of the stage's netlist but taps, fill, SRAMs and
tiles; a routed row counts the final layout's DEF, so the row of a level
made by an ECO counts the cells that the ECO added (the 1.3 rows first
took the count of their start netlist, and were corrected from the
layouts). Routed rows (stage final) give the
sign-off's setup and hold slack for the tile and the flat timing's for the
top (setup at SS, hold at FF), and the router's checker count as DRC.

======================= ================================================================
Record                  Run
======================= ================================================================
``counts-1.rst``        Cell counts at ``PM_W`` 10 to 13, and the choice of width
``tile-1.rst``          First placed tile, and the paths that the RTL has to shorten
``tile-2.rst``          Placed tile after the RTL's fixes, within the placed target
``array-1.rst``         First placed top on the placed tile's abstract
``array-2.rst``         Top placed on the final trial RTL
``array-3.rst``         Top with the reset bypass in cells of its own
``check-1.rst``         The floorplan check failing on bad databases
``clock-1.rst``         First clock tree of the tile, and what it costs the link outputs
``equivalence-1.rst``   The placed tile proved against its RTL
``check-2.rst``         The flow guards on the placed tile, and their failing inputs
``signoff-early-1.rst`` Early sign-off checks of both levels and the CI run
``tile-3.rst``          Placed tile with the edge store between sub-blocks
``scan-1.rst``          Scan shift through every chain of the placed netlists
``reset-x-1.rst``       Four-state reset check of the array RTL
``targets-1.rst``       The layout targets that sign-off does not measure, and their failing inputs
``flat-1.rst``          First flat timing of both levels
``coverage-1.rst``      Line and branch coverage, tests added and exclusions
``clock-2.rst``         Tile tree with SLVT buffers, and the link budgets
``route-1.rst``         Both levels routed and merged to GDS, flat timing and targets
``power-1.rst``         Idle standard-cell power against full load
``route-2.rst``         The frozen outline, link copies and the top's clock gate
``power-2.rst``         Idle power with the top's clock gate
``signoff-1.rst``       Whole sign-off runs of both levels
``mutants-2.rst``       Survivors of the tile's mutant draw
``hold-1.rst``          The top's hold cells by cause, the shift repair's margin and the chain order
``htree-1.rst``         The H-tree rebuilt alone, and refused on broken floorplans
``counts-2.rst``        Cells of each unit synthesized alone, against both flat levels
``mutants-3.rst``       The tile's own testbench, its mutants and coverage
``signoff-2.rst``       make signoff from a clean checkout: SIGNOFF PASS at both levels
``mutants-4.rst``       Survivors of the top's mutant draw, and the wake-up latency check
``mutants-5.rst``       The tile's three surviving mutants, and the saturation edge of a saved beta
``grid-1.rst``          The top's M8 and M9 straps within the spacing rule, and the top rebuilt
``release-1.rst``       Release 1.0: make signoff with the release bars from a clean checkout
``le-scale-1.rst``      The 1.1 model and benches, the extrinsic unit bench, and mutant 108
``eco-1.rst``           The extrinsic scale of 1.1 as an ECO on the routed tile, signed off
``release-2.rst``       Release 1.1: make signoff of both releases with the release bars from a clean checkout
``eco-2.rst``           Leakage of 1.1 by part, and the threshold-voltage swaps of 1.2 on the routed layout
``release-3.rst``       Release 1.2: make signoff of all three releases with the release bars from a clean checkout
``leakage-1.rst``       Why the idle window leaks more than full load, and the idle state of a TDD frame
``eco-3.rst``           Spare cells of 1.3 in the routed 1.2 layout, the flop choice and the budgets' reference register
``spare-use-1.rst``     Two spare inverters taken into a net in metal only, judged with the base layers kept
``eco-4.rst``           The 1.4 fix in metal only on the routed 1.3 top: the edit, its routing and sign-off
``release-4.rst``       Release 1.3: make signoff of all four releases with the release bars from a clean checkout
``interface-1.rst``     Interface points settled in simulation: turbo latency at the ports, readback order, sideband
======================= ================================================================
