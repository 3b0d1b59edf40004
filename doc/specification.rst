Missinaibi-FEC specification
============================

Missinaibi-FEC is a reconfigurable trellis-decoder array in ASAP7 at 900 MHz.
It decodes 64-state convolutional codes (K = 7, rates 1/2 and 1/3 with
puncturing) at two decoded bits a cycle, and 8-state turbo codes with a QPP
interleaver at eight a-posteriori values (APP) a cycle in each
half-iteration. The ports and packets are given in :doc:`interface`. The
array is built from four copies of the partition ``fec_tile`` (``u_tile0`` SW,
``u_tile1`` SE, ``u_tile2`` NW, ``u_tile3`` NE) around a vertical spine under
the top level ``fec_array``.

Throughout, P is the path-metric width ``PM_W`` (10 to 13), Q = P - 6 is the
quantized symbol width, E = P - 5 is the width of extrinsic and combined
systematic values, and F = 2^(P-4) is the floor offset. The design is built
at P = 10, the accepted width nearest the planned cell counts at the first
synthesis (run ``counts-1``), so Q = 4 and E = 5. All metric arithmetic
is modulo 2^P. A comparison "a > b" of two metrics means that (a - b) mod 2^P,
read as a signed P-bit number, is positive.

Symbol quantization
-------------------

An 8-bit symbol y becomes the Q-bit symbol q = max(y >>> (8 - Q),
-(2^(Q-1) - 1)), where >>> is an arithmetic shift. Erasures and absent
polynomials give q = 0. From release 1.4 the array rejects a configuration
whose polynomial 1 is zero, as it rejects one whose polynomial 0 is zero, so
polynomial 2 is the only one that can be absent there (see Configuration
(type 1) in :doc:`interface`). Release 1.3 and earlier releases accept a
zero polynomial 1. The tile is unchanged in 1.4 and still takes a zero
polynomial.

Viterbi decoding
----------------

Trellis
~~~~~~~

A state s is the last six input bits, with the newest in bit 5. Input bit b
takes state p to s = (b << 5) | (p >> 1). The code bit of polynomial j on
that branch is the parity of g_j & ((b << 6) | p). A radix-4 update takes two
steps with inputs b0 then b1, so s = (b1 << 5) | (b0 << 4) | (p >> 2); the
predecessors of s are 4s mod 64 + x for x = 0 to 3, and the intermediate
state is m = (b0 << 5) | (p >> 1).

Branch metric of one step, for code bits c_j and quantized symbols q_j:
bm = sum over j of (c_j ? -q_j : q_j). Metrics are maximized. With the
forced label (configuration bit 4) the code bits of every branch are replaced:
for a radix-4 candidate x, every code bit of the first step is x bit 0 and
every code bit of the second step is x bit 1. The initialization step of an
odd codeword keeps the code bits of the trellis.

Radix-4 update
~~~~~~~~~~~~~~

For state s and candidate x, with p = 4s mod 64 + x and m as above:
cand(x) = pm(p) + bm(first step, p to m) + bm(second step, m to s).
The compare tree takes the greater of cand(0) and cand(1), and of cand(2) and
cand(3), keeping the lower index on a tie, then the greater of the two
winners, again keeping the lower index on a tie. The new pm(s) is the winning
candidate and the decision of s is its x (two bits).

Start of a codeword
~~~~~~~~~~~~~~~~~~~

The encoder starts in state 0. For even N the metrics before the first
update are pm(0) = 0 and pm(s) = -F for every other state. For odd N step 0
is an initialization: pm(0) = bm(step 0, 0 to 0), pm(32) = bm(step 0, 0 to
32), and every other state gets -F. No decision is stored for step 0. The
radix-4 updates then cover steps 1 and 2, 3 and 4 and so on. The last six
input bits are the zero tail.

Normalization bound
~~~~~~~~~~~~~~~~~~~

The branch metric of one step spans at most n 2^Q (n symbols of magnitude at
most 2^(Q-1)). After six steps every state is reachable from every other, so
the spread of path metrics is at most 6 n 2^Q, and a radix-4 candidate adds
at most 2 n 2^Q more. Before six steps, the floor adds F. With n = 3 the
compared values differ by at most 8 x 3 x 2^(P-6) + 2^(P-4) =
(3/4 + 1/8) 2^(P-1), which is below 2^(P-1) at every P from 10 to 13, so
the modulo comparison is exact.

======= ===== ==================== ==========================
P       Q     largest difference   2^(P-1)
======= ===== ==================== ==========================
10      4     448                  512
11      5     896                  1024
12      6     1792                 2048
13      7     3584                 4096
======= ===== ==================== ==========================

Placement of states
~~~~~~~~~~~~~~~~~~~

Tile T (0 to 3) holds the 16 states s with s mod 4 = T. Its processing
element PE(u, k), u and k from 0 to 3, holds state s = T + 4u + 16k. Its
four predecessors 4T + 16u + x lie one in each tile x, at PE(T, u) of that
tile. So the metrics of PE group u of tile T all go to tile u, over link
l = u ^ T (0 is the tile itself, 1 ``link_h``, 2 ``link_v``, 3 ``link_d``).
Bits kP+P-1 to kP of link l's output carry PE(T ^ l, k). On the input side,
PE(u, k) takes candidate x from slot u of link x ^ T, and its decision is
the winning x, which is ``tile_index ^ link``.

Survivor words and columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision unit packs two updates of one stream into a 64-bit survivor
word: bits 32e + 2(4u + k) + 1 to 32e + 2(4u + k) hold the decision of
PE(u, k) at update e of the pair (e = 0 is the earlier). A column is the
four tiles' words at one address, 256 bits covering four steps. Column c of
stream r lies in bank 2r + (c mod 2) at address c / 2, so each stream owns
512 columns. A stream's column pointer starts at 0 after reset, and each
codeword takes the next ceil(U / 2) columns, where U = floor(N / 2) is its
number of updates, wrapping from 511 to 0. A last column with one update has
its second half zero.

Traceback
~~~~~~~~~

Updates of a codeword are numbered 0 to U - 1. Sliding traceback number t
(t = 1, 2, ...) runs while 96(t + 1) < U: it starts in state 0 after update
96(t + 1) - 1, traces back 96 updates without output, and decodes updates
96(t - 1) to 96t - 1. The final traceback starts in state 0 after update
U - 1 and decodes every update not yet decoded. Tracing from state s through
a decision x gives the predecessor p = 4s mod 64 + x; the update decodes the
bits b0 = s bit 4 and b1 = s bit 5, in that order. Step 0 of an odd codeword
is decoded by the traceback that decodes update 0 (sliding traceback 1 when
there is one), as bit 5 of the state reached after update 0. Of the N
decoded bits the last six (the tail) are dropped.

The depth of 192 steps is chosen so that rate 7/8 decodes as well as a
full-length traceback. In the model's self-check
(``scripts/run_model_check.sh``) at rate 7/8 and 4.0 dB, it gives 258 bit
errors, as many as a full-length traceback, where the earlier depth of 128
steps gave 287 in the same check.

Bank schedule
~~~~~~~~~~~~~

Stream 0 is updated in even cycles and stream 1 in odd cycles, counting only
cycles in which the array runs. The traceback reads one column a cycle, of
stream 0 in even cycles and of stream 1 in odd cycles. A tile writes a
survivor word of stream r in a cycle of the other parity, so a read and a
write in one cycle always fall in different bank pairs.

Turbo decoding
--------------

Trellis
~~~~~~~

Each constituent encoder is the LTE recursive encoder with feedback 1 + D^2 +
D^3 and feedforward 1 + D + D^3. The state is (r1, r2, r3) = s bits 2, 1, 0.
With input u, the feedback bit is a = u ^ r2 ^ r3, the parity is
p = a ^ r1 ^ r3, and the next state is (a, r1, r2). Both encoders start in
state 0 and are terminated by three tail steps, in which the input equals
r2 ^ r3 so that a = 0.

QPP interleaver: interleaved position i reads natural position
pi(i) = (f1 i + f2 i^2) mod K.

Values
~~~~~~

The systematic and parity symbols are quantized to Q bits as above. The
combined input of a step is Ls = sat_E(sys + La), where La is the a-priori
value and sat_E limits to plus and minus (2^(E-1) - 1). The branch metric is
gamma(u, p) = (u == 0 ? Ls : 0) + (p == 0 ? Lp : 0), where Lp is the parity
symbol. Metrics are maximized.

max*(a, b) = max(a, b) + f(abs(a - b)). In log-MAP mode f is 3 at 0, 2 from 1
to 3, 1 from 4 to 8 and 0 from 9 up; in max-log-MAP mode f is 0. Over more
than two values max* is a tree: pairs (0, 1), (2, 3) and so on, then their
results, in index order.

The table assumes that one quantized symbol step is a quarter of a natural
log-likelihood unit, so for log-MAP decoding the demapper scales its
log-likelihood ratios to 2^(10 - Q) input steps a unit (16 at P = 12, 64 at
P = 10). At other scales log-MAP still decodes, but its correction is too
large or too small; max-log-MAP does not depend on the scale.

Normalization bound in turbo mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The branch metrics of one step span at most abs(Ls) + abs(Lp), which is below
2^(E-1) + 2^(Q-1) = 1.5 x 2^(P-6). Three steps join every state of the
8-state trellis to every other, so the spread of alpha or beta is at most
three spans plus the corrections, 3 x 3 = 9. A start value spreads by at
most 124 + 128 = 252 (a restored border or edge value, from -128 to 124) or
F (state 0 of sub-block 0). A radix-4 step adds two spans and two
corrections to the values it compares. The largest difference is therefore
max(252, F, 3 x span + 9) + 2 x span + 6, which stays below 2^(P-1) at every
width, so modulo compares, APP differences and the seven alpha differences
of the alpha word are exact in P bits.

