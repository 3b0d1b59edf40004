leakage-1: why the idle window leaks more than full load
=========================================================

``make idle-power`` on release 1.2 reports 2.315 mW of standard-cell
leakage at SS in the idle window and 1.643 mW in the Viterbi window (tiles
2.212 against 1.573, top 0.104 against 0.070), and release 1.1 reports
3.857 against 2.648 mW. This run took the measurement of 1.2 in
``build/fec_array-eco2/idle_power`` apart cell by cell, with the SAIF files,
cell tables and instance reports it left, and with the kit's SS Liberty
files that its power sessions read. Nothing in ``build/`` was rerun.

Cause
-----

The kit gives each cell's leakage by state, and each state names every pin
of the cell, its outputs included. A buffer has two states, ``(A * Y)`` and
``(!A * !Y)``, an inverter ``(A * !Y)`` and ``(!A * Y)``, and a full adder
eight states over ``A``, ``B``, ``CI``, ``CON`` and ``SN``. The power tool
weights each state with the product of its pins' static probabilities, as
if the pins were independent, and ignores the table's state average when
states are given. While a net toggles, the probabilities of a cell's real
states no longer add up to one: a buffer whose input and output sit at 0.5
gets 0.25 + 0.25 of its table, and a full adder with all five pins at 0.5
gets 8/32. In a static window each cell is in exactly one state with
probability one, so its whole leakage is counted. For example, a tile clock
buffer ``BUFx12f_ASAP7_75t_SL`` at a duty of 0.499 in the Viterbi window is
reported at 246,416 pW, where its table gives 427,660 pW high, 557,501 pW
low and 492,580 pW on average. Gated and held low in the idle window, the
same buffer is reported at 557,501 pW.

``scripts/leakage_states.py`` computes the tool's figure of every cell from
the Liberty tables and the SAIF duties, and gives the instance reports of
both windows to within 0.1% (20 of the tile's 47,137 cells differ by more
in the Viterbi window, none in the idle window or in the top). It then
computes a consistent figure, in which each output follows its inputs and
only the inputs and the registers' ``QN`` are taken as independent. With
consistent outputs, the Viterbi window leaks 2.266 mW and the turbo window
2.224 mW, against 2.315 mW idle. About 93% of the difference between idle
and full load is therefore the tool's treatment of toggling nets, and the
full-load leakage in ``idle_power.rpt`` is understated by about 0.62 mW.
Registers are the exception: their states name only inputs and ``QN``, so
their figure is right in both windows.

What remains, 0.050 mW for the whole design (0.011 mW a tile, nothing at the
top), is real and comes from the gated clocks. A gated tile holds the
``CLK`` of its gated registers and every buffer below its clock gates low. The flops
leak more with the clock low (``SDFHx2_ASAP7_75t_SL``: 161,448 to
238,846 pW with ``CLK`` low, 138,505 to 206,945 pW with it high), and the
low input is the buffers' higher state. A tile's clock tree gains
0.003 mW and its registers 0.005 mW. By the instance reports, the 120
registers of ``u_shuffle``, which are clocked during Viterbi decoding and
gated while idle, gain 0.0074 mW, the other clocked registers 0.0005 mW,
and those gated in both windows (``u_border``, ``u_extrinsic`` and others)
lose 0.0028 mW with their other held data.

The held data matter little. The cells of a large family are spread over
its states while idle, with input probabilities close to those of the
Viterbi window. The tile's 2,110 full adders sit in all eight states (204
to 370 cells each), with their pins at 1 in 48% to 53% of the cells. The
buffers' inputs are at 1 in 38% of them (mean duty 0.41 in the Viterbi
window), and the inverters' in 63% (0.54). Against the state average of
each cell, the held state of the bench leaks 5.8% more in a tile (0.551
against 0.521 mW), of which 0.015 mW is the clock tree held low.

Figures
-------

Standard-cell leakage at SS, 0.63 V, 100 C, in mW. *Tool* is the report of
``make idle-power``, which the model repeats. *Consistent* has each output
follow its inputs. The state average is the kit's own leakage of each cell
without a state, and doesn't depend on the window.

============ ======= ========= ============ ========= ============ ============= =========
Level        Idle    Viterbi   Viterbi,     Turbo     Turbo,       Idle after a  State
             (tool)  (tool)    consistent   (tool)    consistent   Viterbi pair  average
