coverage-1: line and branch coverage of the testbench
=====================================================

The sign-off command's coverage check builds the RTL with coverage in the
simulator, runs every entry of the testbench and needs 90% of the lines and
of the branches. The top's configuration (``signoff/fec_array.toml``) counts
the whole RTL. The tile's configuration (``signoff/fec_tile.toml``) counts the
tile's modules in instance ``dut.u_tile1`` of the same bench.

Figures
-------

The first runs, on commit ``af4f3bb``, already passed. The top gave

::

    PASS  coverage     3 of 3 items passed, 102 s
    lines     99.511 % (at least 90), 2237 of 2248 covered
    branches  98.838 % (at least 90), 936 of 947 covered

and the tile

::

    PASS  coverage     3 of 3 items passed, 91 s
    lines     99.531 % (at least 90), 849 of 853 covered
    branches  99.396 % (at least 90), 329 of 331 covered

The top missed eleven branches. New tests reached two of them, eight cannot
be reached from the ports and are excluded, and the last is the unused state
code of the parser, which stays in the count (see below). The figures after
come from the runs of ``--only lock,design,bench,mutants,coverage`` with the
bench and exclusions of commit ``d9ba0cb``, whose RTL is that of ``af4f3bb``.

============= ============================ ============================
Configuration Before                       After
============= ============================ ============================
fec_array     lines 99.51% (2237 of 2248), lines 99.91% (2234 of 2236),
              branches 98.84% (936 of 947) branches 99.89% (934 of 935)
fec_tile      lines 99.53% (849 of 853),   lines 100% (849 of 849),
              branches 99.40% (329 of 331) branches 100% (329 of 329)
============= ============================ ============================

The same runs passed lock, design and bench at both levels. The mutants of
the top are unchanged, 26 of 30 and 18 of 20 in control logic caught. The
eleven runs of the bench took 5.4 s of simulation in all.

Later commits changed ``fec_array``, ``fec_pe``, ``fec_shuffle`` and
``fec_tile``. On the RTL of commit ``e365ee4`` the coverage check alone gave
99.91% of lines (2236 of 2238) and 99.89% of branches (936 of 937) at the
top, and 100% of both (851 lines, 331 branches) in the tile, with every
exclusion matching as before. The mutants were not run again on that RTL.

Tests added
-----------

Both tests extend existing runs, so the bench keeps its eleven entries.

=========== =================================================================
Run         Added traffic
=========== =================================================================
``turbo``   A K 640 pair and a K 576 block A alone, max-log-MAP with two
            iterations. Their sub-blocks of 80 and 72 steps end in a window
            of 16 and of 8 steps, whose length the turbo controller takes from
            the low bits of K / 64 (``fec_turbo_ctrl``, line 308).
``stalls``  A K 256 pair from a source that offers a beat in one cycle of
            five. The loader then joins positions from the last two bytes of
            one beat and the first byte of the next (``fec_turbo_load``,
            line 66).
=========== =================================================================

Every turbo pair of the bench, these included, is checked bit for bit against
the reference model.

Exclusions
----------

The ``[[coverage.exclude]]`` entries stand at the end of each configuration
with their reasons. An entry names a module and part of the source line, so
it leaves out every branch of that line. Where the line's other arm was
reached (lines 234, 243, 304 and 407), that arm leaves the count as well.

=================== =================================== =========================================
Module              Line                                Why no input reaches it
=================== =================================== =========================================
``fec_extrinsic``   244 and 246, APP wrapped in P bits  The bound of the specification's section
                                                        Normalization bound in turbo mode keeps
                                                        every APP below 2^(P-1) (302 against 512
                                                        at P = 10).
``fec_parser``      407, error beat refused             The error state is entered only when the
                                                        array and the output queue are drained,
                                                        and nothing else pushes a beat while the
                                                        parser waits there.
``fec_turbo_ctrl``  234, malformed flag while pending   The pair's start clears the flag, and only
                                                        its body can raise it again, which the
                                                        loader takes after the pair has left the
                                                        pending place.
``fec_turbo_ctrl``  243, load of a pair that is not     A pending pair is always the newest one.
                    the newest
``fec_turbo_ctrl``  304, zero iterations                A configuration with zero iterations is
                                                        rejected, and the reset value is one.
``fec_turbo_load``  100, second collect for one         After the loader has collected the end of
                    position                            a beat, the parser offers no byte or at
                                                        least eight.
=================== =================================== =========================================

The tile's configuration holds only the ``fec_extrinsic`` entry, because an
entry that matches nothing fails the check.

The ``default`` arm of the parser's state register (line 427) cannot be
reached either, since seven states use a three-bit code. It is not excluded,
because its text (``default: begin``) would also match three other
``case`` defaults of the parser that the check counts as reached.

The failing run
---------------

No run fell below the 90% bars. The check failed once, in the first run with
exclusions. Three entries held the branch kind as well as the source (for
example ``fec_parser\telse\tif (err_ack) begin``), but an entry matches the
source text only:

::

    FAIL  coverage     8 of 11 items passed, 88 s
            fail exclude/fec_parser/fec_parser_else_if_(err_ack)_begin: this exclusion matches 0 points
            fail exclude/fec_parser/fec_parser_case_default:_begin: this exclusion matches 0 points
            fail exclude/fec_turbo_ctrl/fec_turbo_ctrl_else_if_(newest_==_AT_PENDING): this exclusion matches 0 points
    SIGNOFF FAIL fec_array (not signed off): 0 passed; failed: coverage; ...

Two of those entries then got the plain source text, and the parser's
``default`` entry was dropped for the reason above.

Time
----

Alone, with two jobs, the coverage check took 88 s to 102 s at the top and
91 s in the tile. In the runs with bench and mutants it took 306 s and
254 s, beside the bench on the same two cores. It added no wall time to the
top's run, because the mutants take longer than bench and coverage together:

==================================================== ========== =========
Run of the top, two jobs                             Mutants    Wall time
==================================================== ========== =========
``design,bench,mutants``, commit ``af4f3bb``         1493 s     1494 s
``lock,design,bench,mutants,coverage``, ``d9ba0cb``  1493 s     1494 s
==================================================== ========== =========

Commands
--------

Every run was pinned to two cores:

::

    taskset -c 2-3 signoff run signoff/fec_array.toml --only coverage -j 2 --out build/coverage/array
    taskset -c 2-3 signoff run signoff/fec_tile.toml --only coverage -j 2 --out build/coverage/tile
    BENCH_BUILD=build/coverage/bench taskset -c 2-3 scripts/run_bench.sh turbo stalls
    taskset -c 2-3 signoff run signoff/fec_array.toml --only lock,design,bench,mutants,coverage -j 2 --out build/coverage/full_array
    taskset -c 2-3 signoff run signoff/fec_tile.toml --only lock,design,bench,mutants,coverage -j 2 --out build/coverage/full_tile

The runs of commit ``af4f3bb`` were made from a clean export (``git archive``)
in ``build/coverage/base``, with ``--only mutants`` for the tile and
``--only design,bench,mutants`` for the top.

Open items
----------

The tile's configuration fails its mutants check, with 23 of 30 caught
against a bar of 26 (19 of 20 in control logic, which passes). A run of
``--only mutants`` on a clean export of commit ``af4f3bb`` gave the same
23 of 30 with the same seven survivors, so the new tests did not cause it.
CI runs the mutants of the top only. The seven survivors are listed in the
report of that run and need better tests or a reason each.

The exclusions rest on reading the RTL and on the specification's bound,
not on a run that tried to reach them.