The candidates of the APP trees add an alpha and a beta, and at the tile's
own ports both can have their full spread in one step (a one-pair window at
the start of a sub-block, started from restored values). Such a compare can
then span more than 2^(P-1). The RTL and the model both compare modulo 2^P,
so they agree bit for bit, but the compare may not pick the larger
candidate. The APP itself, a difference of the two tree results, is at
most the smaller of the two spreads plus one branch metric, so it stays
within the bound above and never wraps.

====== ====== ================== ==========
P      span   largest difference 2^(P-1)
====== ====== ================== ==========
10     24     306                512
11     48     354                1024
12     96     495                2048
13     192    975                4096
====== ====== ================== ==========

Sub-blocks and windows
~~~~~~~~~~~~~~~~~~~~~~

A block of K bits is split into eight sub-blocks of W = K / 8 steps; tile t
holds sub-block 2t in slot 0 (even cycles) and 2t + 1 in slot 1 (odd
cycles). The window length L is 32 when W is 64 or more and 16 otherwise. A
sub-block has N = ceil(W / L) windows; the last one is shorter when L does
not divide W.

Radix-4 steps in turbo mode take, for each end state, the four two-step
paths in order of their starting state, and for each start state (backward)
the four paths in order of their end state. A radix-2 step takes the two
branches in order of the other state. The order is by ascending state
number, and the four paths are values 0 to 3 of the max* tree, so its first
level pairs the two lowest states and the two highest. A backward radix-2 step
therefore takes the branch into the lower end state (feedback bit a = 0)
first, whatever its input u.

Forward recursion: alpha at the start of sub-block 0 is 0 for state 0 and -F
elsewhere. At the start of every other sub-block s it is the alpha edge of
sub-block s - 1, which is alpha(W) of that sub-block in the previous
half-iteration of the same block and constituent. The forward pass runs over
the whole sub-block in radix-4 steps (alpha(k + 2) from alpha(k)).

Backward recursion: each window runs from its end to its start. The last
window of sub-block 7 starts from the tail value. The last window of any other
sub-block s starts from the beta edge of sub-block s + 1, which is beta(0) of
that sub-block in the previous half-iteration of the same block and
constituent. Every other window starts from the value that the previous
half-iteration of the same block and constituent stored at the border where
the window ends.

In the first half-iteration of each constituent, all these start values are 0
for all states, except those of sub-block 0 and the tail value. A
half-iteration starts only from values stored by an earlier half-iteration,
never from a value that it stored itself.

A stored value keeps, for states 1 to 7, the difference d(s) = m(s) - m(0) of
the metric vector m (read as a signed P-bit number) as sat_6(d >>> 2), limited
to plus and minus 31. It is restored as m(0) = 0 and m(s) = stored(s) << 2. In
every half-iteration, whatever its own start values, window n stores beta(nL)
after its last backward step, so window 0 stores the beta edge beta(0) of its
sub-block, and the forward pass stores the alpha edge alpha(W).

The tail value is beta(K) of the terminated trellis: beta(K + 3) is 0 for
state 0 and -F elsewhere, and three backward steps with the tail symbols
(La = 0) give beta(K), the first as a radix-2 step. The tail steps use the
whole trellis, with Ls = x and Lp = z of the step, and the radix-4 step
covers steps K and K + 1.

APP and extrinsic values: for step k with alpha(k), beta(k + 1) and the
branch metrics of step k,
APP(k) = max* over branches with u = 0 of (alpha + gamma + beta) minus
max* over branches with u = 1 of the same, over the eight branches of each
kind in order of their starting state. In a radix-4 step alpha(k + 1) and
beta(k + 1) come from one radix-2 step of each recursion. The difference of
the two max* values is read as a signed P-bit number. The extrinsic
value is Le = APP - Ls, multiplied by 11/16 (as (11 Le) >>> 4, which rounds
toward minus infinity) in max-log-MAP mode, then limited with sat_E. Le is
formed at full width, so only sat_E limits it. An APP that wraps in P bits
gives the limit of the sign opposite to its own, although no legal input
reaches such an APP (see Normalization bound in turbo mode). Release 1.0
scaled by 3/4, as (3 Le) >>> 2. At P = 10, where sat_E limits to plus and
minus 15, the two rules give different results for 26 values of Le from -20
to 21 (Le = 4 gives 2 in 1.1 and 3 in 1.0, Le = -7 gives -5 and -6, and
Le = 20 gives 13 against 15), and the same for every value outside -20 to
21, where both reach the limit.

Half-iterations
~~~~~~~~~~~~~~~

Half-iteration 0 of an iteration uses encoder 1 in natural order, with
parity 1; half-iteration 1 uses encoder 2 in interleaved order, with parity
2, and reads systematic and a-priori values at pi(i). La is zero in the first
half-iteration of a block. Blocks A and B alternate: A half 0, B half 0, A
half 1, B half 1, and so on, for the configured number of iterations. A
block that is absent leaves its half-iterations idle. The hard decisions come
from the APP values of the last half-iteration.

Memories and schedule
~~~~~~~~~~~~~~~~~~~~~

=========== ===================================================================
SRAM        Turbo contents
=========== ===================================================================
bank 0      even offsets j: for slot e, sys, parity 1 and parity 2 (Q bits
            each) at bits Q(3e + f) upward, f = 0, 1, 2; address 128 b + j/2
            for resident block b
bank 1      the same for odd offsets
bank 2      even offsets: extrinsic of slot e at bits E e upward, hard
            decision of slot e at bit 2E + e
bank 3      the same for odd offsets
alpha       one word a radix-4 step for both slots: seven differences
            alpha(s) - alpha(0), s = 1 to 7, then for each of the two steps
            Ls and Lp; window slot = window count mod 4, 16 words each
=========== ===================================================================

Every write of bank 2 or 3 before the last half-iteration carries zero
hard decisions, and the bits above 2E + 1 of those banks are always zero,
so a readback of the banks between half-iterations returns the extrinsic
values alone.

The alpha word holds 14 P bits of differences and 4 (E + Q) bits of
branch inputs, 22 P - 44 bits in all, so it fits the 256-bit word at every
width.

====== ============= ============
P      alpha word    spare bits
====== ============= ============
10     176           80
11     198           58
12     220           36
13     242           14
====== ============= ============

The words hold both sub-blocks of a tile at one offset, and QPP maps all
eight sub-blocks at one step to one common natural offset, so every tile
reads the same address and the links carry values between sub-blocks.

In each radix-4 step of two cycles, with trellis steps 2j (cycle A) and
2j + 1 (cycle B): cycle A reads bank 0 at the natural offset of 2j and
bank 1 at the own offset of 2j + 1; cycle B reads bank 1 at the natural
offset of 2j + 1 and bank 0 at the own offset of 2j; banks 2 and 3 are read
for La at the natural offsets in cycles A and B and written with extrinsic
values in cycles B and A. The alpha SRAM is written once and read once in
each radix-4 step. No SRAM sees two accesses in one cycle.

Border and edge values are kept in registers of the tile as 42-bit vectors
in the stored form, one for each slot. An entry holds both slots for one block
b and constituent c. Each tile keeps the values that its own sub-blocks start
from.

=============== ======= ======================================================
Store           Entries Slot e of the entry
=============== ======= ======================================================
Borders         28      beta(nL) of the slot, entry 14 b + 7 c + n - 1
Beta edges      4       Start value at the end of the slot, entry 28 + 2 b + c
Alpha edges     4       Start value of the slot, entry 2 b + c
Edge latch      1       Beta edge entry of the running half-iteration
=============== ======= ======================================================

The store holds 74 vectors (3108 bits). The edge entries and the latch have a
valid bit for each slot, and a value that is not valid reads as 0 for all
states. A load command of block b, whichever tile it addresses, clears the
valid bits of both constituents of b.

The edge latch avoids a race. Window 0's save command comes (N - 2) L + 6
cycles before the first command of the last window, so at N = 2 the last
window would take its start values while the new beta edges are still being
written. At window 0's save command the tile therefore copies the beta edge
entry of the running block and constituent into the latch, before any new
value is written, and the last window of every sub-block starts from the
latch. The next copy follows at least 22 cycles after the last window has
started. Alpha edges need no latch,
because a half-iteration reads them when it starts and they are replaced only
after it has ended.

Hazard rule: the top keeps at least 24 cycles between the last backward
command of a block's half-iteration and the first forward command of its next
half-iteration, and inserts idle cycles where the window schedule gives
fewer. The tile writes an extrinsic value at most 12 cycles after its
backward command and reads La in the cycle after its forward command.

Link traffic in turbo mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

In turbo mode the mode multiplexer drives every link output from the tile's
traffic registers instead of its path metrics. A tile sends the same word on
all three links, and each receiving tile picks the fields of its own
sub-blocks by the permutation of the command. In Viterbi and idle mode the
links carry path metrics as described under Placement of states.

================= ==============================
Link bits         Field
================= ==============================
E - 1 to 0        Ls of slot 0, forward
2E - 1 to E       Ls of slot 1, forward
3E - 1 to 2E      Le of slot 0, backward
4E - 1 to 3E      Le of slot 1, backward
4E                Decision of slot 0, backward
4E + 1            Decision of slot 1, backward
4P - 1 to 4E + 2  Edge values
================= ==============================

Cycles are counted in run cycles from the cycle c in which the top drives a
command. For a forward command the tile reads the systematic value and La at
the natural offset in cycle c + 1 and drives Ls = sat_E(sys + La) of both
slots in cycle c + 3. The tile that runs sub-block s takes Ls in that cycle
from tile n / 2, slot n mod 2, where n is ``ta_perm`` entry s in
half-iteration 1 and s itself in half-iteration 0.

