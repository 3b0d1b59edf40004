mutants-2: survivors of the tile's mutant draw
==============================================

The sign-off command's mutants check on ``signoff/fec_tile.toml`` draws 30
mutants over the tile's RTL and needs 26 of them caught, and 14 of 20 more in
control logic. The tile is tested through the top-level testbench, so a
mutant of ``fec_tile`` stands in all four tiles at once, and it is caught only
if it changes what the array shows at its ports. With the bench of commit
``575c791`` the draw on the RTL of ``a66754a`` caught 23 of 30, with seven
survivors. The tile's RTL has not changed since, so the RTL of ``e365ee4``
gives the same draw.

One survivor (15) now fails the ``reset`` run. The other six change no port
of the array under any traffic that the top can send, so the tile's draw
stays below its bar at 24 of 30.

Results
-------

Both configurations were run with the bench of commit ``d762bca`` on the RTL
of ``e365ee4``:

::

    taskset -c 0-3 signoff run signoff/fec_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out build/mutants_tile/tile
    taskset -c 0-3 signoff run signoff/fec_array.toml --only lock,design,bench,mutants,coverage -j 4 --out build/mutants_tile/array

The tile's run gave

::

    PASS  bench        14 of 14 items passed, 143 s
    PASS  coverage     5 of 5 items passed, 147 s
    FAIL  mutants      1 of 2 items passed, 475 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

and the top's run

::

    PASS  bench        14 of 14 items passed, 167 s
    PASS  coverage     10 of 10 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 970 s

================================== ======================= =======================
Check                              Before                  After
================================== ======================= =======================
``fec_tile`` mutants, all          23 of 30                24 of 30 (bar 26)
``fec_tile`` mutants, control      19 of 20                19 of 20 (bar 14)
``fec_tile`` coverage              100% (851, 331)         100% (851, 331)
``fec_array`` mutants, all         26 of 30                26 of 30 (bar 26)
``fec_array`` mutants, control     18 of 20                18 of 20 (bar 14)
``fec_array`` coverage             99.91%, 99.89%          99.91%, 99.89%
Simulation of the eleven runs      7.0 s, 6.9 s            6.2 s, 7.3 s
================================== ======================= =======================

Coverage gives lines and then branches (851 lines and 331 branches in the
tile, 2236 of 2238 lines and 936 of 937 branches at the top), and the
simulation time is that of the tile's run and then the top's. The tile's
figures before come from a whole sign-off run of the tile on the RTL of
``a66754a`` with the bench of ``575c791``. The top's figures before come from
the same command as above, without the lock check, on an exported copy of
the repository with the same RTL and the bench of ``575c791``. The draws are
the same before and after, and the simulation times move with the load of
the machine. The top's four survivors (4, 8, 25 and 27) and its two
control survivors (94 and 104) were not analysed, because the top meets its
bars.

Caught: decisions written before the last half-iteration
--------------------------------------------------------

Mutant 15 holds ``ext_final[3]`` of the turbo sequencer at 1, so every
extrinsic write to banks 2 and 3 carries hard decisions, where the RTL writes
them as zero before the block's last half-iteration. The last half-iteration
rewrites every word of the block, so the decision readout after a whole
decode does not change. The difference shows only in a word read before the
last half-iteration. That needs a reset in the middle of the decoding, since
the banks keep their contents through a reset, and a survivor readback of
stream 1, whose columns j and 256 + j are the words of offset j of blocks A
and B.

The ``reset`` run therefore loads a noise-free pair of full-scale K 256
blocks with four iterations of max-log-MAP, asserts ``rst_n`` eleven periods
(462 cycles) after the last input beat, in the third iteration, and reads
back columns 0 to 31 and 256 to 287. The expected extrinsic values come from
the model. At full scale every value is the same in each half-iteration from
the second iteration to the last, so all 512 fields are compared exactly,
while the decision bits and bits 63 to 12 must be zero. On the copy of the
RTL described below, the first forward command came 28 cycles after the last
input beat, so by the schedule of the specification the reset falls 152
cycles after the second iteration has rewritten every word and 190 cycles
before the first write of the last half-iteration. On the mutant the run
fails at the first beat, where bit 10 is the decision of slot 0:

