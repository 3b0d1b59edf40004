Interface points checked in simulation
======================================

Nine statements of the interface and specification were open or untrue,
and the documents were corrected to what the design does. The RTL was read
for each of them, and the array was simulated to settle the ones that carry
cycle counts or that the testbench does not check. Every run used the 1.1
RTL and bench (``make eco-sources``), which 1.2 and 1.3 keep.

The workload test of the kept bench gives the turbo rate of the README's
targets. Its log has these lines for the two pairs at K = 2048 and four
iterations, which are 4267 and 4266 cycles from the last input beat to the
first output beat:

::

   workload turbo pair 0: last input beat in cycle 16523, first output beat in cycle 20790
   workload turbo pair 1: last input beat in cycle 26914, first output beat in cycle 31180
   FIGURE turbo_app_per_cycle 7.680

The other figures come from two probe tests added to a scratch copy of the
bench, which was not kept, because the change is to the documents alone.
They print the cycles and the sideband of the beats. Only the workload
figures above can be rebuilt from the repository.

Turbo latency at the ports
--------------------------

Each pair was sent at the full input rate after the earlier traffic had
left, with ``m_axis_tready`` high. The offset is the latency less
(4 I - 1) P + W + L + G. The gap runs from the last backward command
(``tx_valid``) to the first decision read.

===== === ======= ====== ====== ===
K     I   Latency Offset Gap    G
===== === ======= ====== ====== ===
256   4   763     78     22     6
256   2   426     78     22     6
320   4   827     79     18     2
320   2   459     79     18     2
384   4   923     79     16     0
512   4   1195    79     16     0
640   2   779     79     16     0
1024  4   2219    79     16     0
2048  4   4267    79     16     0
===== === ======= ====== ====== ===

The offset is 78 or 79 in the same configuration (K = 2048 in the workload
test gave 78 for its second pair), because the forward sequencer starts only
in an even run cycle. The specification now gives (4 I - 1) P + W + L + G +
78 cycles, or one more. The read-out gap is 16 + G, since the period's
padding follows the last backward command.

Other points
------------

A readback of 250 columns (2,000 beats) was followed at once by a codeword
pair. ``s_axis_tready`` fell with the readback's header and rose after its
last column had been read. The pair's header was taken in the cycle that the
readback's last beat left, and the bench found the readback's columns as
they were before the pair.

::

   readback accepted 39711, last readback push 43713, readback output first 39725 last 43716 (2000 beats);
   next pair header accepted 43716, its first output 44195

A pair at K = 320 with f1 = 1 and f2 = 2, which is no permutation, was
accepted. Each block gave 10 beats with ``m_axis_tlast`` on the tenth, and 17
of the 20 beats differed from the model. The regular pair after it matched
the model in all 20 beats.

These packets were rejected with the codes below, which the bench checked,
and the probe printed their sideband.

============================================================= ==== =========
Packet                                                        Code tuser
============================================================= ==== =========
Configuration with mode 3 and one extra beat                  4    c3
Codeword pair in turbo mode with N0 = 3                       1    93
Turbo pair in Viterbi mode with K = 128                       1    b3
Period 2, phase 1 kept only by a mask bit of polynomial 2 = 0 2    43
============================================================= ==== =========

Bits 7:4 of each are header bits 59:56 and bits 3:2 are zero. The same
configuration with polynomial 2 set to 0o165 was accepted. A readback beat
of stream 1 had ``m_axis_tuser`` 06. Over 200 idle cycles with
``s_axis_tvalid`` low, ``s_axis_tready`` was high in all 200.

What was not checked
--------------------

The kept bench checks only bits 1:0 of ``m_axis_tuser`` on error and
readback beats, so the sideband bits of these beats rest on the probe above
and no test holds them. The latency was measured only with no input gaps and
no output stalls. The point on the reset (design review row DR-12) was
checked against ``fec_reset_ctrl`` and the interface, with no new run.