For a backward command in cycle A the tile drives Le and the decision of step
2j of both slots in cycle c + 10, and those of step 2j + 1 in cycle c + 11.
The tile that holds natural sub-block n takes them from tile s / 2, slot
s mod 2, where s is the entry of ``tx_perm`` that equals n (n itself in
half-iteration 0), and writes them to bank 2 in cycle c + 12 and to bank 3
in cycle c + 13, 12 cycles after each step's command. Fields of cycles
without a command are ignored.

Edge values
~~~~~~~~~~~

The top 18 link bits carry edge values between neighbouring tiles in three
cycles. In cycle k of a transfer (k = 0, 1, 2), bits 4E + 6i + 7 to 4E + 6i + 2
hold the stored value of state 3k + i + 1 (i = 0, 1, 2), so the third cycle
carries state 7 alone. The bits are zero outside transfers. Tile t sends the
alpha edge of its slot 1 to tile t + 1 over link t ^ (t + 1), and the beta
edge of its slot 0 to tile t - 1 over link t ^ (t - 1). An even tile
therefore sends alpha edges on ``link_h`` and beta edges on ``link_d``, an odd
tile the reverse, and ``link_v`` carries none. The edges between the two slots
of a tile stay inside it. Tile 0 ignores the alpha values and tile 3 the beta
values that reach it. A receiving tile takes the timing and the entry of a
transfer from its own copy of the commands.

A half-iteration starts with its first forward command (``ta_first``) in
cycle c. If a half-iteration has run since the last load command, the alpha
engine still holds its alpha(W), and the tile stores it under that
half-iteration's block and constituent: slot 0's in cycle c + 6 as the start
value of slot 1, and slot 1's in cycle c + 7, which it sends in cycles c + 8
to c + 10 as the start value of slot 0 in tile t + 1. The new half-iteration
reads its own alpha edges in cycle c + 6 (slot 0) and c + 7 (slot 1).

For the save command of window 0 in cycle c, the tile copies the beta edge
entry into the latch in cycle c + 3. It stores beta(0) of slot 1 in cycle
c + 7 as the end value of slot 0, and sends beta(0) of slot 0 in cycles c + 7
to c + 9 as the end value of slot 1 in tile t - 1. Every transfer thus ends
within 10 cycles of its command, and the next half-iteration of the same
block and constituent starts four periods later.

Loading
~~~~~~~

Loading and decoding do not overlap. The top loads positions in natural
order. A position of slot 0 is written whole, with slot 1's fields zero; a
position of slot 1 is written by read-modify-write over two cycles, so the
input is throttled to one slot-1 position every two cycles. A pair of blocks
of K bits therefore loads in about 3K cycles. Tail symbols go to tile 3,
which holds sub-block 7, and are kept in registers.

A load command carries one position (``sym_data`` byte 0 systematic, byte 1
parity 1, byte 2 parity 2) or one tail symbol (in byte 0, with ``ld_tail``
high, ``ld_tile`` 3, ``ld_slot`` 1 and ``ld_off`` its index 0 to 11). The top
drives at most one load command a cycle, and none in the run cycle after a
slot-1 position, which is stricter than the tile's own rule in Turbo loads. At the full input rate a block therefore takes 12 W + 12 cycles,
and a pair 3 K + 24.

Turbo sequencing
~~~~~~~~~~~~~~~~

A block pair is loaded, decoded and read out. The next pair can be loaded
while the previous one is read out, and its decoding starts when that readout
is complete.

Decoding runs in periods of P cycles, one for each half-iteration of each
block, in the order A h0, B h0, A h1, B h1 and so on. The period of an
absent block B is idle, and decoding ends after the last period that has
work. In each period the forward commands cover windows 0 to N - 2 back to
back, then four idle cycles, then window N - 1, and nothing up to the end of
the period. The backward commands follow the same timeline L + 8 cycles
later, each window in reverse, and the four idle cycles become the tail
commands of the block. Every cycle-A command, forward or backward, is driven
in an even run cycle, counted from reset as in the Viterbi bank schedule.

The period is P = W + 4 + G, where the padding G is 6 at W = 32, 2 at
W = 40 and 0 otherwise. This keeps the last backward command of a block's
half-iteration at least 24 cycles ahead of the first forward command of its
next one, which is the hazard rule above.

======== ===== ===== ===== ==========
K        W     L     N     P
======== ===== ===== ===== ==========
256      32    16    2     42
320      40    16    3     46
512      64    32    2     68
1024     128   32    4     132
2048     256   32    8     260
======== ===== ===== ===== ==========

For I iterations, a pair of blocks takes (4 I - 1) P + W + L + 23 cycles
from the read after its first forward command to its last extrinsic write,
counting that write 12 cycles after the last backward command. At four
iterations that gives these rates.

======== ========= ===================
K        Cycles    APP values a cycle
======== ========= ===================
256      701       5.84
1024     2163      7.58
2048     4211      7.78
======== ========= ===================

At the ports, the turbo rate of the targets is counted as the 4 I K APP values
of a pair over the cycles from its last input beat to its first output beat.
For a pair sent at the full input rate after the earlier pairs have left, with
``m_axis_tready`` high, the first output beat follows the last input beat by
(4 I - 1) P + W + L + G + 78 cycles, or one cycle more when decoding has to
wait for an even run cycle. At K = 2048 and four iterations that is 4266 or
4267 cycles, which gives 7.68 APP values a cycle.

The border value at nL (n = 1 to 7) of block b for constituent c is kept in
entry 14 b + 7 c + n - 1, and its beta edges in entry 28 + 2 b + c. The
command fields follow these rules.

=============== ===============================================================
Field           Rule
=============== ===============================================================
``ta_first``    Cycle A of radix-4 step 0 of window 0
``ta_apriori``  Low in half-iteration 0 of the block, high after it
``ta_addr``     16 (w mod 4) plus the radix-4 step's index in its window, where
                w counts the windows of the pair's decoding from 0 and the
                idle periods of an absent block B add none
``tx_addr``     The same as ``ta_addr`` of the step
``tx_start``    Cycle A of the first backward step of a window, which is its
                last radix-4 step, and of the first tail command
``tx_init``     2 in window N - 1 and in the tail commands, 1 in the other
                windows of half-iterations 0 and 1, 0 otherwise
``tx_border``   Entry of the border at (n + 1) L, for window n below N - 1
``tx_save``     Cycle A of the last backward step of every window n, with
                ``tx_save_idx`` the entry of the border at nL for n of 1 or
                more and the beta edge entry for n = 0
``tx_final``    Every backward command of the block's last half-iteration
=============== ===============================================================

``ta_first``, ``tx_start`` and ``tx_save`` are low in cycle B. Value 3 of
``tx_init`` is not used.

The tail commands are two radix-4 command slots with ``tx_tail`` high. The
first, with ``tx_start`` high and ``tx_init`` 2, starts tile 3 slot 1 from
beta(K + 3) and takes the radix-2 step K + 2, and the second takes the
radix-4 step over K + 1 and K. Their ``tx_nat``, ``tx_perm`` and ``tx_addr``
are zero. Every other sub-block idles in these cycles. Window N - 1 then
starts with ``tx_init`` 2, so tile 3 slot 1 continues from beta(K) and every
other sub-block starts from its edge latch.

Decisions are read out 16 + G cycles after the pair's last backward command,
because the period's padding follows that command. For
block b and sub-block s, the top reads offset pairs j = 0, 2, 4 and so on
from tile s / 2 with ``tb_rd_kind`` 1 and ``tb_rd_addr`` = 128 b + j / 2,
one read a cycle, and keeps the two decisions of slot s mod 2. Block A is
read before block B, in natural order. The top takes the data of a read in
the cycle after its fifth run cycle, whether or not the array runs in that
cycle. The tiles count the latency on their registered copy of ``ctl_run``,
so after a stall the next read can return one cycle later.

Tile interface
--------------

This section gives the protocol at the ports of ``fec_tile`` alone, so that
you can drive and check one tile without the top level. Every input except
the link inputs is registered inside the tile, and every output comes from a
register, except the link outputs, which come from the path-metric registers
through the mode multiplexer. The widths below use P = 10.

============== ====== ======= ================================================
Port           Width  Dir     Function
============== ====== ======= ================================================
clk            1      in      Tile clock from the H-tree tap
rst_n          1      in      Tile reset, active low
tile_index     2      in      {north, east}, tied at the top
scan_en        1      in      Scan shift enable, 0 in functional use
test_mode      1      in      Test mode, 0 in functional use
scan_in        8      in      Scan chain inputs
scan_out       8      out     Scan chain outputs
link_h_in      4P     in      From the tile across the spine
link_v_in      4P     in      From the vertical neighbour
link_d_in      4P     in      From the diagonal neighbour
link_h_out     4P     out     To the tile across the spine
link_v_out     4P     out     To the vertical neighbour
link_d_out     4P     out     To the diagonal neighbour
cfg_mode       2      in      0 idle, 1 Viterbi, 2 turbo, 3 idle
cfg_logmap     1      in      Log-MAP correction on (turbo)
cfg_poly       21     in      Polynomials 2, 1, 0 from bit 20 down
cfg_label      1      in      Forced label (Viterbi)
ctl_run        1      in      Commands of this cycle are taken and the
                              pipelines advance
ctl_idle       1      in      Tile may stop its clock when it has no work
vit_valid      1      in      A Viterbi update
vit_stream     1      in      Stream of the update
vit_kind       2      in      0 radix-4, 1 first radix-4 from state 0,
                              2 initialization step of an odd codeword
