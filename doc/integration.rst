Integration notes
=================

This note is for you if you place ``fec_array`` in the device. The device
carries two arrays, so everything below holds for each copy. The ports and
their behaviour are given in :doc:`interface`, and the timing budgets and
floorplan in :doc:`specification`.

Hand-off views
--------------

The array is handed over as a hardened block with its GDS, LEF, Liberty view
for each corner (SS, TT and FF), netlist, SPEF and SDC, and the partition
``fec_tile`` is handed over the same way with its port budgets. The H-tree is
a script of the top level, so it is rebuilt with the block. Each Liberty
view is written from the routed layout in a session of its own corner, from
constraints that name no driving cell. ``make tile-gds tile-views array-gds
array-views`` builds them all under ``build/``.

Placement and outline
---------------------

The outline is 309.87 um by 258.636 um (80,143 um2), frozen at RTL freeze. Inputs
(``clk``, ``rst_n``, ``s_axis``, ``test_mode``, ``scan_en`` and
``scan_in``) enter on the south edge at the middle, and outputs
(``m_axis``, ``scan_out``) leave on the north edge at the middle, on M5. The
demapper should sit south of the array and the consumer of decoded bits
north of it.

The array routes signals on M2 to M7 and keeps M8 and M9 for its power grid.
Keep chip-level routing off M1 to M9 over the array.

Clock and reset
---------------

``clk`` is the only clock, 1.111 ns in functional mode and 10 ns in scan
shift. It enters at the south end of the spine, and the array's own H-tree
takes it to the four tiles. Port timing counts from the mean clock arrival
at the array's registers, so you can time the ports against an ideal clock
at the pin: inputs must arrive within 400 ps and outputs are valid after
661 ps (1.111 ns less 450 ps), with BUFx4 drivers and 5 fF loads assumed.

``rst_n`` is synchronized inside the array and may be driven asynchronously.
It must stay low for at least four clock cycles. In test mode the
synchronizer is bypassed, so drive ``rst_n`` from the tester then.

Power
-----

The array has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its grid is designed to be fed at flip-chip bumps on a 50 um grid,
VDD and VSS alternating, in either of the two alignments given in the
specification's Power grid section. Tell the block owner if the bump map of
either array placement differs, because the static drop limit of 2% at the
top level rests on it. With the testbench's workload (139.3 mW at the typical
corner) the top level drops 1.04% and 1.05% in the two alignments (run
``signoff-1``). The SRAM power in the drop budget is an estimate of 2.5 mW
per ``fakeram_256x64`` and 3 mW per ``fakeram7_64x256``.

Test
----

The array has 36 scan chains. Chains 0 to 31 run through the tiles (eight
per tile) and chains 32 to 35 through the top's own registers; each chain's
input and output share the index of ``scan_in`` and ``scan_out``. Hold
``test_mode`` high for scan, and ``scan_en`` high while shifting at up to
100 MHz. The two flops of the reset synchronizer are not on a chain.
