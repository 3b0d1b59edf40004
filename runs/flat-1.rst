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

The scripts of commit ``ff8708a`` were run twice on the first routed tile
(final netlist and extracted SPEF). The first run put it under the placed
top of ``array-3``, which has no clock tree. The second put it under the
top's clock-tree database, with the H-tree and hold repair, built the same
day by flow scripts that are not yet in the repository. Neither top is
routed, so the top's parasitics were estimated from its placement
(``ESTIMATE=fec_array``) and every figure of both runs is an estimate::

    make flat-timing CORES=4-5 THREADS=2 ESTIMATE=fec_array \
      TILE_NETLIST=build/targets/inputs/fec_tile_6_final.v \
      TILE_SPEF=build/targets/inputs/fec_tile_6_final.spef \
      ARRAY_DATABASE=build/targets/inputs/fec_array_3_place.odb

The second run named ``fec_array_4_clock.odb``, a copy of the top's clock
stage. A session took 16 s and 1.3 GB on two cores.

Results
-------

=================== ============= ==================== ====================
Figure              Limit         Placed top (no tree) Top with its H-tree
=================== ============= ==================== ====================
func SS setup WNS   0             -11,482.5 ps         +15.6 ps
func SS hold WNS    0             -11,558.1 ps         +24.3 ps
func FF setup WNS   0             -9,192.6 ps          +359.5 ps
func FF hold WNS    0             -10,090.8 ps         +2.5 ps
shift SS setup WNS  0             -2,961.0 ps          +1,388.9 ps
shift SS hold WNS   0             -11,558.1 ps         +24.3 ps
shift FF setup WNS  0             -1,839.0 ps          +1,677.0 ps
shift FF hold WNS   0             -10,010.8 ps         +2.5 ps
Worst link setup    0             -2,792.9 ps (SS)     +157.4 ps (SS)
Worst link hold     0             -2,774.0 ps (SS)     +85.7 ps (FF)
Tap spread          15 ps         648.8 ps             0.5 ps
Flop skew           100 ps        9,845.6 ps           83.4 ps
Insertion delay     600 ps        11,040.8 ps          410.6 ps
=================== ============= ==================== ====================

On the placed top every figure fails, and the cause is the top's clock. Its
``clk`` port drives the clock pins of 3,330 registers of the top and the four
tile taps on a single net with no buffer. The taps see their clock 8.1 to
8.7 ns after the port, and the top's own registers 1.2 to 11.0 ns after it::

    tap u_tile0 8635.0 ps
    tap u_tile1 8089.5 ps
    tap u_tile2 8738.3 ps
    tap u_tile3 8107.1 ps
    FAIL  tap_spread: 648.8 ps (limit 15 ps)
    FAIL  flop_skew: 9845.6 ps over 31874 flops, 1195.2 to 11040.8 ps (limit 100 ps)
    FAIL  insertion_delay: 11040.8 ps (limit 600 ps)

The worst link there, a diagonal one from ``u_tile2`` to ``u_tile1``, takes
858.7 ps from the launching clock pin to the stage-A register, but the
launching tile's clock arrives 2,994.9 ps after the capturing tile's.

With the H-tree every figure passes::

    tap u_tile0 120.4 ps
    tap u_tile1 119.9 ps
    tap u_tile2 120.3 ps
    tap u_tile3 119.9 ps
    PASS  tap_spread: 0.5 ps (limit 15 ps)
    PASS  flop_skew: 83.4 ps over 31874 flops, 327.3 to 410.6 ps (limit 100 ps)
    PASS  insertion_delay: 410.6 ps (limit 600 ps)
    flat_timing: func ss, 0 failed, estimates

The links behave as the plan expects. The diagonal links are the tightest
for setup (+157.4 to +175.2 ps at SS) and the links across the spine the
tightest for hold (+85.7 to +86.6 ps at FF). The worst diagonal path
is clocked 57.4 ps later at its launching register (late analysis) than at
its capturing one (early analysis), and spends 841.1 ps from clock pin to
D::

       1.8  388.5 ^ u_tile0/u_shuffle.link_turbo[3][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      86.8  620.6 v rebuffer361/Y (BUFx2_ASAP7_75t_R)
      29.4  771.6 v u_tile3/rebuffer5915/Y (BUFx3_ASAP7_75t_SL)
           1229.6   data arrival time
       1.3 1442.1 ^ u_tile3/g_pe[4].u_pe.corr01_q[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -33.0 1409.1   clock uncertainty
     -32.7 1387.0   library setup time
            157.4   slack (MET)

The least hold margin of the array is at FF on the output ports
(``m_axis_tdata[20]``, +2.5 ps), and the least setup margin at SS inside
the tiles' extrinsic units (+15.6 ps).

The reset input
---------------

The input delay of ``rst_n`` counts from the mean clock arrival of the
registers, and its one-period maximum delay ignores clock latency, so the
path is charged with the tree's whole mean latency. On the placed top this
alone failed it::

     400.0 9365.5 ^ input external delay
       0.0 9365.5 ^ rst_n (in)
           9493.5   data arrival time
    1111.0 1111.0   max_delay
           -8382.5   slack (VIOLATED)

With the H-tree the mean arrival is 409.7 ps and the path meets by 169.6 ps.
A deeper tree takes this margin first.

Failing inputs
--------------

A copy of the tile's SPEF cut to its first 24,940 of 49,880 nets stopped
every session before timing::

    FAIL  parasitics: 97264 drivers of timed nets without parasitics u_tile0/_43367_/Y u_tile0/_43451_/Y ...
    flat_timing: func ss, not measured

In an earlier trial on the estimated SPEF of the clocked tile, before the
check stopped the session, the same kind of cut gave a tap spread of 0.0 ps,
a figure that would have passed. On the default inputs, before the top is
routed, every session stopped on the missing netlist::

    FAIL  inputs: no file build/fec_array/6_final.v
    flat_timing: func ss, not measured

The placed top failed setup, hold and the three clock figures on real data,
and with the clock limits raised by variable (``TAP_SPREAD_LIMIT=700
SKEW_LIMIT=10000 INSERTION_LIMIT=12000``) the three clock figures passed on
the same data, so every check was seen both ways.

Not checked
-----------

The top's parasitics are estimates, and its flow scripts and databases are
not final, so flat timing is not yet clean on extracted parasitics of both
levels. The SRAMs are timed
with the 5% derate of the top's constraints, whereas the tile's own
constraints double it for their typical-only models, and the FF sessions use
the same SRAM models as SS. The tap and fill cells of both netlists are read
as empty boxes and carry no timing.