vit_last       1      in      Last update of the codeword
vit_col        9      in      Column of the update's pair
sym_data       48     in      Symbols: step a in bytes 0 to 2, step b in
                              bytes 3 to 5 (Viterbi); sys, p1, p2 in
                              bytes 0 to 2 (turbo position); the symbol
                              in byte 0 (turbo tail)
ld_valid       1      in      Turbo load of one position or tail symbol
ld_tile        2      in      Tile addressed
ld_slot        1      in      Slot of the position
ld_blk         1      in      Resident block
ld_tail        1      in      Tail symbol
ld_off         8      in      Offset j of the position, or the tail index
                              in bits 3:0
ta_valid       1      in      Forward command for one trellis step
ta_odd         1      in      Cycle B of the radix-4 step
ta_first       1      in      First radix-4 step of the sub-block
ta_blk         1      in      Resident block
ta_half        1      in      Constituent: 0 natural, 1 interleaved
ta_apriori     1      in      La is read (0: La taken as zero)
ta_nat         8      in      Natural offset of the step (bits 7:1 used)
ta_own         8      in      Own-order offset of the step (bits 7:1 used)
ta_perm        24     in      Natural sub-block of interleaved sub-block
                              s in bits 3s+2 to 3s
ta_addr        6      in      Alpha SRAM word of the radix-4 step
tx_valid       1      in      Backward command for one trellis step
tx_odd         1      in      Cycle B of the radix-4 step
tx_blk         1      in      Resident block
tx_half        1      in      Constituent
tx_nat         8      in      Natural offset for the step's extrinsic value
                              (bits 7:1 used)
tx_perm        24     in      As ta_perm, for this step
tx_addr        6      in      Alpha SRAM word to read
tx_start       1      in      First backward step of a window
tx_init        2      in      Start value: 0 stored border, 1 zero,
                              2 tail or edge, 3 zero (as 1)
tx_border      5      in      Border entry to load at the start
tx_save        1      in      Last backward step of a window: store
tx_save_idx    5      in      Border entry to store
tx_tail        1      in      Tail step (tile 3, slot 1)
tx_final       1      in      Last half-iteration: write decisions
tb_rd_en       1      in      Read of a bank word or of turbo decisions
tb_rd_kind     1      in      0 bank word, 1 turbo decisions
tb_rd_addr     10     in      Bank and address (kind 0), or block and
                              offset pair in bits 7:0 (kind 1)
tb_data        64     out     Bank word, or four decisions in bits 3:0
tile_busy      1      out     A command is in flight
============== ====== ======= ================================================

Cycles and commands
~~~~~~~~~~~~~~~~~~~

A command is a cycle in which you assert ``vit_valid``, ``ld_valid``,
``ta_valid``, ``tx_valid`` or ``tb_rd_en``, with its fields in the same
cycle. The tile takes the command only if ``ctl_run`` is high in that cycle.
A command driven while ``ctl_run`` is low is dropped, although it still
raises ``tile_busy`` for one cycle. You may drive several commands of
different kinds in one cycle, within the rules below.

A run cycle is a cycle in which ``ctl_run`` is high. The tile registers
``ctl_run`` and moves every pipeline one stage at the end of each cycle
that follows a run cycle, so a low cycle of ``ctl_run`` stalls the whole
tile one cycle later, SRAMs included, and nothing is lost. In this section
an event "n cycles after a command in cycle c" takes place in cycle c + n
when ``ctl_run`` stays high. With stalls, a sample or SRAM access takes
place in the first cycle X such that ``ctl_run`` is high in n of the
cycles c to X - 1. An output changes in the cycle after the register behind
it is written, so an output due in cycle c + n without stalls changes in
cycle X + 1, with X found as above for n - 1. ``tile_busy`` passes through
one more register, which is not stalled, so a fall due in cycle c + n comes
in cycle X + 2, with X found for n - 2. A stall in the cycle just before an
output change therefore does not delay it.

The tile has no cycle counter. Parity is defined by the commands: choose
one parity of run cycles as even. Every cycle-A forward or backward command
falls in an even run cycle and its cycle-B partner in the next run cycle,
and the Viterbi updates of stream r fall in run cycles of parity r.

Reset
~~~~~

The tile samples ``rst_n`` on the free clock and is in reset in every cycle
that follows a cycle with ``rst_n`` low. The first cycle in reset still
does the work of a run cycle if ``ctl_run`` is high in the cycle before it.
A command driven in the first cycle with ``rst_n`` low is then taken, and
every SRAM access due in the next cycle takes place, while later accesses
are dropped. Commands driven in the first cycle with ``rst_n`` high are
dropped, and whether such a command raises ``tile_busy`` is not specified.
The first command may be driven in the second cycle with ``rst_n``
high. Hold the configuration from the first cycle with ``rst_n`` high, or
change it later under the rule below.
``tile_busy`` is low from the second cycle in reset on.

Reset clears the pipelines and every command in flight, the survivor pair
tracking of both streams, the valid bits of the alpha edges, beta edges and
edge latch, and the record of the last half-iteration since a load. The mode
register returns to idle. Reset keeps the contents of the five SRAMs, the
border entries, the values of the edge entries, the tail symbols and the
path metrics. A border entry read with ``tx_init`` 0 after a reset therefore
returns the value stored before it. ``tb_data`` and the link outputs are not
defined by reset. ``tb_data`` holds its value until the first read after
reset returns.

Configuration, idle and test ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cfg_`` ports are registered in every cycle. A value present in cycle
c applies to commands driven from cycle c + 1 on. You may change the
configuration only in a cycle c in which ``tile_busy`` is low, and with no
command in cycles c - 1 and c. This avoids losing a turbo command, because
the turbo engines get their clock only while the registered mode is turbo.
Commands of one mode are driven only in that mode. The link outputs follow the new mode from cycle
c + 2. In idle mode (``cfg_mode`` 0 or 3) the tile takes no command except
reads.

The tile stops its clock while it has registered ``ctl_idle`` high and has
no work, and every output then holds. A command is taken only if
``ctl_idle`` is low in the cycle before it. A turbo command after a change
of ``cfg_mode`` made while the clock was stopped needs ``ctl_idle`` low in
the two cycles before it, because the tile registers the new mode in the
first cycle after it wakes. Raise ``ctl_idle`` only in a cycle in which
``tile_busy`` is low and no command is driven in that cycle or the one
before. If it rises with a command in flight, the clock stops once the
pipelines have drained and ``tile_busy`` stays high until ``ctl_idle``
falls. The last cycle of an alpha edge
transfer can follow the fall of ``tile_busy`` by one cycle, and this rule
covers it.

``tile_index`` is registered and must be constant from before the end of
reset. ``scan_en`` and ``test_mode`` are held at 0 in functional use, and
``scan_in`` is then ignored. In the RTL ``scan_out`` is zero, because the
chains are stitched after placement.

Viterbi updates
~~~~~~~~~~~~~~~

In Viterbi mode every processing element performs one radix-4 update in
every run cycle, for the stream of that cycle's parity. The commands select
the symbols, the start of a codeword and the survivor writes. The updates
of one codeword of stream r are driven in consecutive run cycles of parity
r, with no gap, from its first update (kind 1, or kind 2 for an odd
codeword) to its update with ``vit_last``. A gap inside a codeword is
forbidden, because the metrics of that parity advance in every run cycle
with whatever symbols are present. Between codewords, and in the other
parity, any gap is allowed. An odd codeword is a kind 2 update followed by
kind 0 updates. An even codeword is a kind 1 update followed by kind 0
updates. Value 3 of ``vit_kind`` is never driven.

The tile reads ``sym_data`` in the cycle of the command. Bytes 0 to 2 hold
the symbols of polynomials 0 to 2 of the first step (step a) and bytes 3 to
5 those of the second step (step b), quantized as in Symbol quantization.
A polynomial of value 0 gives symbol 0. A kind 2 update reads bytes 0 to 2
alone, as step 0.

For an update in cycle c, the tile loads the start metrics into its own
states in cycle c + 2 (kinds 1 and 2), samples the link inputs in cycle
c + 3, and has the new metrics of the stream in its path-metric registers
in cycle c + 5. Candidate x of state s = T + 4u + 16k comes from the tile
itself when x = T, and otherwise from link x ^ T, bits uP + P - 1 to uP.
The tile drives PE(T ^ l, k) on bits kP + P - 1 to kP of link l in every
cycle, so its link outputs carry the metrics of an update in cycle c + 5.
If a kind 1 or kind 2 update of the same parity follows in cycle c + 2,
its start metrics take their place in cycle c + 5. In cycle c + 3 of a
kind 1 or kind 2 update they carry the start metrics,
0 for state 0 and -F for every other state. In a testbench, drive the link
inputs of cycle c + 3 with the metrics that the three other tiles hold for
the stream at that cycle (their start metrics for kinds 1 and 2).

A kind 1 update starts the tile's own 16 states from the start metrics and
then performs a normal radix-4 update, with the link inputs of cycle c + 3
as the other predecessors. A kind 2 update is the initialization step of
an odd codeword. In tile 0, state 0 takes candidate 0 with the branch
metric bm(step 0, 0 to 0), and state 32 takes candidate 0 with
bm(step 0, 0 to 32), both from the start metric 0 of state 0. Every other
state s of every tile takes candidate 1 with a branch metric of 0, so it
becomes the metric of predecessor 4s mod 64 + 1, a state of tile 1, as it
arrives in cycle c + 3. In tiles 0, 2 and 3 this is a link input value,
which is -F in the array. A kind 2 update writes no survivor word.

