eco-4: a zero polynomial 1 rejected, fixed in metal only on the routed 1.3 top
================================================================================

Release 1.4 rejects a configuration whose polynomial 1 is zero with error
code 2. The RTL change is one term of the parser's code-2 causes
(``eco/poly1-zero.patch``), and the model and bench change by
``eco/poly1-zero-bench.patch``. The layout change is made on the routed 1.3
top by ``flow/metal_fix.tcl`` from the edit in ``eco/poly1-zero.fix``, with
the settings of ``flow/fix_settings.mk``. The tile is the tile of 1.3. The
build is that of commit ``63cdf21`` (``make eco4 THREADS=8``).

The edit
--------

Synthesis kept no net of the RTL's code-2 term by name, so the insertion
point was found in the 1.3 netlist. The code-2 causes meet in the OR5
``_20168_``; its output reaches the D input of ``u_parser.code_q[1]``
through the buffer ``rebuffer1585`` and the code-2 term of the AO332
``_20171_``, which also takes type 1, ``tlast`` and ``ST_CHECK``. The zero
detect of polynomial 1 exists for the mask check: ``_08051_``, the AND5
``_20148_``, true exactly when header bits 45:39 are zero (all 128 values
simulated on the netlist of 1.0, whose logic the 1.3 top keeps with other
cell masters and the spares added). The other code-2 causes reach ``code_q[1]`` only through the
OR5, so ORing the detect into any one of them gives the 1.4 rule: code 2
for a type-1, single-beat header with polynomial 1 zero, whatever
polynomials 0 and 2 are, and no change to the other codes. A random
simulation of the D input's cone in that netlist (8,192 vectors biased to
type-1 headers, with a scratch script that is not part of the project)
agreed with that rule for ten insertion points, and the sign-off's
``equiv`` proved the chosen one.

=========================== =================================== ===========
Step                        Pins and nets                       Spare
=========================== =================================== ===========
Pin moved                   ``_20167_/B`` from ``_08069_`` to
                            ``fix_code2``
NOR2 of the cause and the   A = ``_08069_``, B = ``_08051_``,    ``spare_3_nor``
detect                      Y = ``fix_code2_n``                  (cluster 3)
NAND2 as the inverter       A = B = ``fix_code2_n``,             ``spare_3_nand``
                            Y = ``fix_code2``                    (cluster 3)
Tie net that lost pins      ``spare_3_tie4`` keeps only its
                            tie cell
=========================== =================================== ===========

Both spares come from the NAND2/NOR2 group of cluster 3, so one tie net
loses pins. The stage takes, for each spare, the free one of its kind with
the least distance to the nearest pin of each net that it joins. From
``reports/fix_edit.rpt`` and ``reports/fix_nets.rpt``:

================= ============================ ================ ===============
Net               Change                       Nearest pin (um) Wire (um)
================= ============================ ================ ===============
``_08051_``       extended to the NOR2         7.33             35.61 to 44.83
``_08069_``       routed again, AND4 to NOR2   0.72             0.88 to 0.65
``fix_code2_n``   new, NOR2 to NAND2           0.72             0.77
``fix_code2``     new, NAND2 to the AO21       0.32             0.28
``spare_3_tie4``  routed again, no load left   (none)           0.67 to 0
================= ============================ ================ ===============

The changed layers are M1, M2, M3, V1 and V2. M4 to M9, V0, V3 to V9 and
``Pad`` are unchanged, which the sign-off's ``frozen`` check confirms.

Where the insertion went
------------------------

The first edit ORed the detect into the OR5's output (``rebuffer1585/A``).
Its path to ``code_q[1]`` is the latest: ``make fix-paths`` gave setup
slack +43.4 ps in 1.3 and -47.7 ps after the fix, since the NOR2 and the
NAND2 add 66 ps and their loads 25 ps. The OR5's inputs A to C come from
that same late cone, and input D's net ``_08050_`` has wire on M6, which a
pin moved off it would route again. The cause ``_08069_`` (an AND4, through
input B of the AO21 ``_20167_``) arrives early, with +338.7 ps, and its
net lies on M1 and M2 only, so the edit takes it.

