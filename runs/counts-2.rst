counts-2: cells of each unit at PM_W 10
=======================================

Every unit of the tile and every unit of the top was synthesized alone at
``PM_W`` = 10 with the flow's synthesis script and libraries, beside both
levels synthesized flat in the same run:

::

    make unit-counts UNIT_COUNTS=build/h_counts CORES=6 THREADS=1

Each unit holds its own submodules, SRAM wrappers and clock gates, and the
twelve processing elements that keep a copy of their metric for the links
(``LINK_COPY`` = 1) were synthesized apart from the four that do not. The
unit runs read ``constraints/fec_unit.sdc``, which has the level's clock,
uncertainty, derates, driver and load, and gives every port the whole
cycle. The flat tile of this run has exactly the cell table of the flow's
tile synthesis (41,214 cells with the five SRAMs, 7,364 registers). The top
of ``unit-counts`` has its tiles as bare boxes, so the flow's own top
synthesis, which reads the tile's timing view, was repeated as well into a
folder of this run (``ARRAY=build/h_counts/array_view``, without remaking
the tile's views). It gave 15,240 cells, 15,236 without the four
tiles, as the flow's report does.

Cells leave out the SRAM macros and the tile boxes, which the last column
counts.

============================  =========  ==========  ==============  ==================  ===============
Unit                          Instances  Cells each  Cells in level  Registers in level  Macros in level
============================  =========  ==========  ==============  ==================  ===============
``fec_pe``, no link copy      4          457         1,828           152
``fec_pe``, link copy         12         472         5,664           576
``fec_shuffle``               1          1,611       1,611           120
``fec_bmu``                   1          5,250       5,250           448
``fec_decision``              1          357         357             64
``fec_tile_banks``            1          2,839       2,839           651                 4 SRAMs
``fec_tile_alpha``            1          1,922       1,922           511                 1 SRAM
``fec_border_store``          1          12,744      12,744          3,304
``fec_extrinsic``             1          7,388       7,388           835
``fec_tile_ctrl``             1          904         904             254
``fec_tile_turbo_seq``        1          1,431       1,431           471
Tile, sum of units                                   41,938          7,386               5 SRAMs
Tile, flat                                           41,209          7,364               5 SRAMs
``fec_reset_ctrl``            1          43          43              13
``fec_parser``                1          1,998       1,998           362
``fec_clock_gate``            1          1           1               0
``fec_viterbi_sched``         1          2,490       2,490           509
``fec_traceback``             1          5,802       5,802           1,331
``fec_output``                1          803         803             213
``fec_turbo_ctrl``            1          3,801       3,801           890
``fec_idle_ctrl``             1          39          39              9
Top, sum of units                                    14,977          3,327
Top, flat on the tile's view                         15,236          3,330               4 tiles
Top, flat on bare boxes                              15,333          3,330               4 tiles
============================  =========  ==========  ==============  ==================  ===============

The flat tile is 729 cells (1.7%) smaller than its units added up. It
drops 24 registers of ``fec_tile_ctrl`` with their logic, the low four bits
of each symbol byte, which neither the control's nor the banks' quantizer
reads at Q = 4. Constants from ``fec_tile.sv`` reach the processing
elements. Fifteen of the 16 take the floor as a constant start metric, 14
have a constant forced pick, and the eight alpha elements never take the
radix-2 step. ``fec_tile_banks`` also gets 18 constant bits of edge
traffic. Against these, ``fec_tile.sv`` adds the registered tile index (two
flops), the enables and start selects of the elements and the busy term.
The cell mix shows the boundary effect as well. The flat tile has 1,388
fewer inverters, 637 fewer buffers and 493 fewer full adders than the
units, and 501 more OR2 and 456 more OAI22 cells. Synthesis restructures
logic across the unit edges, and a unit alone drives 5 fF from every
output, so the mapping differs. The run does not split the 729 cells among
these causes.

The top's flat synthesis is 259 cells (1.7%) larger than its units, or 356
(2.4%) with bare boxes. ``fec_array.sv`` holds seven registers of its own
(``run_q``, ``run_tile_q``, ``ctl_run_q`` and ``par_q``), the multiplexers
of the tiles' read port and of ``sym_data``, and the ``work`` and
``drained`` terms. The top's ports have 400 ps and 450 ps of external delay
and its buses drive four tiles, where a unit alone has the whole cycle and
one load. The parser's four low header bits (``hdr_q[3:0]``) are not read
at the top and are dropped. The two flat tops differ only in the tile's
timing view, so the 97 cells between them come from the timing at the tile
pins.

The comparison lines of ``units.rpt``:

::

    fec_tile    flat minus units                                           -729                                 -22
    fec_tile: flat is -1.7% against the sum of its units
    fec_array   flat minus units                                            356                                   3
    fec_array: flat is +2.4% against the sum of its units

By ideal clocks and fan-out wires, the flat tile missed the clock by 58 ps
with 4.76 ns of total negative slack, and the top on the tile's view by
160 ps, as in the flow.
The units alone ranged from -55 ps (``fec_tile_banks``) to +770 ps.

The first two calls of ``unit-counts`` failed and were mended in the
Makefile. Synthesis stopped on ``PM_W`` given to ``fec_decision``, which has
no such parameter, so each unit now lists its own parameters. The next call
wrote folders with a stray underscore for units without parameters, and the
table script stopped on the missing report. The script was also seen to
fail on a results report without its registers line and on a cell table
whose total did not match the results.

Not checked: the units were not synthesized with their real neighbours,
so the per-unit figures are those of a unit alone and only the flat counts
are the plan. The SRAM wrappers and clock gates were not counted apart from
the units that hold them. Unit counts vary with the unit's constraints,
and no other port budget was tried. The tile's units were synthesized
without a named reset input, where the flat tile names ``rst_n``. The counts are at synthesis, before
scan replacement, taps, the clock tree and repair.