Any value on the Viterbi link inputs is legal. The tile compares in modulo
2^P arithmetic with the tree of Radix-4 update, and takes the higher index
of a pair when (lower - higher) mod 2^P, read as a signed P-bit number, is
negative. This agrees with the comparison defined in the Introduction
except when two compared candidates differ by exactly 2^(P-1) modulo 2^P,
where the tile takes the higher index. The model agrees with the tile as
long as all 64 metrics of the stream lie within a spread of
2^(P-1) - 1 - 12 (2^(Q-1) - 1), which is 427 at P = 10. Metrics that the
tiles compute from a legal start stay within the normalization bound.

The survivor word of an update is formed in cycle c + 5. The first update
of a pair is held, and the second update of the pair, or a lone last
update, writes the word in cycle c + 5 to bank 2 ``vit_stream`` +
``vit_col`` bit 0, at address ``vit_col`` bits 8:1, taken from that
update. The word has the layout of Survivor words and columns, with the
second half zero for a lone last update. Pairing restarts at every kind 1
and kind 2 update and after ``vit_last``.

Turbo loads
~~~~~~~~~~~

A load command writes one position of sub-blocks 2 ``ld_tile`` and
2 ``ld_tile`` + 1, or one tail symbol, into the tile whose ``tile_index``
equals ``ld_tile``. Other tiles ignore it, except that every load command
of block b, whatever tile it addresses, clears the edge valid bits of both
constituents of b and the record of the last half-iteration.

A position of slot 0 is written whole in cycle c + 1 to bank ``ld_off``
bit 0 at address 128 ``ld_blk`` + ``ld_off`` / 2, with the three symbols
of ``sym_data`` bytes 0 to 2 quantized to Q bits and slot 1's fields zero.
A position of slot 1 reads the word in cycle c + 1 and writes it back in
cycle c + 2 with its own fields added. Load slot 0 of an offset before slot
1, and drive no load command addressed to the same tile in the run cycle
after a slot-1 load. A tail symbol is quantized from byte 0 and kept in
registers under ``ld_blk`` and index ``ld_off`` bits 3:0, which is
6c + 2i + f for constituent c, tail step K + i and f = 0 for the systematic
and 1 for the parity symbol. Indices 12 to 15 are never driven.

Loads use banks 0 and 1 alone, so they may overlap reads of banks 2 and 3,
such as the decision readout of the previous pair.

Turbo commands
~~~~~~~~~~~~~~

Forward and backward commands come in pairs: cycle A (``ta_odd`` or
``tx_odd`` low) in an even run cycle and cycle B in the next run cycle.
A forward command without its partner is never driven. A backward command
without its partner (cycle A in an even run cycle, or cycle B in an odd
one) is legal outside a window, with ``tx_start`` and ``tx_save`` low in
its own run cycle and in the one before. It writes its word of bank 2 or 3
in cycle c + 12 from the Le and decision fields that its source link
carries in cycle c + 10, which are not defined when the source is the tile
itself, and no later window sees it. A tail command may also come alone,
and then changes nothing but ``tile_busy``.

The fields that belong to the whole radix-4 step (``ta_first``,
``ta_addr``, ``tx_addr``, ``tx_start``, ``tx_init``, ``tx_border``,
``tx_save``, ``tx_save_idx``) are taken from cycle A. The fields of one trellis step
(``ta_nat``, ``ta_own``, ``tx_nat``, ``ta_perm``, ``tx_perm``,
``ta_apriori``, ``tx_final``) are taken from each cycle. Offsets use bits
7:1, and cycle A addresses the even offsets. Fields of cycles without a
command are ignored, except ``tx_start`` and ``tx_save`` before a lone
cycle B, as above, and ``ta_blk`` and ``ta_half``, which must keep the
values of a half-iteration from its first forward command in cycle c
through cycle c + 5, whatever is driven between.

Forward and backward streams may run at the same time and at any distance,
within the hazard rules below. Gaps between forward pairs are allowed,
because the alpha engine holds its metrics while no forward command
arrives. The beta engine steps in every run cycle, so the pairs of a
backward window follow each other without a gap from its ``tx_start`` step
to its last step, and in tile 3 a window with ``tx_init`` 2 that continues
slot 1 from beta(K) follows the last tail command directly. Gaps between
windows are allowed.

Forward command in cycle c (cycle A) and c + 1 (cycle B):

================ ======================================================
Cycle            Action
================ ======================================================
c + 1            Read banks 0 and 1, and bank 2 (A) or 3 (B) if
                 ``ta_apriori``
c + 3            Drive Ls of both slots on the links and sample the Ls
                 of the own sub-blocks from the links
c + 6, c + 7     Slot 0, then slot 1, enter the alpha engine, from the
                 alpha edge of the half-iteration if ``ta_first``
c + 8            Write the alpha word at ``ta_addr``
c + 6 to c + 10  Alpha edge of the previous half-iteration kept and sent
                 (``ta_first`` only), as in Edge values
================ ======================================================

Backward command in cycle c (cycle A) and c + 1 (cycle B):

================ ======================================================
Cycle            Action
================ ======================================================
c + 1            Read the alpha word at ``tx_addr``
c + 3            Copy the beta edge entry into the edge latch (``tx_save``
                 to entry 28 to 31)
c + 4, c + 5     Slot 0, then slot 1, enter the beta engine, from the
                 start value of ``tx_init`` if ``tx_start``
c + 6, c + 7     Store slot 0, then slot 1 (``tx_save``), or send slot 0
                 in cycles c + 7 to c + 9 at an edge entry
c + 10, c + 11   Drive Le and decisions of steps 2j and 2j + 1, and sample
                 those of the own natural sub-blocks
c + 12, c + 13   Write bank 2, then bank 3, at 128 ``tx_blk`` + ``tx_nat`` / 2
================ ======================================================

The start value of a backward window is chosen in cycle A of its
``tx_start`` step, for each slot:

============ ===================================================================
``tx_init``  Start value
============ ===================================================================
0            Border entry ``tx_border`` (0 to 31), restored, even at an edge entry
1 or 3       0 for all states
2, tail      beta(K + 3), 0 for state 0 and -F elsewhere (every tile and slot)
2            The edge latch of the slot if its valid bit is set, else 0 for all
             states. Tile 3 slot 1 continues from its beta engine instead.
============ ===================================================================

A save (``tx_save``) in cycle A of a step stores the beta value that the
step produces, beta(2j) of both slots, in the stored form of Sub-blocks and
windows. An entry below 28 stores both slots. An entry 28 + 2b + c stores
slot 1's value as slot 0's end value, sends slot 0's value to tile t - 1,
and sets the valid bits, and every such save first copies the entry into
the edge latch in cycle c + 3.

Tail commands (``tx_tail``) take their symbols from the tail registers of
``tx_blk`` and ``tx_half``. The pair with ``tx_start`` is the radix-2 step
K + 2 and every later tail pair is the radix-4 step over K + 1 and K. A
tail command writes no extrinsic value and drives no Le traffic. Tail pairs
may be driven without any window command, and then change only the beta
engine. ``tx_save`` is low in tail commands.

Unusual field values are legal and act as follows. A forward route with
``ta_half`` high takes Ls of own sub-block s from natural sub-block
``ta_perm`` entry s, whatever the entries are. A backward route with
``tx_half`` high takes the Le of own natural sub-block n from the lowest
sub-block s whose ``tx_perm`` entry equals n, and from n itself if there is
none. ``ta_apriori`` high reads banks 2 and 3 as they are, and loads do not
clear them. ``tx_save`` may be set on any step. Every ``ta_first`` starts a
half-iteration of ``ta_blk`` and ``ta_half``.

The tile handles its own collisions only through the following rules, which
you must keep:

- A forward command at c' reads the Le written by backward commands at
  c' - 12 or earlier.
- A backward command at c' reads the alpha word of a forward pair with
  cycle A at c' - 8 or earlier.
- A ``tx_start`` at c' reads a border entry saved at c' - 6 or earlier, and
  an edge latch copy at c' takes a beta edge saved at c' - 8 or earlier.
- A ``ta_first`` at c' starts from alpha edges kept or received for a
  ``ta_first`` at c' - 6 or earlier.
- Two consecutive half-iterations (by ``ta_first``) differ in block or
  constituent.
- No load command is driven while forward or backward commands are in
  flight.
- The first forward command after a load or a change of mode carries
  ``ta_first``. A forward command without it continues the alpha values
  that the engine holds, which after Viterbi decoding are path metrics of
  any spread, so its APP and Le are not defined.

Link traffic at the tile
~~~~~~~~~~~~~~~~~~~~~~~~

In turbo mode each link output carries the fields of Link traffic in turbo
mode. The Ls, Le and decision fields are the same on all three links, and
the edge bits follow Edge values, one link for each direction and none on
``link_v``. The table gives the cycles in which a field has a meaning,
relative to the command in cycle c (cycle A for backward commands and
edges). In other cycles the Ls, Le and decision fields carry no meaning,
and the edge bits are zero. The decision bits of a backward command with
``tx_final`` low are not specified on the links, although the banks store
them as zero.

======================== ============================== ============================
Field                    Driven                         Sampled from the inputs
======================== ============================== ============================
Ls, forward command c    c + 3                          c + 3
Le and decision, step 2j c + 10                         c + 10, route of cycle A
Le and decision, 2j + 1  c + 11                         c + 11, route of cycle B
Alpha edge, ``ta_first`` c + 8 to c + 10 (not tile 3)   c + 8 to c + 10 (not tile 0)
Beta edge, save c        c + 7 to c + 9 (not tile 0)    c + 7 to c + 9 (not tile 3)
======================== ============================== ============================