============ ======= ========= ============ ========= ============ ============= =========
Four tiles   2.212   1.573     2.162        1.437     2.120        2.193         2.085
Top          0.104   0.070     0.104        0.074     0.104        0.103         0.104
Whole        2.315   1.643     2.266        1.512     2.224        2.297         2.189
Whole, 1.1   3.857   2.648     3.801        2.551     not run      not run       not run
============ ======= ========= ============ ========= ============ ============= =========

One tile (``u_tile0``) and the top, by class, by the combinational families
that gain most, and by the tile's units where the gain exceeds 0.005 mW
(units as in ``leakage_split.rpt``):

======================= ======= ========= ============ =========
Part                    Idle    Viterbi   Viterbi,     State
                                (tool)    consistent   average
======================= ======= ========= ============ =========
Tile, all               0.5513  0.3931    0.5401       0.5213
Registers (7,364)       0.0897  0.0847    0.0847       0.0871
Clock tree (480)        0.1117  0.0922    0.1083       0.0966
Combinational (37,813)  0.3464  0.2129    0.3435       0.3341
FA (2,110)              0.0572  0.0266    0.0579       0.0578
BUF, not clock (1,792)  0.0629  0.0326    0.0584       0.0582
INV (11,726)            0.0304  0.0242    0.0314       0.0304
XOR2, XNOR2 (1,562)     0.0278  0.0164    0.0283       0.0283
Hold (1,400)            0.0035  0.0033    0.0036       0.0036
u_pe                    0.2136  0.1216    0.2125       0.2076
ports                   0.0462  0.0242    0.0440       0.0429
u_bmu                   0.0236  0.0156    0.0241       0.0230
u_shuffle               0.0243  0.0169    0.0169       0.0204
u_banks                 0.0236  0.0175    0.0231       0.0225
Top, all                0.1037  0.0698    0.1038       0.1041
Top clock tree (138)    0.0559  0.0283    0.0566       0.0566
Top registers (3,330)   0.0133  0.0119    0.0119       0.0133
Top combinational       0.0337  0.0289    0.0341       0.0331
======================= ======= ========= ============ =========

The processing elements' adders and the cells that drive only the tile's
outputs (the ``ports`` row) carry most of a tile's gain, because their nets
toggle during decoding. In the top, nearly all of it is the 97 ``BUFx12f`` of the clock
tree (0.0510 against 0.0239 mW), which the top's clock gate holds low.

The idle state
--------------

The workload decodes five Viterbi pairs and then two turbo pairs (K 2048,
log-MAP, four iterations), waits until the last output has left (cycle
33,213), and waits 400 cycles more. The idle window starts at cycle 33,300
and runs to the end of the run at cycle 33,614, and every tile reports
``ctl_idle`` in all 314 of its cycles. The only reset is at power-on (cycle
26). The window therefore holds the design after decoding, not after reset:
the registers keep the last turbo pair's data, the tiles' clock gates are
closed with the clock of every tile register low (but the tile's two own
flops), and most of the top's registers are gated too. Every net of a tile
and 97.2% of the top's nets are static. The rest belong to the part of the
top that keeps its clock (run ``power-2``).

A TDD frame's idle time leaves the array in the same kind of state.
``ctl_idle`` rises 16 cycles after the last work (``fec_idle_ctrl``) and the
tiles' clocks stop. No gated register can change then, so the registers
hold the last block's values with their clocks low. Only the held values
differ with the last block. To measure that, the simulator ran the testbench's reset test on
the same 1.2 netlists, with the cell models and options of ``make
idle-power``, and wrote the activity of cycles 14,980 to 15,190 (210
cycles, every tile idle in all of them). That stretch follows a Viterbi
pair of 100 and 100 steps and ends before the test's next reset. This held
state leaks 2.297 mW, 0.8% below the bench's 2.315 mW after turbo. A state
reached by reset or power-up was not measured (below), and the state
average of 2.189 mW is only what a random held state would leak.

What it means
-------------

