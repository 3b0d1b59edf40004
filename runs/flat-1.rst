flat-1: first flat timing of the array
======================================

``make flat-timing`` times the whole array flat, one session for each mode
(``func``, ``shift``) and corner (SS, FF). Each session links the top's
netlist with four copies of the tile's, reads the top's SPEF and the tile's
SPEF once for each of ``u_tile0`` to ``u_tile3``, reads the mode's
constraints of the top and propagates the clock. It stops as not measured
when an input is missing or when a driver of a timed net has no parasitics.
It then prints WNS and TNS for setup and hold, the five worst ends of each,
the worst setup and hold slack of the twelve link buses by sending and
receiving tile, and, in ``func`` mode at SS, the tap spread, the flop skew
and the insertion delay. The full paths are written to
``build/targets/reports/``.

The scripts of commit ``ff8708a`` were run on the first routed tile (final
netlist and extracted SPEF) under the placed top of ``array-3``. The top is
not routed and has no clock tree, so its parasitics were estimated from its
placement (``ESTIMATE=fec_array``) and every figure of this run is an
estimate::

    make flat-timing CORES=4-5 THREADS=2 ESTIMATE=fec_array \
      TILE_NETLIST=build/targets/inputs/fec_tile_6_final.v \
      TILE_SPEF=build/targets/inputs/fec_tile_6_final.spef \
      ARRAY_DATABASE=build/targets/inputs/fec_array_3_place.odb

A session took 16 s and 1.3 GB on two cores.

Results
-------

========= ====== ============ ============ ============ ============
Mode      Corner Setup WNS    Setup TNS    Hold WNS     Hold TNS
========= ====== ============ ============ ============ ============
func      SS     -11,482.5 ps -36,094.5 ns -11,558.1 ps -33,301.1 ns
func      FF     -9,192.6 ps  -22,664.5 ns -10,090.8 ps -26,486.8 ns
shift     SS     -2,961.0 ps  -1,300.0 ns  -11,558.1 ps -31,932.8 ns
shift     FF     -1,839.0 ps  -814.1 ns    -10,010.8 ps -24,366.2 ns
========= ====== ============ ============ ============ ============

=================== ======== ====================================
Clock figure (SS)   Limit    flat-1
=================== ======== ====================================
Tap spread          15 ps    648.8 ps (8,089.5 to 8,738.3 ps)
Flop skew           100 ps   9,845.6 ps over 31,874 flops
Insertion delay     600 ps   11,040.8 ps
=================== ======== ====================================

Every figure fails, and the cause is the top's clock. Its ``clk`` port drives
the clock pins of 3,330 registers of the top and the four tile taps on a
single net, with no buffer, because the H-tree is not built yet. The taps
therefore see their clock 8.1 to 8.7 ns after the port, and the top's own
registers 1.2 to 11.0 ns after it:

::

    tap u_tile0 8635.0 ps
    tap u_tile1 8089.5 ps
    tap u_tile2 8738.3 ps
    tap u_tile3 8107.1 ps
    FAIL  tap_spread: 648.8 ps (limit 15 ps)
    FAIL  flop_skew: 9845.6 ps over 31874 flops, 1195.2 to 11040.8 ps (limit 100 ps)
    FAIL  insertion_delay: 11040.8 ps (limit 600 ps)

The link paths show the same. The worst, a diagonal link from ``u_tile2`` to
``u_tile1``, takes 858.7 ps from the launching clock pin to the stage-A
register, through the spine buffer, but the launching tile's clock arrives
2,994.9 ps after the capturing tile's:

::

    8103.3 9172.8 ^ u_tile2/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
       0.6 9456.9 ^ u_tile2/u_shuffle.link_turbo[3][1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
     100.4 9693.2 v rebuffer735/Y (BUFx2_ASAP7_75t_R)
           10315.6   data arrival time
    5439.8 7333.0 ^ u_tile1/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
       2.0 7573.0 ^ u_tile1/g_pe[14].u_pe.corr01_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           -2792.9   slack (VIOLATED)

The link slacks at SS in ``func`` mode range from -1,563.3 ps to -2,792.9 ps
for setup and from -1,572.8 ps to -2,774.0 ps for hold, and reflect the tap
arrivals rather than the links. The fix is the top's H-tree. Flat timing
will be run again on the routed top with its tree and extracted parasitics.

The reset input shows a second effect that will remain after the tree. Its
input delay counts from the mean clock arrival of the registers, and its
one-period maximum delay ignores clock latency, so the whole mean latency of
the tree is charged to that path:

::

     400.0 9365.5 ^ input external delay
       0.0 9365.5 ^ rst_n (in)
           9493.5   data arrival time
    1111.0 1111.0   max_delay
           -8382.5   slack (VIOLATED)

The path from the pin to the bypass cell takes 128.0 ps, so it meets only
while the mean latency of the tree stays under 583 ps, close to the 600 ps
of insertion delay that the tree may take. The constraint of ``rst_n``
needs a look before the top is closed.

Failing inputs
--------------

A copy of the tile's SPEF cut to its first 24,940 of 49,880 nets stopped
every session before timing::

    FAIL  parasitics: 97264 drivers of timed nets without parasitics u_tile0/_43367_/Y u_tile0/_43451_/Y ...
    flat_timing: func ss, not measured

In an earlier trial on the estimated SPEF of the clocked tile, before the
check stopped the session, the same kind of cut gave a tap spread of 0.0 ps,
a figure that would have passed. On the default inputs, before the top is routed, every
session stopped on the missing netlist::

    FAIL  inputs: no file build/fec_array/6_final.v
    flat_timing: func ss, not measured

With the clock limits raised by variable (``TAP_SPREAD_LIMIT=700
SKEW_LIMIT=10000 INSERTION_LIMIT=12000``) the three clock figures passed, so
their checks were seen both ways.

Not checked
-----------

The top's parasitics are estimates, and the top has no tree and no hold
repair. The SRAMs are timed with the 5% derate of the top's constraints,
whereas the tile's own constraints double it for their typical-only models,
and the FF sessions use the same SRAM models as SS. The tap and fill cells
of both netlists are read as empty boxes and carry no timing. No flat figure
passes yet.