A receiving tile takes the timing and the entry of a transfer from its own
copy of the commands, and samples an edge only in the cycles in which it
sends one itself. For alpha edges this requires that a half-iteration has
run since the last load. Any value of a link field is legal. An edge field
is a 6-bit stored value and restores to -128 to 124, which keeps the
compares exact. A stored value saturates at plus or minus 31 once
d(s) >>> 2 leaves that range, as ``border_pack`` does in the model, so
expect saturated border and edge values when a window ends with a large
spread of beta (a short window that starts from restored values of large
spread, or a large P).

Reads and banks
~~~~~~~~~~~~~~~

A read driven in cycle t accesses the banks in cycle t + 2 and is on
``tb_data`` from cycle t + 5, which holds it until the next read returns.
One read can be driven every cycle. Kind 0 returns the word of bank
``tb_rd_addr`` bits 9:8 at address bits 7:0, in any mode. A survivor word
of column c of stream r is at {r, c bit 0, c bits 8:1}. In turbo mode kind
0 returns bank 0 and 1 words (the three symbols of slot e at bits
3eQ + 3Q - 1 to 3eQ, the bits above 6Q not specified) or bank 2 and 3 words ({decision 1, decision 0, Le 1,
Le 0}, higher bits zero). Kind 1 reads banks 2 and 3 at bits 7:0 of
``tb_rd_addr`` and returns d(slot 0, j), d(slot 1, j), d(slot 0, j + 1) and
d(slot 1, j + 1) in bits 0 to 3, other bits zero.

Every bank write before the last half-iteration (``tx_final`` low) carries
zero decision bits, and the bits above 2E + 1 of banks 2 and 3 are always
zero. A kind 1 read of an offset pair that was last written before the
last half-iteration therefore returns zero.

The banks give every other access priority over a read, so a read whose
access cycle meets another access of the same bank returns undefined data.
The tile's own accesses are:

============================ ==================== ==========================
Command in cycle c           Cycle                Banks
============================ ==================== ==========================
Viterbi update that writes   c + 5                2 ``vit_stream`` + column
                                                  bit 0
Load of slot 0               c + 1                ``ld_off`` bit 0
Load of slot 1               c + 1 and c + 2      ``ld_off`` bit 0
Forward, cycle A             c + 1                0, 1, and 2 if La is read
Forward, cycle B             c + 1                0, 1, and 3 if La is read
Backward window command, A   c + 12               2
Backward window command, B   c + 12               3
============================ ==================== ==========================

A read sees a write made in an earlier cycle. With the parity rules a read
of stream r's banks driven in a run cycle of parity r never meets a
survivor write, and it returns a word written by an update in cycle t - 4
or earlier. A kind 1 read in cycle t returns decisions written by backward
commands in cycle t - 11 or earlier.

Busy
~~~~

``tile_busy`` is the registered OR of the valid bits of every pipeline
stage in flight: the registered command valids, the Viterbi stages up to
the survivor write, the read stages up to ``tb_data``, the load write, the
forward stages up to the alpha write, the backward engine stages, the
extrinsic stages up to the bank write, and the extrinsic unit. It rises in
cycle c + 2 after a command in cycle c and stays high through the cycle in
the table, counted with stalls as above. Overlapping commands give the
union. A command dropped by a low ``ctl_run`` raises it in cycle c + 2
alone.

================================================ ===================
Command in cycle c                               Last cycle high
================================================ ===================
Viterbi update                                   c + 6
Read                                             c + 5
Load of slot 0 or a tail symbol, or another tile c + 2
Load of slot 1 for this tile                     c + 3
Forward command (A or B)                         c + 9
Backward window command (A or B)                 c + 13
Backward tail command (A or B)                   c + 8
================================================ ===================

Reference model
~~~~~~~~~~~~~~~

The functions of the reference model give a tile's values as follows.
Tile T holds Viterbi states s with s mod 4 = T, and turbo sub-blocks 2T
(slot 0) and 2T + 1 (slot 1).

========================= ===================================================
Tile quantity             Model
========================= ===================================================
Symbol and branch metric  ``quantize``, ``branch_metric``, ``step_code``
Viterbi start             ``vit_start`` for the own states, kind 1 or 2
Viterbi update            ``vit_update`` restricted to the own states, with
                          the link inputs as the other predecessors
Survivor word             bits 64T + 63 to 64T of ``vit_columns``
Ls                        ``saturate`` (E bits) of ``quantize`` plus La
Alpha and beta            ``trb_forward4``, ``trb_backward4``, and
                          ``trb_forward2``, ``trb_backward2`` for the odd
                          step inside a radix-4 step
Tail value                ``trb_tail_beta`` (tile 3 slot 1)
APP, Le and decision      ``trb_app``, ``trb_extrinsic``, decision APP < 0
Stored value              ``border_pack`` and ``border_restore``
Half-iteration            ``turbo_half`` restricted to sub-blocks 2T and
                          2T + 1, with start values from the tile's store
========================= ===================================================

Clocking and reset
------------------

Each tile's tree starts at its tap. Clock gates are ICG cells behind the
wrapper ``fec_clock_gate``: one at the tile's root, enabled unless
``ctl_idle`` is high and the tile is idle, one for the turbo engines and the
extrinsic unit, enabled in turbo mode, and one for each SRAM interface. The
registers that capture ``ctl_idle`` and ``rst_n`` sit on the ungated clock.
While the tile's reset is asserted, and for eight cycles after, every gate is
on. In ``test_mode`` every gate is on.

At the top, one gate (``u_units_gate``) stops the clock of the Viterbi
scheduler, the traceback and the turbo controller, 2,730 registers, while
``ctl_idle`` is high and no work is pending. These units act only on
commands, and the gate opens in the cycle that work appears, so no command
reaches a unit whose clock is stopped. ``ctl_idle`` is low in reset, so the
gate is open then. The parser, the output formatter, and the reset and idle
control stay on the free clock.

The top's reset control samples ``rst_n`` in a two-flop synchronizer whose
output gates ``s_axis_tready`` and ``m_axis_tvalid``, so the ports close on
the second edge that sees ``rst_n`` low. The internal reset is one register
later and passes to the tiles through a two-stage pipeline. On release the reset leaves the top
and then the tiles, and the ports open after a count that covers the
pipeline and the gates' eight cycles.

Idle gating: the top raises ``ctl_idle`` when the array has had no work for
16 cycles, and lowers it at least four cycles before it sends the next
command.

Partition port budgets
----------------------

You time the tile alone against port delays that stand for the rest of the
array. Every delay counts from the mean clock arrival at the tile's
registers, so the insertion delay of the clock tree cancels. All figures are
at the slow corner, and a share given to one tile includes that tile's 5%
derate and the setup time of its capturing register.

The link path of the radix-4 recursion runs from a path-metric register in
one tile through the mode multiplexer to the link output pin, across the
spine, and from the link input pin of another tile through the add and first
compare into its stage-A register. The period is shared out along it as
follows.

=============================================== ======
Share of the link path                           ps
=============================================== ======
Sending tile, clock to link output pin           180
Spine wire                                       100
Clock allowance between tiles                    50
Receiving tile, link input pin to stage-A         690
Setup uncertainty                                33
Held back for flat timing                        58
Period                                           1111
=============================================== ======

The clock allowance stands for the 48 ps of OCV on the H-tree branches below
the trunk and the 15 ps of tap spread, with each tile's path-metric and
stage-A registers within 20 ps of its mean latency. The 58 ps that are left
belong to neither level. Flat timing uses them for the derate on the spine
wire and for the real skew between branches.

The tile's own timing charges each end of a link with the OCV of the tile's
tree against its mean arrival, about 25 ps for a tree of 270 ps, and every
output pin needs a port buffer. With the first shares of 120 ps and 650 ps,
the tile's tree left the link outputs up to 44 ps short and the link inputs
30 ps short (run ``clock-2``), so 60 ps and 40 ps of the held-back share went
to the two tiles.

The tile's constraints turn the shares into port delays. An output delay of
1111 - 33 - 180 = 898 ps leaves the sending tile 180 ps to its pin, and an
input delay of 1111 - 33 - 690 = 388 ps leaves the receiving tile 690 ps from
its pin. Every other tile port is registered inside the tile, which keeps
250 ps between the pin and the register, so those ports get
1111 - 33 - 250 = 828 ps. Every minimum delay is 0, so an input may change
at the clock edge and an output must not change before it. The 8 ps of hold
uncertainty is charged inside the tile.

In shift mode the clock period is 10 ns, and every port gets 4000 ps on each
side, as at the top. The tile's scan inputs come straight from the array's
``scan_in`` pins, so the tester's 4000 ps reach the tile's pins with only the
top's port buffer and wire added, and the tile keeps 10000 - 33 - 4000 =
5967 ps for these and its first flop. ``test_mode`` and ``scan_en`` are held
by case analysis in both modes, so their budgets time nothing.

=================== ================================================ ==== ============== ==============
Port group          Ports                                            Dir  func, max/min  shift, max/min
=================== ================================================ ==== ============== ==============
Link inputs         ``link_h_in``, ``link_v_in``, ``link_d_in``      in   388 / 0 ps     4000 / 0 ps
Command inputs      ``cfg_*``, ``ctl_*``, ``vit_*``, ``sym_data``,   in   828 / 0 ps     4000 / 0 ps
                    ``ld_*``, ``ta_*``, ``tx_*``, ``tb_rd_*``
Control inputs      ``rst_n``, ``tile_index``, ``test_mode``,        in   828 / 0 ps     4000 / 0 ps
                    ``scan_en``, ``scan_in``
Link outputs        ``link_h_out``, ``link_v_out``, ``link_d_out``   out  898 / 0 ps     4000 / 0 ps
Registered outputs  ``tb_data``, ``tile_busy``, ``scan_out``         out  828 / 0 ps     4000 / 0 ps
=================== ================================================ ==== ============== ==============

