hold-1: the top's hold cells by cause
=====================================

Run ``route-2`` repaired the top's hold in shift mode with 20 ps in hand and
left 3,300 hold cells in the top, 9.01% of its own cell area. This run finds
which paths needed them, fixes each class at its cause, and keeps only the
margin that the timers are measured to differ by.

Paths that miss without the margin
----------------------------------

Timed in shift mode at FF on the top's routed database before the shift
repair (``5_1_route.odb``, extracted), one endpoint missed hold and 162
more lay within 20 ps:

::

    -6.6  rst_n -> u_reset.u_sync.stage1$_DFF_P_/D
    13.0  u_traceback.ro[1][10]$_DFFE_PP_/QN -> u_traceback.out_info[1][27]$_DFFE_PP_/SI
    13.5  u_turbo.u_read.pipe_slot[0]$_DFFE_PP_/QN -> u_traceback.cur_col[0][2]$_DFFE_PP_/SI

The 162 were all scan hops inside the top. Nothing failed at SS. The repair
with 20 ps in hand found 158 endpoints and inserted 1,212 buffers for them.

The same endpoints were then timed flat (both levels' netlists and SPEF)
and in the top's own session on the final layout. Register-to-register
paths read the same in both, to 0.1 ps, over 4,122 endpoints. Every path
from an input port read exactly 13.0 ps less hold slack flat. The input
budgets count from the mean clock arrival, which flat timing takes over all
32,786 flops and the top's session over its own registers. At FF the first
lies 13.0 ps earlier.

Most of the top's other hold cells had come in before the shift repair,
from the functional repairs of the clock and route stages, and sat on scan
hops. The SI pin's hold check applies in both modes. The top's registers
hang from two branches of the trunk, the free one and the one behind the
top's clock gate, whose delays are matched at SS. At FF they part by up to
30 ps. The chains were stitched by place alone, so they crossed between the
branches 503 times, and each crossing took about three hold buffers.

Fixes
-----

- The shift repair sets every input's minimum delay 13.0 ps below the
  budget, so that it times inputs as flat timing does, and keeps the 5 ps
  margin of the other repairs (``flow/fec_array/route_shift.tcl``).
- The top's four chains are stitched one clock branch after the other,
  each branch in bands by place (``flow/fec_array/place.tcl`` and
  ``flow/fec_array/scan_order.tcl``). The chains hold 832 flops each, as
  before, and one crossing remains, from the gated branch to the free one
  in chain 35. It needs no hold buffer, so no lockup latch was added.
- The tile chains enter and leave the top only at ports, so they cross no
  branch of the top.

The ``rst_n`` path is the one real miss. The shift repair now puts 12
buffers on it and leaves 9.7 ps flat.

Results
-------

Figures come from ``make flat-timing`` and ``make check-targets`` on each
final layout, and the causes from the hold cells' fan-in and fan-out in the
top's final database. The middle column has the shift repair's offset
alone, the last both fixes.

=========================================== ========== ========== ==========
Figure                                      route-2    offset     hold-1
=========================================== ========== ========== ==========
Hold cells, scan hops across the branches   1,784      1,479      0
Hold cells, scan hops within a branch       898        40         25
Hold cells, input ports                     173        173        200
Hold cells, tile outputs into the top       60         57         72
Hold cells, other logic of the top          385        354        370
Hold cells of the top                       3,300      2,103      667
Share of the top's cell area                9.01%      6.09%      1.96%
Top's standard-cell area (um2)              2,964.2    2,872.0    2,773.3
Hold cells, whole array                     2.52%      2.22%      1.82%
Buffers of the shift repair                 1,212      15         12
Flat hold, func FF (ps)                     +7.9       +7.9       +7.9
Flat hold, shift FF (ps)                    +7.9       +6.4       +7.9
Flat hold, shift FF, top's own ends (ps)    +8.6       +6.4       +9.7
Flat setup, func SS (ps)                    +24.3      +22.8      +28.5
Tap spread, flop skew (ps)                  0.6, 47.5  0.6, 47.5  1.9, 44.9
=========================================== ========== ========== ==========

The scan hops within a branch include those from the ports into the top's
chains. The flat hold of the whole design at FF stays +7.9 ps in both modes,
on a scan hop inside the tiles. The top's worst ends after ``rst_n`` are
scan hops at +14.1 ps.

Not checked in this run: the sign-off command on this layout, and the scan
shift simulation of the new chain order (both are in the whole runs that
follow).
