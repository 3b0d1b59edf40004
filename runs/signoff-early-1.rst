signoff-early-1: early sign-off checks and the CI run
=====================================================

The CI entry point (``.ci/run``) ran on a clean clone of commit ``5b893f3``
with an empty home folder, in 14 minutes 39 seconds. Every check passed but
the mutants, which caught 23 of 30 mutants over all modules against a bar of
26 (the control draw passed). The survivors then got better tests: two new
runs (``codes`` and ``readback``) and an exact check of when the ports open
after reset. On clean clones of commits ``5365331`` and ``87e2c7d`` (the
latter with the reset bypass of ``array-3``) the whole CI run passed in
13 minutes 59 seconds and 13 minutes 27 seconds (``9 passed, 0 failed``),
with the same mutant results:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        14 of 14 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 464 s
    figures: bench_viterbi_bits_per_cycle=1.93 bench_turbo_app_per_cycle=7.68 ...
    SIGNOFF PARTIAL fec_array (not signed off): 4 passed; ...

The mutants caught 26 of 30 over all modules and 18 of 20 in control logic.
Of the four that survive the first draw, one is logically equivalent (a
forced bit of a saturation compare that cannot change its result), one sits
in tail logic whose result the tile overwrites, one acts only when a tile
stalls with its backward pipeline full, which the turbo schedule never does,
and one only delays idle gating, which the specification does not time at
the ports. The two control survivors also change only idle gating and power.

The early sign-off run of the tile read its placed DEF, with ideal clocks
and no parasitics:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 11 s
    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  sdc          20 of 20 items passed, 181 s
    figures: timed_endpoints=29904 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL fec_tile (not signed off): 5 passed; ...

The top's early run read its synthesized netlist, with the tiles as the
placed tile's views:

::

    N/A   placement    a netlist has no taps to judge
    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 49 s
    PASS  constrained  19 of 19 items passed, 49 s
    PASS  sdc          20 of 20 items passed, 50 s
    figures: timed_endpoints=9431 exceptions=4 excepted_endpoints=3110 max_delays_ns=1.111
    SIGNOFF PARTIAL fec_array (not signed off): 4 passed; ...

The 3110 excepted endpoints of the top are the paths from ``rst_n``, which
has a one-period maximum delay because it is asynchronous. They reach that
many registers because synthesis merged the test-mode bypass multiplexers of
the reset with later gates, so the case analysis on ``test_mode`` does not
cut them in the timer. A trial that kept the synchronizer's wrapper whole in
synthesis did not help: the multiplexer was built as an OA222 gate with a
consensus term, through which ``rst_n`` still reaches the output when
``test_mode`` is 0. The bypass needs cells of its own, instantiated in the
wrapper and kept, before the crossing check of a whole sign-off run can
pass. The trial was not kept; run ``array-3`` then built the bypass from
instantiated cells, which brought the count down to 14.

A gate-level run of the testbench (``signoff run --only gatesim``) on the
top's synthesized netlist of run ``array-2``, with the tiles as their RTL,
passed all 11 runs from three random start states and from all ones. Its
twelfth item, the same on the final netlist, failed because no routed
netlist exists yet.

Not run: every check that needs a routed layout, and the whole sign-off.