Seen from the array, a tile input must arrive no later than its input delay
after the clock edge, and a tile output is valid no later than the period
less its output delay: 213 ps after the edge for the link outputs and 283 ps
for the registered outputs in func mode, and 6000 ps in shift mode. The edge
is the mean clock arrival at the tile's registers. The budgets assume a
BUFx4 driver (``BUFx4_ASAP7_75t_R``) on every input and 5 fF on every
output. ``constraints/fec_tile.budget.sdc`` states the same budgets port
group by port group for a parent that reuses the tile, and the tile's
sign-off configuration states them too.

Size
----

The planned size is the size measured at synthesis with P = 10 (run
``counts-2``). A tile has 41,209 cells and five SRAMs, with 7,364
registers. The top's own logic has 15,236 cells and 3,330 registers, with
the tiles read as their timing views. The whole array is then 180,072 cells
and 20 SRAMs. The requirements gave about 27,000 cells a tile, 13,000 at
the top and 121,000 in all, but these were estimates. At the narrowest
accepted width the array is 1.5 times the estimate, the tile 1.53 times and
the top's own logic 1.17 times.

The table shows where the cells go. Each unit was synthesized alone with its
submodules, SRAM wrappers and clock gates, at the level's clock and with the
whole cycle on every port.

============================ ========= ========= ==========
Unit                         Instances Cells     Registers
============================ ========= ========= ==========
Border and edge store        1         12,744    3,304
Processing elements          16        7,492     728
APP and extrinsic values     1         7,388     835
Branch metrics               1         5,250     448
Banks and read port          1         2,839     651
Forward-metric store         1         1,922     511
Shuffle-exchange network     1         1,611     120
Turbo sequencer              1         1,431     471
Tile control                 1         904       254
Survivor words               1         357       64
Tile, units added up                   41,938    7,386
Tile, flat                             41,209    7,364
Traceback                    1         5,802     1,331
Turbo controller             1         3,801     890
Viterbi scheduler            1         2,490     509
Parser                       1         1,998     362
Output                       1         803       213
Reset, idle control, gate    1 each    83        22
Top, units added up                    14,977    3,327
Top, flat                              15,236    3,330
============================ ========= ========= ==========

The flat tile is 1.7% smaller than its units added up, because constants and
bits that no unit reads are removed across the unit edges. The flat top is
1.7% larger, because ``fec_array`` has glue logic and registers of its own
and its buses drive four tiles. You can repeat the table with ``make
unit-counts``, which writes it to ``units.rpt`` in the folder named by
``UNIT_COUNTS``.

Floorplan
---------

The tile is drawn as the SE copy ``u_tile1`` in R0, with the spine on its
west edge and the vertical neighbour on its north edge. Its core is 2738
sites by 418 rows (147.852 um by 112.86 um), inside a margin of 0.54 um, so
the tile is 148.932 um by 113.94 um.

The core size was set from the first synthesis of the full RTL at
``PM_W`` = 10 (run ``counts-1``), which gave 5590 um2 of standard cells. Scan
flops add 0.073 um2 to each of the 6332 flops (6052 um2), and the tree,
repair and hold cells are expected to add 12% up to routing (6780 um2). At
54% that needs 12550 um2 beside the 4365 um2 of the five SRAMs, so 16920 um2
of core. The RTL of run ``tile-3`` gives 5515 um2 of standard cells with
7136 flops, which leads to 6036 um2 with scan, 6760 um2 at routing and
16884 um2 of core, so the core still fits within 0.3%. The first routed
tile (run ``route-1``, 2778 sites) filled 53.0% of its free core, so the
core lost 40 sites of width, and the routed tile of run ``route-2`` fills
54.5% of it (6721 um2 of cells over 12322 um2).

================== ======== ======== ==============================================
SRAM               Place    Turned   Pins face
================== ======== ======== ==============================================
bank 0             south    MY       the first channel (16 um), east of bank 0
bank 1             south    R0       the first channel
bank 2             south    MY       the second channel, east of bank 2
alpha (64x256)     SE       R0       the second channel
bank 3             NE       R0       the logic to its west
================== ======== ======== ==============================================

The banks are taken in the order of their instance names. A strip of 10 um
along the spine edge is left south of the PE array for the port registers.
Bank 3 stands three rows below the north edge, so that the supply straps over
the east column meet cell rails there. Rows stop 1 um short of every SRAM,
and every row piece has a tap at each end and at most 25 um between taps.

Pins sit on the die edge, on M4 along the west edge and on M3 along the north
edge, 0.144 um apart. The link pins start 1 um from the north-west corner,
``link_h`` and ``link_d`` going south on the west edge and ``link_v`` going
east on the north edge. Output bit i stands next to input bit i, so that the
mirrored copies meet across the spine and the channel with a jog of one pin.
``clk`` is at the middle of the north edge, where the H-tree tap lands. The
sequencing, symbol, configuration, survivor read, reset, index and scan pins
follow on the west edge in groups below the links.

The top places the tiles as two mirrored pairs: ``u_tile0`` MY (SW),
``u_tile1`` R0 (SE), ``u_tile2`` R180 (NW) and ``u_tile3`` MX (NE). The
spine is 11.97 um and the channel between north and south tiles is
11.856 um, both under 12 um. The west tiles stand 0.018 um in from the die
edge and the channel is a quarter track short of 44 rows, so that the pins
of every mirrored copy fall on the top's M3 and M4 tracks. A south band of
10.8 um holds the input, parser, turbo control and reset, and a north band
of 8.1 um holds traceback and output. The die is then 309.87 um by
258.636 um, 1.198 times as wide as high. ``clk``, ``rst_n``, ``s_axis``, ``test_mode``, ``scan_en`` and
``scan_in`` leave the south edge at the spine with ``clk`` in the middle,
and ``m_axis`` and ``scan_out`` leave the north edge at the spine, on M5.
The tiles route M1 to M5. The top routes M2 to M7, keeps M6 and M7 for the
H-tree and the buses over the tiles, and puts its grid on M8 and M9. The
top uses the abstract and the timing views written from the routed tile,
one session a corner, from constraints that name no driving cell.

Scan
~~~~

Every flop but the two of the reset synchronizer becomes a scan flop after
the floorplan: DFFHQN is replaced by the SDFH of the same size and
threshold, under the same name. SDFH has only QN, so each chain inverts at
every stage. After a first global placement the flops are cut by place into
bands of equal count from south to north, and each band runs east in its
lower half and back west in its upper half, so that every chain starts and
ends at the spine edge. A tile has eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, and the top four more on ``scan_in[35:32]`` and
``scan_out[35:32]``. Placement repair builds the buffer tree of
``scan_en``.

The top orders its flops by clock branch first. The 2,730 flops behind the
top's clock gate come first in three bands, then the 598 free-running
flops in one, and the order is cut into four chains of 832 flops. The two
branches are matched at SS but part by up to 30 ps at FF, so a hop between
them needs hold buffers. Only chain 35 crosses, once, from the gated
branch to the free one.

Clock tree
----------

Each tile's tree starts at its ``clk`` pin in the middle of the north edge.
The top's H-tree on M6 and M7 reaches that pin in all four copies, and its
trunk runs up the spine from the south edge. The clock gates of the RTL
stay in place through synthesis and placement, so the placed timing already
sees them.

The tile's own tree is built from the tap with SLVT buffers (BUFx4, BUFx8 and
BUFx12f) on M5 wire values, in sink clusters of up to 30 registers and
40 um. It has twelve levels, most of them behind the chain of clock gates,
and gives about 290 ps of latency at SS. The tree's OCV against the mean
arrival is what moved the link budgets (run ``clock-2``). The path-metric and
stage-A registers must stay within 20 ps of the tile's mean latency, and
``make check-targets`` measures this on the routed tile.

The top's H-tree is laid by ``flow/fec_array/htree.tcl`` from the tiles'
clock pins, so it follows the floorplan and rebuilds itself on any run:

================== ===================================== =================================================
Buffer             Place                                 Drives
================== ===================================== =================================================
``htree_trunk``    spine, 2 um above the south edge      the trunk up the spine (M7)
``htree_center``   spine, middle of the channel          the bar along the channel (M6)
``htree_tap_west`` channel, between the west tiles' pins ``u_tile0`` and ``u_tile2`` (M7 legs)
``htree_tap_east`` channel, between the east tiles' pins ``u_tile1`` and ``u_tile3`` (M7 legs)
``htree_own``      spine, below the centre               the tree of the top's registers on the free clock
``htree_gates``    spine, above the centre               the top's clock gate and the tree behind it
================== ===================================== =================================================

The script needs the following from the floorplan:

- the four tiles, placed, all of one master, and each in R0, MY, MX or
  R180, the mirror of its neighbour across the spine and across the channel
  (``u_tile1`` is ``u_tile0`` flipped about the spine, ``u_tile2`` is
  ``u_tile0`` flipped about the channel)
- the tiles' ``clk`` pins at mirrored places, so that the west and east
  pins share their x and the south and north pins their y, with the middle
  between them within one site of the die's middle
- a free row at every buffer's place, with no tile, other macro, fixed or
  firm cell or hard blockage there

Each buffer is centred on its point and snapped down to a site in the row
that holds the point. The taps therefore mirror each other within two sites
(0.072 um on this floorplan), and the buffers on the spine sit within one
site of its middle. Every buffer of the H-tree is a BUFx12f (SLVT), the same
cell as the root of the top's own tree. The nets of the trunk, the bar and
the taps are routed on M6 and M7, above the tiles' own layers, with the two
tap nets held to equal length. ``htree_own`` and ``htree_gates`` stand
2.16 um (eight rows) below and above the centre buffer.

