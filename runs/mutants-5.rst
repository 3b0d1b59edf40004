mutants-5: the tile's three survivors
=====================================

The tile's mutants check runs the twelve runs of ``tb/fec_tile_tb.sv``
against 30 mutants drawn over all modules of ``fec_tile`` and 20 in its
control logic. Run ``mutants-3`` left mutants 0, 13 and 28 of the first draw
alive. This run takes each of them again from the specification's section
Tile interface, and asks whether any legal input at the tile's ports can
show it at the ports.

None can. Mutants 0 and 13 reach the ports only in link fields that the
specification leaves without meaning, and mutant 28 is reached by legal
input but is hidden before any port. The ``borders`` run now drives the
case that reaches mutant 28, so that the saturation compare is exercised at
its edge. The figures of the check are unchanged.

Survivors
---------

======= ================================================= ==========================
Mutant  Change                                            Verdict
======= ================================================= ==========================
0       ``rtl/fec_tile_banks.sv:188``, the bank select of Survives, not visible in
        a read stuck at 1 in the chip enable of bank 2    any defined output
13      ``rtl/fec_clock_gate.sv:10``, the enable of       Survives, not visible in
        ``u_ctrl.u_turbo_gate`` stuck at 1                any defined output
28      ``rtl/fec_border_store.sv:63``, bit 3 of the      Reached, hidden before the
        difference stuck at 1 in ``quarter < -31`` of     ports
        ``beta_packed``
======= ================================================= ==========================

Mutant 0 makes every read of the top also read bank 2, at the read's
address. A read has the lowest priority at a bank, so the extra access
happens only in cycles in which bank 2 is otherwise idle. Each user of bank
2 (the read select of either kind, and La for a forward cycle A) takes the
data in the first run cycle after its own access, and the read hold keeps
it across stalls, in which no access takes place. The extra data therefore
reaches only the Ls field of the turbo link traffic, which adds La from
bank 2's output in every run cycle in which the registered ``ta_apriori``
is high, command or not, and only in cycles in which the section Link
traffic at the tile gives that field no meaning. The
specification does not state that a read of one bank leaves the others
idle, so no check of that was added.

Mutant 13 keeps the clock of the turbo engines and the extrinsic unit
running outside turbo mode. Turbo commands are driven only in turbo mode,
and the configuration changes only while ``tile_busy`` is low, so these
registers hold no command when the mode changes. Only the free-running Ls,
Lp and Le samples move, and they reach the links only in turbo mode,
outside the cycles in which those fields have a meaning. The specification
does state the property (section Clocking and reset, and the rule for
configuration changes), but it shows only on the gated clock inside the
tile. The sign-off's bench rules do not allow the testbench to reach inside
``dut``. In addition, the gate and the SRAM macros keep their names in
``build/fec_tile/1_synth.v`` and ``6_final.v`` only as flat escaped names
(``\u_ctrl.u_turbo_gate.u_icg``, ``\u_banks.g_bank[2].u_bank.u_macro``), so
one reference could not serve the RTL and both netlists.

Mutant 28
---------

Run ``mutants-3`` held that a quarter of exactly -32 is out of reach. It is
not. Slot 1 can start a window from the beta edge that the next tile sends
into entry 28 + 2b + c, and any 6-bit value is legal there. With the odd
states near -32, one radix-4 step leaves states 4 to 7 exactly -128 to -125
below state 0, and a save stores their quarter of -32. The unmutated tile
stores -31, the mutant -32.

The ``borders`` run now picks such edge values and a step from the reference
model at run time, then saves slot 1 at entry 28 and restores the entry into
slot 0, whose send is checked on the link as before. To confirm that the
compare is reached, the run was repeated outside the project with the
mutated compare and a probe of the store. Entry 28 slot 0 held
``2082187bf3c`` against ``2186187bf3c`` without the mutant (states 6 and 7
at -32 instead of -31), and both runs ended in BENCH PASS.

The stored value is hidden before the ports for the following reasons:

- A stored vector returns only as a start value, and the links carry the
  freshly packed slot 0 value, never a stored one.
- States 0 to 3 share their four successors two steps on, so after any
  radix-4 step they lie within 46 of state 0 (23 for each step at
  |Ls| <= 16 and |Lp| <= 7), plus at most 6 of log-MAP correction. Only
  states 4 to 7 can lie 124 below state 0.
- In the next backward step every candidate set that holds a changed state
  also holds one of states 0 to 3, which is at least 72 higher, while the
  branch values differ by at most 46. The changed value never wins, and it
  stays further than the log-MAP correction reaches (8).
- In the APP of the step that starts from it, a branch into a changed state
  can win its side only if the same state's other branch enters one of
  states 0 to 3 on the other side. The APP less Ls is then at least 56 in
  magnitude, so Le saturates at 15 and the decision keeps its sign, in
  both versions.
- Slot 0 never starts from a link value, and from a stored vector its step
  stays far inside the saturation limit, so its sends never reach the
  compare.

A search over a copy of the reference model's turbo functions agreed. In
200,000 random cases from legal edge values and gammas, 2,470 stored a
different vector and none gave a different vector after the next step. In
400,000 cases with alpha starts from a received edge and up to two forward
steps, 4,996 stored a different vector and none gave a different Le or
decision. In 300,000 cases slot 0's step from a stored vector stayed within
55 of state 0, a quarter of 13. Alpha vectors with a spread of 384 or more
did change Le in 12 cases, because their candidates then span more than
2^(P-1) and the modulo compares wrap. No legal input gives such a spread,
since a restored alpha edge spans at most 252.

Results
-------

The unmutated RTL passed ``--only bench`` before and after the change, and
``--only gatesim`` after it. The mutants check ran with
``signoff run signoff/fec_tile.toml --only mutants -j 4``:

::

    PASS  bench        15 of 15 items passed, 98 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 358 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    [36] 2 slot 1 values saved from a quarter of exactly -32

======================== ==================== ====================
Figure                   Before               After
======================== ==================== ====================
Mutants, all             27 of 30 (bar 26)    27 of 30
Mutants, control         19 of 20 (bar 14)    19 of 20
Survivors                0, 13, 28 and 108    0, 13, 28 and 108
Bench check              128 s                98 s
RTL simulation, 12 runs  0.876 s              0.790 s
``borders`` run          925 cycles           953 cycles
Gate-level runs          24 of 24             24 of 24
======================== ==================== ====================

The figures before the change come from run ``mutants-3`` (mutants and
gate-level runs) and from a bench check of the unchanged sources on the
same machine. The bench check's time is mostly the build of the testbench, and
it took 118 s in another run of the same sources, so the two times differ by
load rather than by the change. Every run of the gate-level check passed on
both netlists from three random starts and from all ones, and the
``borders`` run printed the same boundary count there. The bench already
has twelve runs, the most that the sign-off's design check allows, so the
new step went into ``borders`` instead of a run of its own.

Not checked
-----------

The control survivor 108 was not analysed, because the control bar is
met. The bounds above hold at P = 10 and were not worked out for larger
widths. The search is not kept in the repository, and its copy of the
model's functions was not compared with the package case by case.
