array-1: first placed top
=========================

The top went through synthesis, floorplan, scan replacement, placement and
chain stitching on the RTL of commit ``dbb5ea0``, with the tiles as the
abstract and slow-corner view written from the placed tile of ``tile-2``.
Every figure inside the tiles rests on that placed view, so the top's figures
are estimates until the tile is routed.

=================================== ===================================
Figure                              array-1
=================================== ===================================
Synthesis cells (top's own)         14,239
Synthesis registers                 3,292
Placed WNS, clock paths             +94.5 ps
Placed TNS                          0
Hold, ideal clock                   +14.2 ps
Die                                 314.172 by 258.66 um (1.21)
Spine, channel                      11.988 um, 11.88 um
Utilization of the free core        20.7%
Chains                              4 of 822 and 823 flops
=================================== ===================================

The worst clocked path of the top is in the interleaver, from
``u_turbo.pair_loaded`` through a carry chain into ``u_turbo.u_qpp``:

::

    u_turbo.pair_loaded[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   112.5  112.5
    _23677_/CON (FAx1_ASAP7_75t_R) .. _23683_/CON               seven full adders
    _23718_/Y (OA332x1_ASAP7_75t_R)                            67.3  920.0

``rst_n`` reaches the reset synchronizer and, in the netlist as timed, logic
behind the test-mode bypass, because the synthesized gates merge the bypass
multiplexer with later logic so that case analysis on ``test_mode`` does not
cut the arc. Its maximum delay of 1111 ps holds with 127 ps to spare.

The floorplan check passed. The two synchronizer flops stay off the chains.

Not checked: paths inside the tiles (their view is timed with an ideal
clock), the H-tree, routing and the grid's drop.
