Interface
=========

The array has one clock, ``clk``, and one reset, ``rst_n``. Soft symbols and
packets enter on a 64-bit AXI4-Stream slave (``s_axis``). Decoded bits,
readback columns and error reports leave on a 32-bit AXI4-Stream master
(``m_axis``). A beat is transferred on a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both high.

Top-level ports
---------------

================== ===== ====== ==========================================
Port               Width Dir    Function
================== ===== ====== ==========================================
``clk``            1     in     Clock, 1.111 ns in ``func`` mode
``rst_n``          1     in     Reset, active low
``s_axis_tdata``   64    in     Packet data, byte 0 in bits 7:0
``s_axis_tvalid``  1     in     Beat valid
``s_axis_tready``  1     out    Beat accepted
``s_axis_tlast``   1     in     Last beat of a packet
``m_axis_tdata``   32    out    Output data
``m_axis_tvalid``  1     out    Output beat valid
``m_axis_tready``  1     in     Output beat accepted
``m_axis_tlast``   1     out    Last beat of a block, readback or report
``m_axis_tuser``   8     out    Beat kind, stream, error flag and tag
``test_mode``      1     in     Test mode: clock gates on, reset
                                synchronizer bypassed
``scan_en``        1     in     Scan shift enable
``scan_in``        36    in     Scan chain inputs
``scan_out``       36    out    Scan chain outputs
================== ===== ====== ==========================================

``test_mode`` and ``scan_en`` are held low in functional operation.

Output sideband
---------------

========= ====================================================================
Bits      Meaning of ``m_axis_tuser``
========= ====================================================================
1:0       Kind: 0 Viterbi data, 1 turbo data, 2 survivor readback, 3 error
          report
2         Stream (Viterbi: 0 or 1), block (turbo: 0 for A, 1 for B), or
          the readback's stream. Zero in an error report.
3         The block's input packet was malformed (see below). Zero in a
          readback or error report.
7:4       Tag of the stream or block from the packet header. In an error
          report, header bits 59:56, which for a codeword or turbo packet are
          the tag of stream 0 or block A. Zero in a readback.
========= ====================================================================

Packets
-------

Every packet starts with a header beat. Bits 63:60 of the header give the
packet type. All fields are unsigned unless stated otherwise. Bits not listed
are reserved and must be zero.

Configuration (type 1)
~~~~~~~~~~~~~~~~~~~~~~

A configuration packet is exactly one beat, with ``s_axis_tlast`` high.

======= ==================================================================
Bits    Field
======= ==================================================================
63:60   1
59:58   Mode: 0 idle, 1 Viterbi, 2 turbo
57      Turbo algorithm: 1 log-MAP, 0 max-log-MAP
56:53   Turbo iterations, 1 to 15
52:46   Viterbi generator polynomial 0 (must not be zero)
45:39   Generator polynomial 1 (must not be zero from release 1.4)
38:32   Generator polynomial 2 (zero for rate 1/2 codes)
31:29   Puncturing period minus one (period P = 1 to 8)
28:5    Puncturing mask: bit 5 + 8j + p keeps the symbol of polynomial j
        at phase p when g_j is not zero
4       Forced-label test mode (see the specification)
======= ==================================================================

The registers take these values at reset: mode 0, max-log-MAP, one iteration,
polynomials 0o171, 0o133 and 0, period 1, mask bits of polynomials 0 and 1
set, forced label off. A configuration with mode 3, zero iterations or
polynomial 0 equal to zero is rejected with error code 2 and leaves the
registers unchanged. So is one with a phase p of the period (p = 0 to P - 1)
in which no polynomial j has g_j not zero and mask bit 8j + p set. A mask bit
of a zero polynomial therefore keeps nothing. From
release 1.4 a configuration whose polynomial 1 is zero is rejected in the
same way, whether polynomial 2 is zero or not, and one with polynomials 0
and 1 both zero gives a single error beat. Release 1.3 and earlier releases
accept a zero polynomial 1 without a report and decode with it, although
with polynomial 2 also zero the code has rate 1 and the decoded bits carry
no protection.

