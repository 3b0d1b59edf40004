mutants-4: survivors of the top's mutant draw
=============================================

The sign-off command's mutants check on ``signoff/fec_array.toml`` draws 30
mutants over the whole array and 20 more in control logic, and the array's
testbench ``tb/fec_array_tb.sv`` caught 26 of 30 and 18 of 20 of them (run
``mutants-2``). The bars were met, so the six survivors had not been
analysed. Each of them is judged here against the ports of ``fec_array``:
the output beats, the handshakes, readback and the idle behaviour that the
specification states.

Two of them change when the array may stop its clocks, which shows at the
ports as a shorter latency after an idle stretch, and the ``modes`` run now
catches both. The other four change no port under any legal input.

Results
-------

The bench and the draw were run on the RTL of the working tree with

::

    signoff run signoff/fec_array.toml --only bench -j 4
    signoff run signoff/fec_array.toml --only mutants -j 4

which gave

::

    PASS  bench        14 of 14 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 692 s

and in the mutants report

::

    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    25,all,caught,test=modes,"rtl/fec_idle_ctrl.sv:30: bit 1 of 'quiet_count + 5'd1' stuck at 0 ..."
    104,control,caught,test=modes,"rtl/fec_parser.sv:461: 'state != ST_HEADER' inverted ..."

========================== ==================== ====================
Check                      Before (mutants-2)   After
========================== ==================== ====================
Mutants, all               26 of 30             27 of 30 (bar 26)
Mutants, control           18 of 20             19 of 20 (bar 14)
Bench check                81 s                 68 s
Simulation of the runs     6.74 s               6.37 s
``modes`` run              10802 cycles         10986 cycles
========================== ==================== ====================

The bench figures before come from the same bench command on the committed
testbench, run just before the change. The times move with the load of the
machine (a repeat of the bench check afterwards took 79 s), and the new
check adds 184 cycles to ``modes``.

Caught: the array that never idles
----------------------------------

Mutant 25 holds bit 1 of the idle counter's increment at 0, so the counter
never passes 1 and ``ctl_idle`` never rises. Mutant 104 inverts the
parser's header term of ``pending``, so the parser reports work whenever it
waits for a header, and the array again never idles. By the specification's
section Clocking and reset, the top raises ``ctl_idle`` after 16 cycles
without work and lowers it at least four cycles before the next command. A
packet that arrives after a quiet stretch therefore waits for the wake-up,
and the mutants remove that wait.

The existing check of ``modes`` compares two Viterbi pairs, whose first
output waits for about 600 cycles of symbols, so the wake-up moved it by one
cycle only. The run now also sends a readback of two columns four cycles
after the traffic has drained and another after 100 quiet cycles, and
checks that the second leaves at least two cycles later than the first. The
first read of stream 0 waits for an even run cycle, which moves a readback's
latency by one cycle. Over twelve readbacks of both streams after different
pauses, the RTL gave 13 or 14 cycles from the header to the first beat
without idling and 16 after idling, and mutant 25 gave 13 or 14 in both
cases. On the real RTL the run prints

::

    [8396] first readback beat 13 cycles after the header, 16 after an idle stretch

and on either mutant it fails with

::

    [8393] MISMATCH modes: readback after an idle stretch took 14 cycles, at least 15 expected after the wake-up

The check uses only the ports, so it runs unchanged on the netlists.

Survivors that the ports cannot show
------------------------------------

======= ==================================================================
Mutant  Reason
======= ==================================================================
4       Inverts one bit of a zero branch input of the radix-2 tail step
        in ``u_tile1``. Only tile 3 keeps the beta vector of the tail
        steps: a window with ``tx_init`` 2 starts every other tile and slot
        from its edge latch or from zero (Turbo commands, start values). A
        tail command saves nothing and writes no extrinsic value, so the
        changed vector of tile 1 is dropped unused.
8       Forces bit 4 of the quarter d(s) >>> 2 in the compare
        ``quarter > 31`` of tile 3's alpha edge. For a signed quarter that
        compare depends only on the sign and bits 5 and up, so the stored
        value cannot change. A SAT proof of the packing function, original
        against mutant, over all 80 input bits found no difference, and the
        same proof with bit 5 forced instead fails, as it should.
27      Lets the valid bits of ``u_tile0``'s backward pipeline shift in
        stalled cycles. In turbo mode the top stalls the array only for a
        full output queue, the wake-up and reset. The queue fills only
        during the readout of decisions, which starts 16 cycles after the
        last backward command, and the next pair's decoding starts only
        after that readout (Turbo sequencing). A reset stalls the tile a
        cycle or two before it reaches it, while the top is already in
        reset, and no bank is written in a stalled cycle, so the shifted
        bits are cleared unused.
94      Keeps the root clock gate of ``u_tile1`` open while idle. Only
        the registers that ``ctl_run`` does not hold can then change, such
        as the copy of the configuration, and the tile takes the same
        values in its first cycle after waking, ahead of the four wake-up
        cycles that precede the next command. It costs clock power only.
======= ==================================================================

These four were checked by simulation on the sign-off command's own
mutated netlist, with a copy of the testbench, not committed, that folds
every cycle of the top's outputs into one signature. In the eleven runs and
three more seeds of ``stalls``, each mutant gave the same signature as the
unmutated netlist, and that signature equals the RTL's. A further copy of
the RTL with mutants 27 and 94 applied to all four tiles also kept every
tile's link outputs, ``tb_data`` and ``tile_busy`` unchanged in every cycle
of the eleven runs and of nine seeds of ``stalls``. In the same runs, tile
0's registered ``ctl_run`` was low with a backward command in flight in two
cycles only, both in the ``reset`` run, between the top's reset and the
tile's.

Not checked
-----------

The gate-level runs (``--only gatesim``) were not run for this change on
its own; the release run ``release-1`` later ran them with this testbench,
22 of 22 passing on both netlists. The
margin of two cycles in the new check rests on the latencies measured above,
because the specification does not give the parser's own latency. The
tile's own draw and testbench were not considered.
