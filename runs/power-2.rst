power-2: idle power with the top's clock gate
=============================================

Run ``power-1`` found idle standard-cell power at 17.87% of full load, and
about half of it in the top's 3,330 registers and their tree, which ran on
every cycle. The top now gates the clock of its scheduler, traceback and
turbo controller (2,730 registers) while the array idles (run ``route-2``).
``make idle-power`` was run again on the routed layout of ``route-2``, in its
final form with the wider M8 and M9 mesh of run ``signoff-1``:

::

    make idle-power CORES=4,5,6 THREADS=3

It took 6 min 58 s. Power at SS in mW, standard cells only, with leakage:

======== ======== ========= ========= ======= ======
Level    Window   Internal  Switching Leakage Total
======== ======== ========= ========= ======= ======
tiles    Viterbi  21.859    17.977    2.484   42.320
tiles    idle     0.223     0.062     3.656   3.941
top      Viterbi  4.097     2.067     0.112   6.276
top      idle     0.861     0.315     0.150   1.326
whole    Viterbi  25.955    20.044    2.596   48.596
whole    idle     1.084     0.377     3.806   5.267
======== ======== ========= ========= ======= ======

============================ ========= =========
Idle over full load          power-1   power-2
============================ ========= =========
tiles                        9.31%     9.31%
top                          77.98%    21.13%
whole                        17.87%    10.84%
============================ ========= =========

::

    PASS  idle standard-cell power is 10.84% of full load, limit 15.0%

The top's idle power fell from 4.70 mW to 1.33 mW. What remains idle is
mostly the tiles' leakage (3.66 mW at SS), and the free clock of the
parser, output and control registers at the top (1.00 mW with their tree).

Not checked: glitch power (the simulation has no delays), corners other
than SS, and the SRAMs' power, which the check leaves out.
