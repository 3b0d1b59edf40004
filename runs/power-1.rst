power-1: idle standard-cell power against full load
===================================================

``make idle-power`` runs the testbench's workload (``+test=workload``) on the
routed netlists of both levels, the tile's netlist four times under the
top's, with the SRAM models and the kit's cell models and timing off. The
wrapper ``tb/fec_idle_power_tb.sv`` marks one window of the run, and the
simulator writes the toggle count and high time of every net of each module
in that window. The layout tool then gives these activities to the netlists
of both levels, with each level's extracted SPEF, and reports power at the SS
corner (0.63 V, 100 C) at the signed-off period of 1.111 ns. You run it as

::

    make idle-power CORES=6 THREADS=1

and with ``POWER_PARASITICS=placement`` on the placed netlists and the
placer's wire estimates, whose figures are marked as estimates. It ran first
on the routed layout of run ``route-1`` and then on the layout rebuilt at
commit ``247413f`` (the tile's core narrowed to 2738 sites, each link output
driven from its own register copy). The run on the rebuilt layout took
8 min 49 s on one core, of which the power reports took about a minute.

Method
------

The activity comes from a gate-level simulation because the clock gates,
the tiles' trees, the H-tree and the top's own tree exist only in the
netlist. Synthesis keeps the register names but not the net names, so
activity from the RTL would reach the registers alone.

The simulator writes activity from a start time to the end of the run, so
each window takes one simulation of its own. A value-change dump of the same
nets would allow all windows in one run, but it slowed the whole simulation
about fourfold (4 min 25 s instead of 1 min 10 s to cycle 4,400), even when
the dump began only at the window.

The activity file names the nets of each module and no cell pins, while the
layout tool's SAIF reader annotates pins only. In a first trial it annotated
1,629 of a tile's 186,274 pins. The script therefore reads the file itself
and gives each net's toggle rate and duty to every pin on the net. It counts
the annotated pins afterwards and fails below 95%. Every window reached
99.9%, and the only nets of the design without activity are VDD and VSS.

The kit has simulation models of its RVT cells only, so the script writes
each model under the LVT and SLVT names too, into the build folder.

Flops start from random values (seed 1) and memories from zero. A first
trial that started from unknown values left 94,684 of 210,263 nets partly
unknown in the Viterbi window, because unknowns circulate through the cell
models. With the random start no net is unknown in any window. The script
fails when nets are unknown for more than 0.1% of a window.

Windows
-------

Cycles are counted from the start of the simulation. The wrapper checks the
state of each window at the tiles' ports and fails the simulation when a
load window has every tile running in fewer than 90% of its cycles, or when
the idle window leaves the idle state.

========= ======================== ===========================================
Window    Cycles                   State seen in the window
========= ======================== ===========================================
viterbi   4,000 to 4,400           ``ctl_run`` high at every tile, 400 of 400
turbo     17,000 to 17,400         ``ctl_run`` high at every tile, 400 of 400
idle      33,300 to the end, 314   ``ctl_idle`` high and ``ctl_run`` low at
                                   every tile, 314 of 314
========= ======================== ===========================================

The turbo window lies in the decoding of the first K = 2048 pair. The idle
window begins 87 cycles into the testbench's idle stretch, after the idle
controller has raised ``ctl_idle``, and the testbench passes at the end of
that run (``BENCH PASS``).

Standard-cell power is the sum of the sequential, combinational and clock
groups, with leakage included. The SRAMs, and the tiles in the top's report,
are left out. Full load is the lower of the two load windows for the whole
design, which gives the higher ratio.

Results
-------

Standard-cell power on the rebuilt layout, in mW:

======= ======== ========= ========= ========= =======
Level   Window   Internal  Switching Leakage   Total
======= ======== ========= ========= ========= =======
tiles   viterbi  21.859    17.977    2.484     42.320
tiles   turbo    46.396    25.769    2.383     74.548
tiles   idle     0.223     0.062     3.656     3.941
top     viterbi  3.940     1.986     0.096     6.023
top     turbo    3.802     1.533     0.103     5.439
top     idle     3.595     0.995     0.106     4.696
whole   viterbi  25.799    19.963    2.580     48.342
whole   turbo    50.198    27.302    2.486     79.986
whole   idle     3.818     1.057     3.763     8.637
======= ======== ========= ========= ========= =======

