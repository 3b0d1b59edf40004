le-scale-1: checks of the extrinsic scaling of 11/16
====================================================

Release 1.1 scales the extrinsic value of max-log-MAP mode by 11/16, so
that Le = sat_E((11 (APP - Ls)) >>> 4), where 1.0 took
sat_E((3 (APP - Ls)) >>> 2). Log-MAP mode is unchanged. At P = 10, E is 5
and sat_E limits to plus and minus 15. The change is the patch
``eco/extrinsic-scale.patch``, which ``make eco-sources`` applies to a copy
of the 1.0 sources in ``build/eco1``. This run brings the reference model
and both benches to the new rule and records what they check. Every figure
below comes from the patched sources unless it says otherwise, and names
the output folder of its run under ``build/``.

Model
-----

``trb_extrinsic`` in ``tb/fec_model_pkg.sv`` takes the new rule. It still
receives the APP as a signed P-bit number, so an APP that wrapped lies far
from Ls and Le saturates on the side opposite to the sign of the unwrapped
APP, which is the rule of the extrinsic unit. The package also classifies a
max-log-MAP value by x = APP - Ls against the rule of 1.0:

====================== ======================================================
Class                  Values
====================== ======================================================
``differing_*``        x > 0 or x < 0, where the two rules give different Le
``odd_*``              x odd and positive or negative, with Le inside the
                       limits, so that the rounding toward minus infinity shows
``at_plus_limit``      Le = 15 (x of 22 or more)
``plus_inside``        x of 20 or 21, where only the rule of 1.0 gives 15
``at_minus_limit``     Le = -15 (x of -21 or less)
``minus_inside``       x of -19 or -20, where only the rule of 1.0 gives -15
====================== ======================================================

The hand-worked values of the model self-check were changed to 11/16 and
extended to both limits and to a wrapped APP. ``scripts/run_model_check.sh``
gave ``223 checks, 0 failed`` and MODEL PASS.

What the benches check
----------------------

The tile's bench already compared the Le and decision fields that the tile
drives on all three links, 10 and 11 cycles after each backward command,
bit for bit against the model in both modes, and it reads the extrinsic
words back from banks 2 and 3. It now counts the classes of the max-log-MAP
values that it compares on the links. The ``turbo`` run gained a K 256 pair
of strong symbols (amplitude 80, deviation 48), and the max-log-MAP pair of
the ``stalls`` run uses the same symbols, because the weaker pairs never
brought Le to its limits. The bench keeps its twelve runs.

The array's bench saw Le only through the decisions, and through the
readback after a reset in the ``reset`` run, which compares only the values
that every half-iteration able to have written them agrees on. It now reads
back, as survivor columns of stream 1, the extrinsic values and decisions
that the last half-iteration leaves in banks 2 and 3 once a pair has left.
Every field is compared. The ``turbo`` run reads back six max-log-MAP
blocks this way, and the ``stalls`` run both blocks of a K 256 pair of
strong symbols (amplitude 100 at 3 dB) under back-pressure. The bench keeps
its eleven runs.

A run that is meant to reach the classes fails when one is missing. That
check failed once as it should, in ``so_array_try4``, while the stalls pair
was still too weak::

    LE_SCALE checked=512 differing_positive=127 differing_negative=82 odd_positive=125 odd_negative=133 at_plus_limit=0 plus_inside=0 at_minus_limit=2 minus_inside=2
    [19325] MISMATCH stalls: 2 classes of max-log-MAP Le values were never checked
    BENCH FAIL

Counts of the runs in ``so_tile`` and ``so_array``, with the runs that must
reach every class marked:

=================== ======= ===== ===== ===== ===== ==== ====== ===== ======
Run                 Checked Diff+ Diff- Odd+  Odd-  +15  In +15 -15   In -15
=================== ======= ===== ===== ===== ===== ==== ====== ===== ======
tile turbo (must)   1536    217   126   283   349   121  9      134   16
tile stalls (must)  512     90    74    64    60    135  10     154   13
tile fields         256     45    23    65    66    0    0      0     0
tile reset          976     146   68    236   258   0    0      0     0
array turbo (must)  4544    145   14    983   964   322  6      306   3
array stalls (must) 512     90    75    50    40    178  15     156   18
=================== ======= ===== ===== ===== ===== ==== ====== ===== ======

Failure on the RTL of 1.0
-------------------------

With ``rtl/fec_extrinsic.sv`` taken back to the committed 1.0 version, the
bench check failed at both levels (``so_tile_old``, ``so_array_old``)::

    FAIL  bench        11 of 15 items passed, 109 s
      fail run/test=turbo,tile=2: ... expected 00000e087e, got 00002e0c7e (mask ffffcfffff)
    [5073] 1024 mismatches in turbo
    FAIL  bench        10 of 14 items passed, 61 s
    [4624] MISMATCH turbo: readback of block A of the K 320 pair beat 2: expected data 00000400 (mask ffffffff) last 0 user 02, got data 00000420 last 0 user 02
    [12702] MISMATCH stalls: readback of block A with stalls beat 0: expected data 00000531 (mask ffffffff) last 0 user 02, got data 000004f1 last 0 user 02

