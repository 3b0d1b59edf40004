targets-1: layout targets of the routed tile and the placed top
================================================================

``make check-targets`` runs ``scripts/check_targets.tcl`` once for each
level, on the tile first and then on the top. The tile's run measures its
utilization, SLVT share, hold cell area and the clock latency of its link
registers, and keeps its counts for the top's run, which measures the
channels, the outline and the SLVT and hold shares of the top alone and of
the whole array (four tiles and the top's own cells). Every figure is printed
with its limit, and any FAIL or any figure that cannot be measured ends the
target with an error.

The scripts of commit ``ff8708a`` were run on the first routed tile (its
final database and extracted SPEF) and on the placed top of ``array-3``,
which is the only top there is. Both databases were copied into the build
folder first, because the flow was rewriting them::

    make check-targets CORES=4-5 THREADS=2 \
      TILE_DATABASE=build/targets/inputs/fec_tile_6_final.odb \
      TILE_SPEF=build/targets/inputs/fec_tile_6_final.spef \
      ARRAY_DATABASE=build/targets/inputs/fec_array_3_place.odb

The clocked tile before routing was measured the same way with
``ESTIMATE=fec_tile``, which estimates the tile's parasitics from its
placement.

How the figures are counted
---------------------------

=================== ===================================================================
Figure              Counted as
=================== ===================================================================
Utilization         Standard-cell area with taps, buffers, clock and hold cells, without
                    fill and decap, over the core area less the five SRAMs (4365.1 um2)
SLVT share          Instances whose master ends in ``_SL``, over every standard cell
                    but fill, decap and taps
Hold cell area      Instances that hold repair names ``hold1``, ``hold2`` and so on,
                    all buffers, over the standard-cell area of the utilization
Latency window      Rising clock arrival at SS in the late analysis (5% OCV), with
                    propagated clocks, of each link register, against the mean over
                    all 7,136 flops of the tile (the SRAMs left out)
Channels            Gaps between the boxes of ``u_tile0`` to ``u_tile3`` in the top
Outline             Width over height of the top's die
=================== ===================================================================

The link registers are found from the ports with timing queries: the start
points behind ``link_*_out`` (234 registers) and the end points ahead of
``link_*_in`` (784). The first set holds the 120 path-metric registers and
the turbo traffic and edge registers that share the mode mux. The second
holds the stage-A registers (``win01_q``, ``win23_q``, ``corr*_q`` and
``pick*_q`` of every PE) and the border and bank registers that take turbo
traffic.

Utilization is held to 54% within 2 points. The outline is frozen at RTL
freeze, and the routed cell area still moves with each repair by a few
hundred um2 (2 points are 251 um2 of this tile).

Results
-------

============================= ============ ================== ===================
Target                        Limit        Clocked tile       Routed tile
                                           (estimated)        (extracted)
============================= ============ ================== ===================
Utilization of the tile       54% +/- 2    52.3%              52.9%
SLVT, tile                    28%          9.5%               10.1%
Hold cell area, tile          under 10%    1.71% (1,365)      2.53% (1,961)
Link senders from the mean    20 ps        -3.4 to +6.1 ps    -3.5 to +4.6 ps
Link receivers from the mean  20 ps        -3.1 to +6.5 ps    -4.4 to +9.6 ps
Mean latency of the tile                   284.4 ps           274.4 ps
SLVT, top alone               28%          2.8%               2.8%
Hold cell area, top alone     under 10%    0                  0
SLVT, whole array             28%          8.9%               9.5%
Hold cell area, whole array   under 10%    1.55%              2.30%
Spine, south and north        12 um        11.988 um          11.988 um
Channel, west and east        12 um        11.880 um          11.880 um
Outline                       1.0 to 1.3   1.215              1.215
============================= ============ ================== ===================

Every target passed on the routed tile::

    check_targets: 46946 cells and 2244 taps, 6650.0 um2 of standard cells, 4365.1 um2 of macros
    PASS  utilization: 52.9% (6650.0 um2 over 16930.4 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 2 points)
    PASS  latency_senders: 234 registers at -3.5 to +4.6 ps from the mean latency of 274.4 ps over 7136 flops (limit 20 ps)
    PASS  latency_receivers: 784 registers at -4.4 to +9.6 ps from the mean latency of 274.4 ps over 7136 flops (limit 20 ps)
    PASS  channels (spine, south): 11.988 um (limit 12 um)
    PASS  outline: 314.172 x 258.660 um, 1.215 wide over high (limits 1 to 1.3)
    PASS  slvt_array: 9.5% of cells (19542 of 205539, four tiles and the top; limit 28%)
    PASS  hold_area_array: 2.30% of standard-cell area (7844 hold cells, 672.8 of 29269.8 um2; limit under 10%)

The routed tile has 596 more hold cells than the clocked one, and its
utilization rose from 52.3% to 52.9%, 1.1 points under the target. The stage-A registers
spread a little more on extracted wires (+9.6 ps at the latest), still well
inside the 20 ps window.

The top's clock-tree database, with the H-tree and hold repair, was built
the same day by flow scripts that are not yet in the repository. Under the
routed tile it passed as well, and hold repair added 230 cells to the top::

    PASS  slvt_fec_array: 1.1% of cells (184 of 17345, taps, fill and decap left out; limit 28%)
    PASS  hold_area_fec_array: 0.76% of standard-cell area (230 hold cells, 20.2 of 2651.8 um2; limit under 10%)
    PASS  slvt_array: 9.4% of cells (19224 of 205129, four tiles and the top; limit 28%)
    PASS  hold_area_array: 2.37% of standard-cell area (8074 hold cells, 693.0 of 29251.6 um2; limit under 10%)

Failing inputs
--------------

Each check was seen to fail. Tighter limits, passed by variable, failed every
figure that they cut::

    make check-targets ... SLVT_LIMIT=5 HOLD_AREA_LIMIT=2 UTILIZATION_TOLERANCE=1 \
      LATENCY_WINDOW=5 CHANNEL_LIMIT=11.9 ASPECT_HIGH=1.2

    FAIL  slvt_fec_tile: 10.1% of cells (4760 of 46946, taps, fill and decap left out; limit 5%)
    FAIL  hold_area_fec_tile: 2.53% of standard-cell area (1961 hold cells, 168.2 of 6650.0 um2; limit under 2%)
    FAIL  utilization: 52.9% (6650.0 um2 over 16930.4 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 1 points)
    FAIL  latency_receivers: 784 registers at -4.4 to +9.6 ps from the mean latency of 274.4 ps over 7136 flops (limit 5 ps)
    FAIL  channels (spine, south): 11.988 um (limit 11.9 um)
    FAIL  outline: 314.172 x 258.660 um, 1.215 wide over high (limits 1 to 1.2)
    FAIL  slvt_array: 9.5% of cells (19542 of 205539, four tiles and the top; limit 5%)
    FAIL  hold_area_array: 2.30% of standard-cell area (7844 hold cells, 672.8 of 29269.8 um2; limit under 2%)

A copy of the top's database with ``u_tile1`` moved 5 um east, read with the
placed tile that has no clock tree yet, failed the south spine and stopped
the tile's latency check as not measured::

    FAIL  utilization: 50.6% (6351.9 um2 over 16930.4 um2 of core less 4365.1 um2 of SRAM; target 54% +/- 2 points)
    FAIL  latency: no clock tree, clock net _07654_ reaches 5355 flops
    check_targets: fec_tile, not measured
    FAIL  channels (spine, south): 16.988 um (limit 12 um)

The target on the default inputs, before the top is routed, failed for the
missing database::

    FAIL  inputs: no file build/fec_array/6_final.odb
    check_targets: fec_array, not measured

The bad inputs were made in the build folder and are not kept.

Not checked
-----------

The top is not routed, so its cell counts and the shares of the whole array
will still move. The run
reads the tile's SPEF without checking that it covers every net (flat timing
does check this). The latency window was measured at SS only.
