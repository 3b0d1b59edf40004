signoff-1: whole sign-off runs of both levels
=============================================

The sign-off command was run whole on each level, the tile first, with
``--record``:

::

    taskset -c 7-14 signoff run signoff/fec_tile.toml -j 8 --record
    taskset -c 4-14 signoff run signoff/fec_array.toml -j 8 --record

Tile
----

The first run was on the tile of ``route-1`` (core of 2778 sites). It
passed 25 checks and failed three:

::

    FAIL  structure    fail unread_input: 27 unread inputs not listed under [[allow]]
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       runs/signoff.csv has no row for fec_tile

The unread inputs are the low four bits of every symbol byte, which the
tile's quantizer drops at ``PM_W`` = 10, and bit 0 of three offsets that
address a bank word of two trellis steps. They are now listed under
``[[allow]]`` with these reasons. The record is written by ``--record``.

The second run was on the tile of ``route-2``, the frozen outline. It passed
26 checks and failed only the mutants check, with the same seven survivors
of the first draw (control draw 19 of 20):

======== ======================================================= ==============================
Survivor Mutant                                                  Why the bench misses it
======== ======================================================= ==============================
0        bank 2's chip enable stuck on while another bank reads  an extra read; open
13       the turbo engines' clock-gate enable stuck at 1         clock power only
15       ``ext_final[i-1]`` stuck at 1 in the sequencer           open
16, 20   a constant bit inverted in the sequencer's busy term    open
19       ``a_force`` of element 0 stuck at 0                     open
28       a bit of the border store's quarter compare stuck at 1  open
======== ======================================================= ==============================

A new test in the ``reset`` run catches survivor 15, and the other six
change no port of the array under traffic that the top can send (run
``mutants-2``). The third run, with that bench and the pending list, passed
26 checks, with the mutants check open at 24 of 30:

::

    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN fec_tile (not signed off): 26 passed; open: mutants

============================== ==================
Figure (tile, third run)       Value
============================== ==================
Setup slack, func SS           +20.6 ps
Hold slack, func FF            +2.1 ps
Clock latency, skew at SS      255 ps, 42 ps
Port register skew             19.5 ps
Power (workload, TT)           33.1 mW, of it 18.0 mW SRAMs
Static IR drop                 0.21%
DRC, LVS, routing              no marker, clean, no violation
Lines, branches covered        100%, 100%
============================== ==================

Top
---

The first run of the top stopped in the netlist reader, because the
H-tree's nets had the names of their buffers (``htree_center``). The nets are
now named ``*_clk``. The next run failed electrical: 29 ``scan_en`` pins over
the 320 ps slew limit and ``m_axis_tready`` without a port buffer, because
setup repair had taken out buffers that it saw as idle. Placement now keeps
the port buffers and the ``scan_en`` tree (run ``route-2``).

The third run passed 26 checks and failed three:

::

    ERROR ir     error drop/VDD: power.sources: ['M9', 24.8, 17.0] lies on no wire of VDD
    FAIL  drc    fail rule/M6.W.2: 400 of 'Max. vertical width of M6 : 640nm' at (152.20, 4.00) ...
    FAIL  levels fail fec_tile: build/signoff/fec_tile/report.json says FAIL

The feed points missed the straps because ``scripts/bump_sources.py`` took
the strap offset for the strap's edge, while the grid centres the ground
strap on it. A run of ``--only power,ir`` with the points on the straps then
gave 3.0% of drop on VDD and 3.7% on VSS against the top's 2%. The M8 and M9
straps are now 2 um wide (the layers' maximum) and each net repeats every
5 um, and the drop fell to 0.68% on VDD and 0.63% on VSS (run of
``--only power,ir`` on that grid, 139.5 mW). The M6.W.2 markers lie on the
via stacks from the top's M5 straps to M8, whose M6 pads took the full
height of the 1.6 um M8 strap. The stacks now keep to four rows of cuts.
The levels check fails while the tile's own run fails its mutants.

The fourth run, on the top of ``route-2`` with the wider mesh and the short
via stacks, passed 28 checks, and its only failure is the levels check,
which stands in ``signoff/pending``:

::

    PASS  drc          3 of 3 items passed, 2388 s
    PASS  ir           2 of 2 items passed, 952 s
    SIGNOFF OPEN fec_array (not signed off): 28 passed; open: levels

The shorter stacks raised the drop to 1.04%. The second bump placement,
with the first bump at (0, 0) um, was judged in a copy of the configuration
with its feed points (``scripts/bump_sources.py --bump-offset 0``, run with
``--only power,ir``) and gave 1.05%.

============================== ==================
Figure (top, fourth run)       Value
============================== ==================
Setup slack, func SS           +89.0 ps
Hold slack, func and shift FF  +22.1 ps
Clock latency, skew at SS      385 ps, 31 ps
Port register skew             16.8 ps
Power (workload, TT)           139.3 mW, the four tiles included
Static IR drop                 1.04% (first bump at (25, 25) um), 1.05% (at (0, 0) um)
DRC, LVS, routing              no marker, clean, no violation
Lines, branches covered        99.91%, 99.89%
Mutants                        26 of 30, 18 of 20 in control logic
Cells                          15,230 own, 179,834 with the four tiles
============================== ==================

The top's slack here is its own, with the tiles as their Liberty views.
Flat timing of both levels (run ``route-2``) is the test across them. After
the tile's third run, ``--only levels`` reads the tile's report as OPEN, so
the top stays open on that check alone.

CI on a clean clone of commit ``fb9ee7d``, with the project's folder beside it and
an empty ``HOME``, gave ``12 passed, 0 failed`` in 22 min 51 s while other
runs shared the machine.

make signoff from a clean checkout
----------------------------------

``make signoff CORES=0-6 THREADS=7`` ran on a clean clone of commit
``173afc5`` (the documents and ``runs/signoff.csv`` of ``abbec81`` were pulled
into it while the tile's run was going). It rebuilt both levels from the
sources to GDS, ran the sign-off of the tile and of the top, and then the
scan shift, the reset check, flat timing, the layout targets and idle
power, in 105 min 55 s:

::

    SIGNOFF OPEN fec_tile (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN fec_array (not signed off): 29 passed; open: levels
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921
    PASS  idle standard-cell power is 10.84% of full load, limit 15.0%

Its figures equal those above, and the record checks of both levels passed
against ``runs/signoff.csv``. That clone's Makefile did not yet write the
top's own views (``array-views``).

