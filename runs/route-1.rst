route-1: both levels routed, merged to GDS and timed flat
=========================================================

The tile was taken from the placed netlist through its tree (``clock-2``),
global and detailed routing on M2 to M5, repair on extracted wires and fill,
and merged with the cells' GDS. Its abstract and Liberty views were written
from the routed tile, one session a corner. The top was then synthesized on
those views, placed, given its H-tree and own tree, routed on M2 to M7 and
merged with the tile's GDS. The tile's core was 150.012 um wide in this run.

The first routed tile failed two electrical items in the sign-off's timing
group (run with ``--only slack,clocks,electrical,parasitics``):

::

    fail slew/func/SS: 4 pins over; worst rebuffer7710/A 0.3275 ns (at most 0.32)
    fail port_buffers: 220 ports meet logic with no buffer or pad between

Placement now puts a buffer on every port (``buffer_ports``) and repairs the
limits with a margin of 10% at placement and on the extracted routes. With
that, the tile's setup slack in the sign-off's timing rose from +3.2 ps to a
pass in all 36 items, and electrical passed.

Both routes finished with no violations of the router's checker. The top's
global route exceeds the adjusted capacity on 340 gcell edges by 341 tracks,
all within the edges' free tracks, so no edge overflows its real capacity
(design review DR-9).

Flat timing (``make flat-timing``) with both levels' extracted parasitics:

============= ======== ======== ================================
Mode, corner  Setup    Hold     Worst link (setup, hold)
============= ======== ======== ================================
func, SS      +13.2    +26.1    +171.8 (diagonal), +144.9
func, FF      +377.8   +8.8     +549.4, +78.1 (across the spine)
shift, SS     +1511.1  +26.1
shift, FF     +1723.3  +7.9
============= ======== ======== ================================

All figures are in ps, WNS, with no failing endpoint (TNS 0). The worst
setup path at SS is inside a tile (``u_extrinsic``), not on a link. The
clock figures at SS are a tap spread of 1.0 ps, 88.5 ps of skew over
31,874 flops (345.2 to 433.7 ps), and 433.7 ps of insertion delay.

The layout targets (``make check-targets``) all pass:

================================ ============================ ==========
Target                           Figure                       Limit
================================ ============================ ==========
Partition utilization            53.0%                        54% +/- 2
Link registers from tile mean    -10.3 to +8.5 ps             20 ps
Spine, channel                   11.970 um, 11.856 um         12 um
Outline                          314.190 x 258.636 um, 1.215  1.0 to 1.3
SLVT, tile and whole design      12.3%, 11.4%                 28%
Hold cells, whole design         1.82% of cell area           10%
================================ ============================ ==========

The top's own registers were delayed by six BUFx4 buffers to 334.5 ps, against
332.0 ps for the tiles' registers. The utilization is a point under the
target, so the tile's core is narrowed by 2.16 um for the outline that is
frozen (``route-2``).

Not checked in this run: the full sign-off of the top, idle power, and the
second bump alignment of the grid.