::

    [13646] MISMATCH reset: readback of block A's extrinsic words after the reset beat 0:
    expected data 000001f1 (mask ffffffff) last 0 user 02, got data 000005f1 last 0 user 02

The specification gives the layout of banks 2 and 3 and says that decisions
are written in the last half-iteration, but not what the decision bits and
the unused bits hold before it. The test takes them as zero, which is what
the RTL writes.

Survivors that the ports cannot show
------------------------------------

The sign-off command's proof did not find these equivalent at the tile's own
ports, where every input is free. None of them changes a port of the array,
for these reasons.

======= =================================================================
Mutant  Reason
======= =================================================================
0       An extra read of bank 2 with every survivor read of another bank.
        Bank 2's own requests come first in the bank schedule, so the
        extra read only fills a cycle in which bank 2 is idle. Every user
        of bank 2's output (the survivor and decision reads and the
        a-priori sum) takes it in the first run cycle after its own read,
        and a bank is never accessed in a stalled cycle, so the extra read
        cannot replace the output or the hold register before a real read
        is used. It costs SRAM power only.
13      The turbo clock gate stays open in Viterbi and idle mode. A
        configuration takes effect only once the array has drained, so the
        turbo sequencer's valid flags are empty whenever the mode changes
        and shift only zeros. Its data registers are refilled before the
        first command of the next turbo pair uses them, which follows a
        whole load. It costs clock power only.
16      ``busy`` of the turbo sequencer leaves out ``bwd_valid[6]``. Every
        backward command but a tail command also sets ``ext_go`` at the
        same stage, and the tail commands come four in a row, so stage 6
        never holds the only command in flight.
19      PE 0 ignores the forced pick of an odd codeword's initialization
        step. In tile 0 it holds state 0, whose candidate 0 (from state 0
        at 0) beats candidate 1 (from state 1 at -F) by F with the same
        branch metric, so the compare picks what the force picks. In tiles
        1 to 3 it holds states 5, 10 and 15, whose four candidates are all
        -F with zero branch metrics, so only the decision of step 0
        differs, and that decision is never stored.
20      ``busy`` of the turbo sequencer counts ``ext_go[9]`` in place of
        ``ext_go[11]``. Backward commands come in pairs of cycles A and B,
        so a command at stage 11 always has its partner at stage 10 or 12.
28      The saturation compare of a stored beta value sees bit 3 of
        m(s) - m(0) high, which changes the value only for a quarter of
        exactly -32 (a difference of -128 to -125). A beta vector is stored
        after at least eight steps of its window, and after three steps the
        spread is at most three spans plus the corrections, 3 x 24 + 9 = 81
        at P = 10 by the specification's section Normalization bound in
        turbo mode, so the quarter is never below -21.
======= =================================================================

These arguments were checked on a copy of the RTL, not committed, that
printed the cycles in which a mutated term would differ. Over all eleven
runs the two ``busy`` terms of mutants 16 and 20 never differed from the
real one, PE 0 never took a different metric in an initialization step of a
codeword (the picks differ only in the slot of an idle stream, whose metrics
the next codeword reloads), and the lowest quarter of a stored beta value
was -11.

Open items
----------

- The tile's draw stays at 24 of 30 against a bar of 26, so the tile's
  mutants check fails. Mutants 16, 19, 20 and 28 act only under commands or
  link inputs that the top never sends, so only a bench on the tile's own
  ports could reach them, and mutants 0 and 13 change only power. No such
  bench exists.
- The control draw of the tile has one survivor (108, ``bwd_odd[3]`` held
  at 0 in the border store's load), which was not analysed. The control bar
  is met.
- The specification does not say that banks 2 and 3 hold zero decision bits
  before the last half-iteration, on which the new test relies.