Viterbi codeword pair (type 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ==================================================================
Bits    Field
======= ==================================================================
63:60   2
59:56   Tag of stream 0
55:52   Tag of stream 1
51:40   N0, trellis steps of stream 0, including the six tail steps
39:28   N1, the same for stream 1
======= ==================================================================

A length of zero leaves that stream unused. Otherwise a length must lie
between 7 and 4095. A header with both lengths zero, or a length from 1 to 6,
is rejected with error code 3 and the packet is discarded.

A codeword packet while the mode is not Viterbi, or a turbo packet while it
is not turbo, is rejected with error code 1 and discarded.

The beats after the header carry 8-bit signed soft symbols, eight a beat,
byte 0 first. A positive symbol favours code bit 0. A symbol of polynomial j at
phase p is sent when g_j is not zero and mask bit 8j + p is set; the others
are punctured and not sent. The symbols are ordered by *items*. For a stream of N steps the
first item is the single step 0 when N is odd; every other item is a pair of
steps. The packet sends item 0 of stream 0, item 0 of stream 1, item 1 of
stream 0 and so on, skipping a stream whose items are used up. Inside an item
the symbols follow step order and, within a step, polynomial order. The
puncturing phase of step k is k mod P, counted from the stream's own step 0.
The last beat is padded with zero bytes.

Turbo block pair (type 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

======= ==================================================================
Bits    Field
======= ==================================================================
63:60   3
59:56   Tag of block A
55:52   Tag of block B
51      1 when block B follows block A, 0 for block A alone
50:46   K / 64, from 4 to 31, or 0 for K = 2048
45:35   QPP coefficient f1, odd and less than K
34:24   QPP coefficient f2, even and less than K
======= ==================================================================

A header whose K, f1 or f2 is out of range is rejected with error code 3 and
the packet is discarded. f1 and f2 must also make the interleaver
pi(i) = (f1 i + f2 i^2) mod K a permutation of 0 to K - 1, as the pairs of
3GPP TS 36.212, Table 5.1.3-3, do. The header check does not test this, so a pair such as K = 320, f1 = 1, f2 = 2 is accepted.
Its decisions are not defined, although each block still gives K of them, and
the packets after it are not affected.

Each block sends, for k = 0 to K-1, the systematic, parity-1 and parity-2
symbols of position k (three bytes), then twelve tail bytes: x(K), z(K),
x(K+1), z(K+1), x(K+2), z(K+2) of encoder 1 and the same six of encoder 2. Parity 2 at position k is the second encoder's output at
interleaved position k. Block B starts at the byte after block A's last tail
byte. The last beat is padded with zero bytes.

Survivor readback (type 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ==================================================================
Bits    Field
======= ==================================================================
63:60   4
59      Stream
58:50   First column, 0 to 511
48:40   Number of columns minus one
======= ==================================================================

A readback packet is exactly one beat. Each column leaves as eight beats of
kind 2. Beat b of a column carries column bits 32b+31 to 32b, and bits
64t+63 to 64t of the column are the survivor word of tile t. The last beat of
the readback has ``m_axis_tlast`` high. Columns wrap from 511 to 0.

Errors
------

A malformed packet produces one beat of kind 3, with ``m_axis_tlast`` high.
Its data holds the error code in bits 31:28 and header bits 63:36 in bits
27:0.

==== ======================================================================
Code Cause
==== ======================================================================
1    Unknown packet type; the packet is discarded
2    Configuration field out of range, including a zero polynomial 1 from
     release 1.4; the registers are unchanged
3    Length or turbo header out of range; the packet is discarded
4    Configuration or readback packet longer than one beat; it is discarded
==== ======================================================================

A packet that fits two codes gives one error beat. A configuration that is
out of range and also longer than one beat gets code 4. A codeword or turbo
packet in the wrong mode whose lengths, K, f1 or f2 are also out of range
gets code 1.

A codeword or turbo packet whose ``s_axis_tlast`` comes early is completed
with zero symbols (erasures). One whose ``s_axis_tlast`` comes late has the
extra beats discarded. In both cases the outputs of its blocks carry the
malformed flag (``m_axis_tuser`` bit 3), and no error beat is sent. A
long codeword's early output can leave before the parser has seen the
packet's end, so those beats can lack the flag; the beats of each block's
final traceback, and every beat of a turbo block, carry it.

Output
------

A Viterbi codeword of N steps gives N - 6 decoded bits, packed 32 a beat with
the first bit in bit 0. The last beat is padded with zeros and has
``m_axis_tlast`` high. Beats of the two streams' codewords can interleave;
``m_axis_tuser`` tells them apart. A turbo block gives K hard decisions in
natural order, 32 a beat, block A's beats before block B's. Bit k of the
block is bit k mod 32 of beat k / 32. A decision is 1 where the last
half-iteration's a-posteriori value is negative.

Ordering
--------

``s_axis_tready`` is high whenever the parser can take a beat, whether or not
``s_axis_tvalid`` is high. Packets take effect in the order in which they
arrive. A configuration, readback or rejected packet is held at the parser,
with ``s_axis_tready`` low, until every earlier block has left the array: its
decoding, traceback and output are complete. The configuration then takes effect, or the
readback or error beats are sent. A readback keeps ``s_axis_tready`` low
until it has read its last column, and the next packet is taken as soon as it
has, without waiting for the readback's beats to leave. The readback thus
returns the columns as they were before any later codeword pair, and no beat
of a later packet leaves before the readback's last beat. A codeword pair can
follow another pair at once, and its decoding overlaps the earlier pair's
final traceback. A turbo pair can follow another turbo pair at once; its
loading overlaps the earlier pair's output. Output beats of one stream or block keep their order.

Reset
-----

``rst_n`` is sampled by a two-flop synchronizer on ``clk``. The ports close
first: ``s_axis_tready`` and ``m_axis_tvalid`` fall right after the second
rising edge that sees ``rst_n`` low, so a transfer can still complete on the
first two edges. The internal reset starts one cycle later, and it clears such
a transfer with every other packet in flight. The ports stay closed until
every tile has left reset. The reset also clears the configuration registers,
the column pointers and the output queue; SRAM contents are kept. ``rst_n``
must stay low for at least four clock cycles. After the release,
``s_axis_tready`` rises right after the 16th rising edge of ``clk`` that sees
``rst_n`` high, so the first beat, which is taken as a header, can be accepted
on the 17th. In
``test_mode`` the synchronizer is bypassed and ``rst_n`` acts directly.