::

    Full load is the viterbi window, the lower of the two load windows
    Idle over full load, tiles   9.31%   (clock tree and flops while idle 0.284 mW)
    Idle over full load, top    77.98%   (clock tree and flops while idle 4.455 mW)
    Idle over full load, whole  17.87%   (clock tree and flops while idle 4.739 mW)
    FAIL  idle standard-cell power is 17.87% of full load, limit 15.0%

The design misses the specification's limit of 15%. Against the turbo window
the ratio would be 10.8%, but the check keeps the lower load window. To pass,
idle power must fall by 1.39 mW, to 7.25 mW.

The idle report of each level lists every cell by its power. Summed by
name, and with the tiles taken from their groups, the idle power of
8.637 mW splits as follows:

=================================================== =========
Contributor while idle                              mW
=================================================== =========
Leakage of the four tiles                           3.656
The top's 3,330 registers, clocked every cycle      2.886
The top's own tree (99 buffers under ``htree_own``) 1.526
The tiles' ungated clock cells and registers        0.284
The H-tree to the taps (13 cells)                   0.081
The top's port buffers                              0.064
The rest of the top                                 0.140
=================================================== =========

The tiles stop as intended: each tile draws about 0.99 mW while idle, of
which 0.91 mW is leakage, and only the tree from the tap to the root gate and
the registers on the tap clock (reset, ``ctl_idle``, the reset stretch and
the tile index) still toggle. The top's own logic has no clock gate, so its
registers and its own tree burn 4.41 mW, about half of the idle power. A gate
on the top's own tree for the registers that do not take part in waking up
would remove much of that, but it is a change of the RTL and was not made or
measured here. Note that the tiles leak more while idle (3.66 mW) than while
decoding (2.48 mW), because the Liberty leakage depends on the state that
each cell stops in.

Before and after routing
------------------------

The check ran first on the placed netlists of runs ``tile-3`` and
``array-3`` with ``POWER_PARASITICS=placement``, with ideal clocks and no
clock trees, and passed. On the routed layouts it fails:

=================== ================= ============= ==============
Whole design, mW    Placed (estimate) ``route-1``   ``247413f``
=================== ================= ============= ==============
viterbi             40.456            46.883        48.342
turbo               67.689            78.522        79.986
idle                5.554             8.100         8.637
Idle over full load 13.73% (PASS)     17.28% (FAIL) 17.87% (FAIL)
=================== ================= ============= ==============

Most of the step from the placed estimate is the clock trees. The top's own
tree alone draws 1.45 mW (``route-1``) and 1.53 mW (``247413f``) while idle,
which the placed estimate could not see. The rebuilt layout adds 0.45 mW of
tile leakage while idle.

Failing inputs
--------------

An idle window taken while the array decodes (``IDLE_WINDOW=17000``) failed
in its simulation, at the first cycle:

::

    POWER idle window from 18887100 ps
    ERROR: tb/fec_idle_power_tb.sv:32: POWER FAIL: idle window left the idle state in its cycle 1 (ctl_idle 0000, ctl_run 1111)
    FAIL  idle window, see build/idle_power/bad/logs/idle.log

A missing SPEF (``POWER_TILE_SPEF`` pointing to no file) failed before the
simulation started:

::

    FAIL  missing build/fec_tile/6_final_missing.spef

Not checked
-----------

The simulation has no delays, so glitches are not counted and switching
power is a lower bound on the load windows. Power was measured at the SS
corner only, and the SRAMs' power is not part of the figures. While the
array idles the testbench keeps driving filler data on ``s_axis_tdata``
with ``s_axis_tvalid`` low, which toggles the top's input buffers (0.06 mW).