Routing with the start held
---------------------------

The router routes anew a net that has wire above its top layer, and
``_08051_`` has wire up to M6. Routed at M1 to M3 it kept 16 of its 68 start
shapes, and with the top layer at M6 it kept them all but joined the new
pin through a via onto its M6 segment. The stage therefore sets the
router's top layer to the highest layer of the nets it extends and puts
blockages on every layer above M3, cut layers too, with holes 0.2 um wide
around that net's start shapes (holes of 0.05 um let the router move parts
of the net). The router then reports the held wires against the blockages
(163,853 such violations, set aside by the stage) and none on a routed
net. As the spare stage did, the new wires also keep 0.3 um from the wires
of the clock, port and near-critical nets near the fix (1,084 nets, 3,441
blockages) and 2 um from the last clock nets of the 20 registers nearest
the mean arrival.

The stage's own checks
----------------------

The stage was seen to refuse a wrong start and a planted change
(``FIX_START`` and ``FIX_FAULT``):

::

    FAIL  fix: build/fec_array-eco2/6_final.odb is not the routed 1.3 fec_array: its DEF sums to 2c17a1e598ee4b713e7267c922f43576, the release's to 4ddd5904742106f397094c6df366a83a
    fix: fault: removed the wires of _00001_
    FAIL  fix: the wires of _00001_ changed
    fix: fault: moved FILLER_0_2 by one site
    FAIL  fix: cell FILLER_0_2 changed from FILLER_ASAP7_75t_R 108 0 R0 to FILLER_ASAP7_75t_R 162 0 R0

On the real start it printed:

::

    fix: the fix changes the layers M1 M2 M3 V1 V2
    fix: PASS every other net keeps its wires, vias and pins, and every cell, fill included, its master and place
    spef: 20026 start nets, 2 new, 1 gone, 94 changed in capacitance (largest 0.001539), see build/fec_array-eco4/reports/spef_compare.rpt

The net gone from the SPEF is the tie net left without a load. The largest
capacitance change is the extended ``_08051_`` (+1.54 fF); the next is
0.15 fF, and no clock net changed by more than 0.001 fF.

Paths through the changed nets
------------------------------

``make fix-paths`` times the worst setup path at SS and hold path at FF
through each changed net, on 1.3 and on 1.4, in the layout tool's timer in
functional mode. The 1.3 top's worst there is +11.8 ps setup and +13.8 ps
hold.

=============== ======== ==================== ====================
Net             Check    1.3 (ps, cells)      1.4 (ps, cells)
=============== ======== ==================== ====================
``_08051_``     setup    +43.4, 16            +25.8, 16
``_08051_``     hold     +255.5, 11           +262.1, 11
``_08069_``     setup    +338.7, 11           +273.5, 13
``_08069_``     hold     +221.8, 10           +236.9, 12
``fix_code2``   setup    (new)                +149.6, 14
``fix_code2``   hold     (new)                +236.9, 12
``_08070_``     setup    +47.4, 15            +47.4, 15
``_08071_``     setup    +43.4, 16            +25.8, 16
=============== ======== ==================== ====================

The loss on ``_08051_``'s path, 17.6 ps, comes from the extension's wire
and the NOR2's input on a net of the latest path into ``code_q[1]``; that
path keeps 14 ps above the level's worst.

Function
--------

The bench patch's test ``poly1_zero`` has nine cases (the specification's
list, with the ordering cases behind a Viterbi pair and behind turbo pairs).
On RTL, with the bench's runner, it passed on 1.4 (with the eleven other
tests) and failed six cases on 1.3, those where polynomial 1 is zero; the
model's self-check passed 241 checks, and failed on a model without the
rule. ``make poly1-gates`` ran the test alone through the sign-off's
gate-level check on the netlists of both releases:

::

    1.3: FAIL  gatesim      0 of 2 items passed, 148 s
    PASS  poly1_zero on the 1.3 netlists: FAIL as it must
    PASS  poly1_zero on the 1.4 netlists: PASS as it must

Sign-off
--------

A partial run (``--only frozen,goals,placement,equiv``) on the final layout
gave:

::

    PASS  placement    4 of 4 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  frozen       22 of 22 items passed, 109 s
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5

The whole sign-off of ``fec_array-eco4``, with ``--record`` after the
tile's ``fec_tile-eco3`` sign-off in the same build (SIGNOFF PASS, 30
passed), gave:

::

    PASS  bench        15 of 15 items passed, 180 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  coverage     10 of 10 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  ir           2 of 2 items passed, 793 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fec_array-eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

========================= ==================== ====================
Figure                    1.3 (record)         1.4
========================= ==================== ====================
Setup slack, func SS      +24.4 ps             +24.4 ps
Hold slack, FF            +13.9 ps             +13.9 ps
Static IR drop, VSS       1.17%                1.17%
Power of the workload, TT 134.61 mW            134.61 mW
Wire length               255,354 um           255,363 um
Cells (final layout)      19,245               19,245
========================= ==================== ====================

The mutants' survivors are those of 1.1 (4, 8, 27 and 94, analysed in runs
``mutants-4`` and ``mutants-5``). ``synth_cells`` now counts the synthesis
of the patched top, 15,328 cells, which the layout does not use.

Own checks on the 1.4 layout
----------------------------

The own checks ran on the working build (``make eco4-check CHECK=NAME``,
then ``make flat-compare``), whose 1.3 and 1.4 DEF files and 1.4 netlist
are the same files, byte for byte, as those that a clean checkout of
``8a90478`` built in the release run. All passed but one comparison:

::

    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 4 x 920, 4 x 921
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921
    RESET X PASS: no unknown control output in 568 cycles
    PASS  setup: WNS +25.8 ps, TNS 0.000 ns (func ss)
              25.8 ps  u_parser.hdr_q[41]$_DFFE_PP_/QN -> u_parser.code_q[1]$_DFFE_PP_/D
              29.0 ps  u_tile3/u_extrinsic.alpha0_q[7][1]$_DFFE_PP_/QN -> u_tile3/u_extrinsic.level1_corr_q[0][0][3][0]$_DFFE_PP_/D
    PASS  hold: WNS +7.9 ps, TNS 0.000 ns (func ff)
    PASS  setup: WNS +1368.1 ps, TNS 0.000 ns (shift ss)
    PASS  idle standard-cell power is 8.09% of full load, limit 15.0%
    PASS  tap_spread: 0.4 ps at SS (limit 15 ps)
    EXTRINSIC UNIT PASS: 2 modes
    FAIL  func_ss setup                                    +29.0 ->     +25.8 ps
    FAIL  104 flat slacks compared (96 of links), 1 lost more than 0.1 ps

The layout targets (utilization 55.6%, channels, outline, SLVT share,
hold cells) are those of 1.3.

The miss
--------

The flat design's worst setup slack in functional mode at SS falls from
+29.0 ps (the tiles' log-MAP correction, unchanged) to +25.8 ps: the fix's
own path into ``u_parser.code_q[1]`` becomes the worst. That path passes
through the zero detect of polynomial 1, an AND5x1 whose net the fix
extends by 9.2 um of wire and a NOR2 input; the AND5 and the gates after it
lose 17.6 ps. The sign-off of the top alone still gives +24.4 ps, set by an
input path, so it did not show the loss; the release bar on flat timing
(within 0.1 ps of 1.3's) does. To keep +28.9 ps the fix may cost that path
at most 14.5 ps. Ways to try next: a tap on the detect's inputs that are
not on the latest path, with the detect rebuilt from spares; or an
insertion whose extra load falls on a net with more slack. 1.4 is not
released until one of them meets the bar.
