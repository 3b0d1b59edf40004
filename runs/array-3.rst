array-3: top with the reset bypass in cells
===========================================

The top was synthesized and placed again on commit ``87e2c7d``, in which the
reset synchronizer's wrapper instantiates an inverter and six AND-OR cells
for the test-mode bypass of the synchronizer and of the reset pipeline, and
synthesis keeps them. In ``array-2`` synthesis had merged the bypass
multiplexers with later gates (inside a kept wrapper it built them as OA222
gates with a consensus term), so the case analysis on ``test_mode`` left
``rst_n`` reaching 3110 registers. The tiles are the same as in ``array-2``.

=================================== ============= =============
Figure                              array-2       array-3
=================================== ============= =============
Synthesis cells (top's own)         15,304        15,235
Endpoints under the reset's delay   3110          14
Placed WNS                          +114.3 ps     +96.6 ps
Placed TNS                          0             0
Hold, ideal clock                   +12.5 ps      +15.4 ps
Utilization of the free core        21.5%         21.5%
=================================== ============= =============

The endpoint counts are the ``excepted_endpoints`` figure of the top's early
sign-off run on the synthesized netlist. The worst path now runs inside the
Viterbi scheduler (``u_sched.pf_phase_a`` to ``u_sched.pf_need``) and meets
the clock by 96.6 ps; the paths from ``rst_n`` end at the synchronizer's
first flop and the bypass cells. The floorplan check passed, with the two
synchronizer flops off the chains.

Not checked: paths inside the tiles, the H-tree, hold repair and routing.
