mutants-3: the tile's own testbench
===================================

Until this run the tile was tested only through the array's bench, so a
mutant of ``fec_tile`` counted as caught only if it changed a port of the
array. Six of the 30 mutants of the tile's draw could not (run
``mutants-2``), and the tile's mutants check stayed at 24 of 30 against a
bar of 26.

The specification's section Tile interface now gives the partition's whole
port protocol: every port group, the legal command sequences and the
collisions that the tile leaves to its user, the range of the link inputs,
read-back timing and the exact cycles of ``tile_busy``. Short simulations
checked its latencies, reset, the initialization step and the busy windows,
and six statements were corrected where they disagreed. The testbench
``tb/fec_tile_tb.sv`` was then written from that section alone, with
expected values from the reference model and its tile-level view in
``tb/fec_tile_model_pkg.sv``. It drives the link inputs as the three other
tiles would and checks the link outputs, ``tb_data`` and ``tile_busy`` in
every cycle. It is the tile's design bench in ``designs/fec_tile.json``.

Runs
----

====================== ==== ==============================================================
Run                    Tile What it checks
====================== ==== ==============================================================
``workload``           1    Two Viterbi pairs of about 1000 steps at full rate with
                            read-back, then a K = 1024 log-MAP turbo pair of four
                            iterations, loaded, decoded and read back (9063 cycles)
``viterbi``            0    Update kinds 0, 1 and 2, both streams, odd and even lengths,
                            back-to-back codewords, rates and random polynomials, column
                            wrap, survivor read-back
``links``              2    Link input metrics across the spread that the model covers,
                            and random values, also in initialization steps
``label``              3    Forced label with raw symbols and random link metrics
``stalls``             1    Stalls of up to 40%, commands dropped while stalled, random
                            values in unused fields, Viterbi and turbo
``turbo``              2    K = 256 and K = 512 pairs, max-log-MAP
``logmap``             3    K = 320 block A alone with stored borders, and a K = 256 pair
``fields``             0    ``tx_init`` 3, random permutations, reads during an absent
                            block's period
``reset``              3    Reset in mid-Viterbi and mid-turbo, a command in the first and
                            second cycle after reset, decoding again from the kept banks
``idle``               0    ``ctl_idle`` in every mode with all outputs held, reset while
                            the clock is stopped
``borders``            2    Random beta edges from the next tile, saves on any step
``lone``               1    Lone cycle-A and cycle-B backward commands and lone tail
                            commands, each busy window seen alone, with stalls
====================== ==== ==============================================================

All twelve runs take 0.74 s of simulation together.

Results
-------

The tile's function checks ran with
``signoff run signoff/fec_tile.toml --only design,bench,mutants,coverage -j 4``
and ``--only gatesim``:

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     5 of 5 items passed
    figures: lines_percent=100.0 branches_percent=100.0 mutants_percent=90.0 control_mutants_percent=95.0

========================== ================== ================== ==================
Check                      Array's bench      Tile bench, 11     Tile bench, 12
                           (mutants-2)        runs               runs
========================== ================== ================== ==================
Mutants, all               24 of 30           25 of 30           27 of 30 (bar 26)
Mutants, control           19 of 20           19 of 20           19 of 20 (bar 14)
Lines, branches            100%, 100%         100%, 100%         100%, 100%
Gate-level runs            not in this record 22 of 22           24 of 24
========================== ================== ================== ==================

The ``label`` run now catches mutant 19 (the forced pick of PE 0 in an
initialization step), which random link inputs expose. The ``lone`` run
catches mutants 16 and 20, which drop or shift one stage of the turbo
sequencer's busy term. Only a backward command without its partner shows
them, and the specification now allows one outside a window.

Three mutants survive. Mutant 0 adds a read of bank 2 only in cycles in
which that bank is idle, and every user takes the bank's data before another
access, so it costs SRAM power only. Mutant 13 keeps the turbo clock gate
open, which costs clock power only. Mutant 28 moves the saturation compare
of a stored beta value to a quarter of exactly -32, which needs a spread of
beta that one radix-4 step from legal values does not reach (a directed
search over 20,000 random edge values found none). The control survivor
108 was not analysed, because the control bar is met.

Power of the workload
---------------------

The sign-off command takes the tile's power, and the tile's IR drop, from
the activity of its design bench's workload run, and the top counts each
tile with that power. In the whole run ``signoff-2`` the tile's own
``workload`` run drew 32.15 mW at TT, with every pin annotated. In run
``signoff-1`` the tile's figure came from ``u_tile1`` in the array's
workload, 33.11 mW, so the tile's own workload keeps its elements and SRAMs
about as busy as the array's does (2.9% less). The tile's static drop, 0.19%
on VDD and 0.21% on VSS, now rests on the tile's own workload, and the top's
drop on four tiles of 32.15 mW each.

Not checked in this run: link fields outside the cycles in which the
specification defines them, and widths other than P = 10.