The top's own registers hang from two branches of the trunk, ``htree_own``
for those on the free clock and ``htree_gates`` for the clock gate and the
registers behind it, since the tree builder does not balance a gated branch
against a free one. After their trees are built, the clock stage puts BUFx4
delay buffers in ahead of each branch buffer, one at a time and each 1.08 um
further from the spine in the branch buffer's row, until the mean latency of
that branch's registers matches the arrival at ``u_tile0``'s pin plus the
tile's own mean register latency (written by the tile's final stage). A
buffer that overshoots by more than half its delay is taken out again, and
no branch gets more than 24.

The script refuses a floorplan that it cannot make symmetric. It stops with
an error that names the cause: a missing or unplaced tile, tiles of
different masters, a tile turned by a quarter or not the mirror of its
neighbour, a clock pin away from the mirror of the others, pins whose middle
is off the die's middle, and a buffer place without a row or with a cell,
macro or blockage in it.

You can rebuild the tree alone with ``make array-htree``. It takes the
placed top, or the database that ``HTREE_DATABASE`` names, and first takes
out any tree that is there, delay buffers included. It then lays the tree
with ``htree.tcl`` and its wire rules, legalizes the cells under the new
buffers, routes the five nets from the ``clk`` port to the tiles' pins
globally and in detail while every other net stays unrouted, and extracts
them. The own branches get no tree and no delay buffers. The level's
``reports/htree.rpt`` lists the tap arrivals at SS and FF, the spread and
the insertion delay to the taps, and PASS or FAIL lines for the tap spread
at SS, the router's violations on the tree's nets, the extracted wires of
each net, the buffers and the wires. Buffers pass at the mirror limits
above and with one master. Wires pass when the two tap nets, the two halves
of the bar and the two legs of each tap differ by at most 1 um. The report
also names ``reports/htree_tree.txt``, which lists the buffers and the
nets' pins as laid. The target exits with an error when any line fails or
the floorplan is refused.

On this floorplan the rebuilt tree reaches the taps at 105.6 ps with a
spread of 0.3 ps at SS (run ``htree-1``). Note that these figures lack the
coupling to the signal wires beside the trunk and the bar, which the full
route adds. Measured the same way in that run, the routed top gives
115.7 ps and 0.6 ps before run ``hold-1`` and 118.9 ps and 1.9 ps after it.

The targets are a tap spread of 15 ps, 100 ps of skew between any two flops
of the flat design, and 600 ps of insertion delay, all at SS.
``make flat-timing`` measures them on the routed design.

Power grid
----------

The tile's grid has cell rails on M1 and M2 and straps on M5, 0.12 um wide,
with VDD and VSS 0.192 um apart every 5.4 um. The M5 straps run over the
SRAMs, join their M4 supply pins, and reach the die edge, where they are the
tile's supply pins. The top has rails in its own rows, M5 straps in the spine,
the channel and the bands, and a mesh of 1.5 um straps on M8 and M9, 1 um
apart, each net every 5 um, so that every bump pad lies over straps of its
own net. The technology LEF asks 1 um of spacing beside a wire on M8 or M9
that is 1 um wide or more, along a parallel run, so 1.5 um is the widest
strap that the 5 um pitch allows. Via
stacks of at most four rows join the mesh to the tiles' M5 straps, since
their M6 pads may be at most 0.64 um high. M6 and M7 carry no straps. The
first mesh (1.6 um straps, each net every 20 um on M8 and 10 um on M9) let
the top drop 3.0% on VDD and 3.7% on VSS at the bumps. A mesh of 2 um straps
0.5 um apart dropped 1.01% and 1.02% for the two bump placements below (run
``signoff-2``), but the router flagged all 222 of its gaps for spacing,
although the sign-off's DRC deck passed them.
The present mesh drops 1.18% with the first bump at (25, 25) um and 1.16%
with it at (0, 0) um (run ``grid-1``). The static IR drop of 3% per rail is
shared as 1% in the tile and 2% at the top.

The top is fed only at the chip's supply bumps, never at every strap. Until
chip integration confirms them, the grid is designed for flip-chip bumps on a
50 um square grid, VDD and VSS alternating in a checkerboard, with each bump
fed over a 16 um square of M9 strap. The device carries two arrays, whose
origins fall at different points of that grid, so the M8 and M9 mesh is sized
for both placements: bump centres at (25 + 50 i, 25 + 50 j) um and at
(50 i, 50 j) um from the array's lower-left corner. The static drop is judged
at the worse of the two. The SRAMs alone draw 4 x 2.5 + 3 mW a tile, 52 mW in all, or 83 mA at 0.63 V, so the 12.6 mV of
the top's share leaves at most 0.15 ohm of effective grid resistance before
any logic current is counted.

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a fix found after
the base layers are made changes only metal and vias. The spares are RVT
cells of the kinds that the 1.2 netlists use for control and datapath logic,
placed in clusters on a regular grid, with every input tied low through a
tie cell of its group and every output left open. Each cluster holds six
groups, and each group sits in one run of free sites with its own
``TIELOx1_ASAP7_75t_R`` in the middle, so that its tie net stays on the
cells it ties.

===== ========================== =============================================
Group Cells                      Use in a fix
===== ========================== =============================================
1     ``SDFHx1`` (``flop``)      A register; the level's logic uses ``SDFHx1``
2     ``ICGx1`` (``icg``)        A clock gate
3     ``XOR2x1``, ``XNOR2x1``    Parity, compare and count logic
4     ``AOI22x1``, ``OAI22x1``   Muxes and two- to four-input functions
5     ``NAND2x1``, ``NOR2x1``    Gating and decodes
6     ``BUFx2``, two ``INVx2``   Buffering, inversion, and an inverter pair as
                                 a delay or a repeater
===== ========================== =============================================

A cluster takes 7.02 um of row (1.895 um2), tie cells included. The tile has
56 clusters on an 8 x 7 grid over its core (18.5 um by 16.1 um), and a
centre that falls on an SRAM moves just outside the SRAM's nearest edge. The
top has 25 clusters: seven along each of the south band, the channel and the
north band, and four more up the spine. That is 106.1 um2, or 1.59% of the
tile's standard-cell area of 6,679.6 um2, and 47.4 um2, or 1.75% of the top's
2,710.4 um2. The tile's utilization becomes 55.6%, inside its band of 54 +/- 2
points. The spares and their ties leak 1.0 uW in a tile and 0.5 uW at the top
at SS in the idle window, 4.5 uW in all, which is 0.19% of 1.2's 2.315 mW.

The spares keep clear of the 1.2 layout. A cell goes only where no wire or
via of another net lies on M1 or M2 within 0.1 um, so that the router can
reach its pins, and no clock net, port net or net within 10 ps of the worst
setup or hold slack at SS or FF has a wire on M1 to M5 within 0.3 um. The
tie nets are routed on M1 and M2 only, below every clock wire. The port
budgets count from the register whose clock arrival lies nearest the mean,
and in the 1.2 tile the two nearest lie 0.011 ps and 0.019 ps from it, so a
change of hundredths of a picosecond on their clock branch would move the
reference, and every port's slack, by 2.7 ps at SS. The spares therefore
keep 2 um clear of the last two clock nets of the 20 registers nearest the
mean (run ``eco-3``).

Free runs that meet these rules are scarce, so a cluster's groups spread
around its centre. A logic cell of the tile has a spare of each kind within
25 to 47 um, and within 14.4 to 25.2 um for 95% of the cells; at the top the
figures are 35 to 39 um and 27 to 29 um, since the bands and the channel are
long and thin. A whole cluster lies within 52.5 um of every tile cell
(36.1 um for 95%) and 42.4 um of every top cell (``make spare-reach``). A fix pays for the detour. Two spare
inverters taken into a net cost 30 ps of setup slack at SS with the load
1.8 um from them, 64 ps at 15 um and 223 ps at 38 um (run ``spare-use-1``).
At 1111 ps a period, a path with 230 ps of slack can take a spare of any
kind, and most fixes find one nearer. A fix on one of the 1,416 tile
endpoints within 50 ps of failing (run ``eco-2``) must use a spare beside it,
or else it needs new base layers to resize a cell or to place a new one.

Spare flops and clock gates have their clock pins tied low. Joined to the
nearest clock leaf instead, as clock sinks, they changed 78 to 83 leaf nets
of the tile, which the router then routed afresh. Both kinds passed the
sign-off's constrained, clocks and slack checks on a scratch tile (run
``eco-3``), and the tied kind was chosen because it leaves every clock net
as it was. A fix that needs a register connects the spare flop's ``CLK`` to
the nearest leaf of the right clock gate in metal, reroutes that leaf, and
times the leaf's registers again at both corners. The spare flops lie
outside the scan chains, and the scan trace reports them as such (56 a tile,
249 in the array).

Every spare, tie cell and tie net has the prefix ``spare_``: cell
``spare_<cluster>_<kind>``, tie cell ``spare_<cluster>_tielo<group>`` and tie
net ``spare_<cluster>_tie<group>``. ``make handoff`` lists them in each
level's ``spares.txt`` with master, place and tie net.

RTL freeze
----------

The RTL is frozen at commit ``e365ee4``, with the outline below. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and the change's commit names it.

============================== ==============================================
Item                           Frozen value
============================== ==============================================
Tile (``fec_tile``)            148.932 um x 113.94 um, core 147.852 um x 112.86 um
Partition utilization          54.5% of the core less the SRAMs (run ``route-2``)
Die (``fec_array``)            309.87 um x 258.636 um, 1.198 wide over high
Die area                       80,143 um2 (0.0801 mm2)
Spine and channel              11.97 um and 11.856 um
Path-metric width              ``PM_W`` = 10
============================== ==============================================