The tile's ``stalls``, ``turbo``, ``fields`` and ``reset`` runs failed, and
the array's ``turbo``, ``stalls``, ``packets`` and ``modes`` runs. The file
was then restored to the 1.1 version.

Unit bench
----------

``tb/fec_extrinsic_tb.sv`` drives the extrinsic unit at its own ports, where
alpha, beta and the branch inputs have their full width, and compares all
four copies of its traffic with the model's Le and decisions after every run edge,
with random stalls in which the inputs are random. It searches each class
of the table above in turn, and APPs that wrap both ways, in both modes.
``make extrinsic-unit`` runs it through ``scripts/run_extrinsic_unit.sh`` on
the patched copy, and ``EXTRINSIC_RTL`` names another RTL folder. On the
1.1 RTL::

    LE_UNIT max-log-MAP checked=1200 differing_positive=213 differing_negative=185 odd_positive=176 odd_negative=175 at_plus_limit=272 plus_inside=58 at_minus_limit=270 minus_inside=63 wrap_positive=47 wrap_negative=46
    LE_UNIT log-MAP checked=1200 differing_positive=0 differing_negative=0 odd_positive=130 odd_negative=122 at_plus_limit=323 plus_inside=62 at_minus_limit=320 minus_inside=60 wrap_positive=56 wrap_negative=56
    [1586] 1258 checks of the traffic, 0 mismatches
    BENCH PASS

In log-MAP mode ``plus_inside`` and ``minus_inside`` stand for x of 14 and
-14. With the 1.0 file in ``build/rtl_1.0`` the run ended in
``358 mismatches``, BENCH FAIL and EXTRINSIC UNIT FAIL, with a non-zero
exit, and so did ``make extrinsic-unit EXTRINSIC_RTL=rtl`` in the project
(the locked 1.0 RTL). A copy of the 1.1 unit without its two wrap branches
also failed.

APP that wraps
--------------

No input at the ports of the array or of a tile, within the behaviour that
the specification defines, makes the APP wrap in P bits. At the array every
half-iteration starts with ``ta_first``, and start values come from the
floor or from stored values of at most 31, so the bound of the section
Normalization bound in turbo mode holds. At a tile a received edge may hold
-32, which restores to -128 (a spread of 252 rather than 248), and a window
may be a single radix-4 step. A scratch search over a copy of the model's
trellis functions in max-log-MAP mode, which the project does not keep,
took the alpha word and
the beta start restored from any 6-bit values, with up to two radix-4 steps
between them and the step, abs(Ls) up to 15 and abs(Lp) up to 8. The
largest abs(APP) it found was 281, and the log-MAP corrections add only a
few units, where a wrap needs abs(APP - Ls) of at least 497. The coverage
exclusions of the two wrap branches therefore stay, and the unit bench
covers them.

The specification does not say whether a forward command may precede the
first ``ta_first`` after a change of mode. The alpha engine then still
holds the Viterbi metrics of its processing elements, whose spread any
legal link input can set, so the alpha word and the APP are not bounded.
That case is not defined and was not tested.

Results
-------

``signoff run CONFIG --only design,bench,coverage -j 6`` passed at both
levels (``so_tile``, ``so_array``). The workload run gave 1.93 decoded bits
and 7.68 APP values a cycle, as in 1.0.

========================== ===================== =====================
Figure                     fec_tile              fec_array
========================== ===================== =====================
Lines covered              100% (851 of 851)     99.91% (2236 of 2238)
Branches covered           100% (331 of 331)     99.89% (936 of 937)
Bench simulation, all runs 0.95 s in 12 runs     9.0 s in 11 runs
Longest run                ``workload``, 0.41 s  ``workload``, 1.94 s
Mutants, all (1.0)         27 of 30 (27 of 30)   27 of 30 (27 of 30)
Mutants, control (1.0)     19 of 20 (19 of 20)   19 of 20 (19 of 20)
========================== ===================== =====================

The mutants ran in ``so_tile_mut`` and ``so_array_mut``. The survivors are
those of 1.0: mutants 0, 13, 28 and 108 of the tile, and 4, 8, 27 and 94 of
the top.

Mutant 108 of the tile
----------------------

Mutant 108 lets ``stored_second`` of the border store load in cycle-B
slots too (``rtl/fec_border_store.sv``, line 158). The store loads both
slots whenever stage 3 of the backward pipeline holds a cycle A, and in
cycle B it moves ``stored_second`` into ``stored`` for slot 1. A window's
start is always a cycle A followed at once by its cycle B, so slot 1 takes
the value loaded in that cycle A in both versions. The extra load shows
only when a cycle B finds ``stored_second`` after another cycle-B slot, that
is a lone cycle B whose ``second_mode`` is still a border start from a
one-step window. The specification (Turbo commands) leaves the Le of a lone
command undefined when its source is the tile itself, and no later window
sees its beta, so no legal input makes the mutant visible in a defined
output, and no test was added.

Not run
-------

These runs took the benches' function checks alone. The gate-level check,
the lock check and the whole sign-off of both 1.1 configurations ran
afterwards on the ECO layout (run ``eco-1``). The unit bench runs only
through ``make extrinsic-unit``. A forward command ahead of the first
``ta_first`` after a change of mode is left open in the specification and
was not tested.