The idle figures and the 60% target of run ``eco-2``, which compare two
static windows, are sound. The full-load leakage of ``idle_power.rpt`` is
too low. With the consistent Viterbi leakage, full load would be
45.699 - 1.643 + 2.266 = 46.322 mW and idle over full load 7.97% instead of
8.08%, so the verdict doesn't change. Compare leakage between windows only
when both are static, or use the consistent figures of
``leakage_states.rpt``.

The script
----------

``scripts/leakage_states.py`` reads a finished measurement and needs no
layout session. It takes the Liberty files named in the tile's power log,
and the unit split of ``scripts/leakage_split.py``. You run it as

::

    python3 scripts/leakage_states.py --power build/fec_array-eco2/idle_power \
      --out DIR/leakage_states.rpt [--load turbo] [--state NAME=SAIF]

``--state`` adds another static window of the same netlists, with the
``fec_array`` scope below the bench's top, which the model measures alone.
It exits 1 if the model misses the instance report of the first tile or the
top by more than 0.1% in either window, or in more than 0.1% of the cells.

Commands
--------

Each ran on cores 8 to 11 (``taskset -c 8-11``), in a scratch folder outside
``build/``:

::

    python3 scripts/leakage_states.py --power build/fec_array-eco2/idle_power \
      --state after_viterbi=SCRATCH/after_viterbi.saif --out SCRATCH/leakage_states.rpt
    python3 scripts/leakage_states.py --power build/fec_array-eco2/idle_power --load turbo \
      --out SCRATCH/leakage_states-turbo.rpt
    python3 scripts/leakage_states.py --power build/fec_array-eco1/idle_power \
      --out SCRATCH/leakage_states-1.1.rpt

Each took under a minute. The first ended with

::

    u_tile0  idle           nets static 100.0%  tool 0.5513  consistent 0.5529  report 0.5513  cells off the report 0
    u_tile0  viterbi        nets static  61.9%  tool 0.3931  consistent 0.5401  report 0.3930  cells off the report 20
    dut      idle           nets static  97.2%  tool 0.1037  consistent 0.1110  report 0.1037  cells off the report 0
    dut      viterbi        nets static  52.3%  tool 0.0698  consistent 0.1038  report 0.0698  cells off the report 0
    PASS  leakage states: the model gives the power tool's leakage of every cell in both windows

The check was seen to fail once, on a copy of the measurement whose idle
SAIF was the turbo window's:

::

    FAIL  fec_tile idle: the model gives 0.3592 mW, the report 0.5513 mW, 40117 cells differ by more than 0.1%
    FAIL  fec_array idle: the model gives 0.0743 mW, the report 0.1037 mW, 8360 cells differ by more than 0.1%

The simulation of the reset test ran twice, 37 s each: once to find the
idle stretch (``[14902] pair ahead of the idle stretch complete``,
``[15202] asserting rst_n for 4 cycles: idle with the clock gates
closed``), and once with a small wrapper around the testbench that ended
the run at cycle 15,190 and counted the idle cycles
(``STATE window from 16642880 to 16876190 ps: 210 cycles, every tile idle
in 210``). The wrapper and that SAIF are not kept in the project.

Not checked
-----------

- The consistent figure still takes the inputs of a cell as independent,
  because a SAIF file holds no joint probabilities. It is an estimate, and
  so is the 93% share.
- The 20 tile cells that differ from the report by more than 0.1% in the
  Viterbi window were not examined. Their sum agrees to 0.0001 mW.
- No idle state after a reset or at power-up was measured. No test of the
  testbench idles right after a reset, and the simulation starts the
  registers at random values.
- Only one held state besides the bench's was measured, after a short
  Viterbi pair in the reset test, whose earlier resets during turbo
  decoding no TDD frame has. Idle stretches longer than the bench's were
  not simulated.
- ``ICGx1_ASAP7_75t_R`` has input states that no leakage group names, and
  the model takes its state average there. The seven clock gates of a tile
  leak under 0.0001 mW.
- Only the SS corner was analysed, and release 1.1's turbo window and held
  states were not.
- On the 1.3 layout the model misses the instance reports by more than
  0.1% on 112 tile cells and 50 top cells, among them the spare clock gates
  with their tied inputs, so ``scripts/leakage_states.py`` fails there
  (0.5522 against 0.5523 mW for a tile while idle). Its figures stand for
  1.2 and 1.1 only.
